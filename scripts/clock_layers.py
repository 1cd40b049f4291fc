#!/usr/bin/env python3
"""Clock trunk wiring by layer in a routed DEF, against the level's clock layers."""
import argparse
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SINK_CELLS = re.compile(r"^(DFF|SDF|fakeregfile|deposit$)")
PIN_ACCESS_UM = 1.0    # wire below the clock layers allowed for each pin of a trunk net


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layers", required=True, help="lowest and highest clock layer, such as M5-M6")
    return parser.parse_args()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return units, cells, re.findall(r"^\s*- (\S+) (.*?);\s*$", nets, re.M | re.S)


def wire_by_layer(body, units):
    lengths = collections.Counter()
    routed = body.split("+ ROUTED", 1)
    if len(routed) < 2:
        return lengths
    for segment in re.split(r"\bNEW\b", routed[1]):
        segment = segment.split("+", 1)[0]
        layer = re.match(r"\s*(M\d)", segment)
        if not layer:
            continue
        layer = layer.group(1)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", segment)
        if rect:
            x0, y0, x1, y1 = map(int, rect.groups())
            lengths[layer] += max(abs(x1 - x0), abs(y1 - y0)) / units
            continue
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return lengths


def main():
    args = parse_args()
    low, high = args.layers.split("-")
    below = LAYERS[:LAYERS.index(low)]
    try:
        units, cells, nets = read_def(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"CLOCK LAYERS FAIL: cannot read {args.def_file} ({error})")
        return 1
    totals = collections.Counter()
    trunks = 0
    misses = []
    for name, body in nets:
        if "+ USE CLOCK" not in body:
            continue
        header = body.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", header)
        if any(SINK_CELLS.match(cells.get(instance, "")) for instance, _ in pins):
            continue
        trunks += 1
        lengths = wire_by_layer(body, units)
        if not lengths:
            misses.append((name, "no routed wire", 0.0))
            continue
        totals.update(lengths)
        low_wire = sum(lengths[layer] for layer in below)
        if low_wire > PIN_ACCESS_UM * len(pins):
            misses.append((name, f"{low_wire:.1f} um below {low} for {len(pins)} pins", low_wire))
    if trunks == 0:
        print("CLOCK LAYERS FAIL: no clock trunk net in the layout")
        return 1
    print(f"{trunks} trunk nets, clock layers {args.layers}")
    for layer in LAYERS:
        if totals[layer]:
            print(f"  {layer} {totals[layer]:.1f} um")
    for name, text, _ in sorted(misses, key=lambda miss: -miss[2])[:20]:
        print(f"  {name}: {text}")
    if misses:
        print(f"CLOCK LAYERS FAIL: {len(misses)} trunk nets with more than {PIN_ACCESS_UM} um a pin below {low}")
        return 1
    print("CLOCK LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
