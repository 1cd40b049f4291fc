#!/usr/bin/env python3
import argparse
import re
import sys

# BUMP GRID
# Each rail has a bump every 40 um in both directions, and the VSS array sits half a pitch
# from the VDD array. A bump is a 15 um pad, and only pads that lie wholly on the die count.
# The bump columns stand over the M9 straps: the first VDD column is on the westmost VDD
# strap that leaves room for a pad.
PITCH = 40.0
PAD = 15.0
FIRST_ROW = 20.0
OFFSET = {"VDD": 0.0, "VSS": PITCH / 2}
LAYER = "M9"

# Points along each strap under a pad, as offsets from the pad's centre
SPREAD = (-5.0, 0.0, 5.0)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    corners = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    die = [int(value) / units for value in corners.groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)[0]
    straps = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        for layer, width, route in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)([^\n]*)", body):
            if layer != LAYER or int(width) == 0:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            previous = None
            for x, y in points:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None:
                    half = int(width) / 2
                    (x0, x1), (y0, y1) = sorted((previous[0], point[0])), sorted((previous[1], point[1]))
                    if x0 == x1:
                        box = (x0 - half, y0, x1 + half, y1)
                    else:
                        box = (x0, y0 - half, x1, y1 + half)
                    straps.setdefault(net, []).append(tuple(value / units for value in box))
                previous = point
    return die, straps


def pads(net, die, first_column):
    left, bottom, right, top = die
    x = first_column + OFFSET[net]
    while x + PAD / 2 <= right:
        y = bottom + FIRST_ROW + OFFSET[net]
        while y + PAD / 2 <= top:
            yield x, y
            y += PITCH
        x += PITCH


def first_column(die, straps):
    centres = sorted((left + right) / 2 for left, bottom, right, top in straps if top - bottom > right - left)
    usable = [x for x in centres if x - PAD / 2 >= die[0]]
    if not usable:
        sys.exit(f"no upright {LAYER} strap of VDD leaves room for a pad")
    return usable[0]


def points_under(pad, straps):
    x, y = pad
    found = []
    for left, bottom, right, top in straps:
        if right < x - PAD / 2 or left > x + PAD / 2 or top < y - PAD / 2 or bottom > y + PAD / 2:
            continue
        upright = top - bottom >= right - left
        for offset in SPREAD:
            if upright:
                point = ((left + right) / 2, min(max(y + offset, bottom), top))
            else:
                point = (min(max(x + offset, left), right), (bottom + top) / 2)
            if abs(point[0] - x) <= PAD / 2 and abs(point[1] - y) <= PAD / 2:
                found.append(point)
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser(description="Writes signoff's power.sources for the top from its placed or routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("toml_file")
    arguments = parser.parse_args()

    die, straps = read_def(arguments.def_file)
    column = first_column(die, straps.get("VDD", []))
    lines = ["[power.sources]"]
    for net in OFFSET:
        rows = []
        for pad in pads(net, die, column):
            points = points_under(pad, straps.get(net, []))
            if not points:
                sys.exit(f"no {LAYER} strap of {net} lies under the pad at {pad[0]:g}, {pad[1]:g} um")
            rows += [f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines += [f"{net} = [", *rows, "]"]
    with open(arguments.toml_file, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
