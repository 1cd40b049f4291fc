#!/usr/bin/env python3
"""Draws a gated clock tree of a routed DEF as flight lines, one panel for each DEF, side by
side, as an SVG (ImageMagick turns it into a PNG). From the clock gate's output net it
follows every buffer down to the registers and marks the gate, each buffer level and the
registers. It reads the DEF's COMPONENTS and NETS only, so the lines are straight, not the
routed wires."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "GCLK", "QN", "Q"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            name = name.replace("\\", "")
            places[name] = (int(x) / units, int(y) / units)
            masters[name] = master
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+ ROUTED")[0].split("+ USE")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
    return places, masters, nets


def tree(nets, masters, root_net):
    """Edges (driver, load, depth) below the net, through buffers, to the registers."""
    net_of_output = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                net_of_output[inst] = name
    edges = []
    front = [(root_net, 0)]
    seen = set()
    while front:
        name, depth = front.pop()
        if name in seen or name not in nets:
            continue
        seen.add(name)
        pins = nets[name]
        drivers = [inst for inst, pin in pins if pin in OUTPUTS]
        if not drivers:
            continue
        driver = drivers[0]
        for inst, pin in pins:
            if pin in OUTPUTS:
                continue
            edges.append((driver, inst, depth))
            if masters.get(inst, "").startswith("BUF") and inst in net_of_output:
                front.append((net_of_output[inst], depth + 1))
    return edges


def panel(places, masters, edges, title, box, offset, size):
    x0, y0, x1, y1 = box
    scale = min(size[0] / (x1 - x0), size[1] / (y1 - y0))

    def at(name):
        x, y = places[name]
        return offset[0] + (x - x0) * scale, offset[1] + size[1] - (y - y0) * scale

    out = [f'<text x="{offset[0]}" y="{offset[1] - 8}" font-size="14" font-family="DejaVu Sans">{title}</text>',
           f'<rect x="{offset[0]}" y="{offset[1]}" width="{size[0]}" height="{size[1]}" fill="none" stroke="#999"/>']
    colours = ["#d62728", "#1f77b4", "#2ca02c", "#bbbbbb"]
    for driver, load, depth in edges:
        if driver not in places or load not in places:
            continue
        (ax, ay), (bx, by) = at(driver), at(load)
        colour = colours[min(depth, 3)] if masters.get(load, "").startswith("BUF") else "#dddddd"
        out.append(f'<line x1="{ax:.1f}" y1="{ay:.1f}" x2="{bx:.1f}" y2="{by:.1f}" stroke="{colour}" stroke-width="1.5"/>')
    drawn = set()
    for driver, load, depth in edges:
        for name in (driver, load):
            if name in drawn or name not in places:
                continue
            drawn.add(name)
            x, y = at(name)
            master = masters.get(name, "")
            if master.startswith("ICG"):
                out.append(f'<rect x="{x - 5:.1f}" y="{y - 5:.1f}" width="10" height="10" fill="black"/>')
            elif master.startswith("BUF"):
                fill = "#1f77b4" if name.startswith("u_eco5_") else "#2ca02c" if "leaf" in name else "#d62728"
                out.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="4" fill="{fill}"/>')
            else:
                out.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="1.5" fill="#888888"/>')
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("net", help="the clock gate's output net")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="routed DEFs, one panel each")
    parser.add_argument("--title", nargs="+", required=True, help="a title for each panel")
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()
    if len(args.defs) != len(args.title):
        sys.exit("clock_tree_picture: one title for each DEF")
    loaded = [read_def(path) for path in args.defs]
    trees = [tree(nets, masters, args.net) for places, masters, nets in loaded]
    points = [places[name] for (places, _, _), edges in zip(loaded, trees) for edge in edges for name in edge[:2]
              if name in places]
    if not points:
        sys.exit(f"clock_tree_picture: no tree below {args.net}")
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    box = (min(xs) - 3, min(ys) - 3, max(xs) + 3, max(ys) + 3)
    size = (260, 520)
    body = []
    for index, ((places, masters, _), edges, title) in enumerate(zip(loaded, trees, args.title)):
        body += panel(places, masters, edges, title, box, (20 + index * (size[0] + 40), 40), size)
    legends = ["black square: clock gate; red: root buffer; blue: ECO 5's level buffers;",
               "green: leaf buffers; grey: registers. Straight lines join each driver to its loads."]
    width = 20 + len(args.defs) * (size[0] + 40)
    for row, legend in enumerate(legends):
        body.append(f'<text x="20" y="{40 + size[1] + 24 + 16 * row}" font-size="12" font-family="DejaVu Sans">{legend}</text>')
    with open(args.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{max(width, 760)}" height="{size[1] + 100}">'
                  f'<rect width="100%" height="100%" fill="white"/>{"".join(body)}</svg>\n')
    print(f"clock_tree_picture: {args.net}: " + ", ".join(
        f"{title} {len(edges)} edges" for title, edges in zip(args.title, trees)))


if __name__ == "__main__":
    main()
