#!/usr/bin/env python3
"""SLVT share and utilization of a placed or routed level, from its DEF and the kit's LEFs."""
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT = 0.35
IGNORED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    return parser.parse_args()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    args = parse_args()
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))
    try:
        sizes = lef_sizes(lefs + args.lef)
        with open(args.def_file) as handle:
            text = handle.read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M)
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    except (OSError, ValueError, AttributeError) as error:
        print(f"LAYOUT FIGURES FAIL: cannot read the layout ({error})")
        return 1
    boxes = [(int(x), int(y), int(x) + int(count) * int(step), int(y) + round(0.27 * units))
             for x, y, count, _, step in rows]
    core = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units / units)
    cells = 0
    slvt = 0
    cell_area = 0.0
    block_area = 0.0
    unknown = set()
    for name, master in re.findall(r"^\s*- (\S+) (\S+) ", components, re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith(("fakeregfile", "deposit")):
            block_area += width * height
            continue
        if IGNORED.match(master):
            continue
        cells += 1
        cell_area += width * height
        slvt += master.endswith("_SL")
    if unknown:
        print(f"LAYOUT FIGURES FAIL: no size for {', '.join(sorted(unknown)[:5])}")
        return 1
    if cells == 0 or not rows:
        print("LAYOUT FIGURES FAIL: no cells or no rows")
        return 1
    share = slvt / cells
    print(f"cells {cells}, SLVT {slvt} ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%)")
    print(f"core {core:.0f} um2, cells {cell_area:.0f} um2, macros and blocks {block_area:.0f} um2")
    print(f"utilization {100 * (cell_area + block_area) / core:.1f}% of the core, "
          f"cells {100 * cell_area / (core - block_area):.1f}% of the core outside macros and blocks")
    verdict = share <= SLVT_LIMIT
    print("LAYOUT FIGURES PASS" if verdict else "LAYOUT FIGURES FAIL: SLVT share over the limit")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
