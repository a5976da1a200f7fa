#!/usr/bin/env python3
"""Every shape of the block's GDS lies inside its outline.

check_outline.py --gds FILE --def FILE [--top NAME]

The outline is the DIEAREA of the final DEF. The GDS is read flat, every layer and datatype, and
each layer's bounding box must stay inside the outline. The GDS must have one top cell, named NAME
where --top is given. Exit 1 on any shape outside or another top cell, 2 on a file that cannot be
read.
"""
import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("check_outline: the klayout Python module is missing")


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    break
                return [int(value) / units for value in match.groups()]
    print(f"check_outline: no UNITS and DIEAREA in {path}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default=None)
    args = parser.parse_args()

    left, bottom, right, top = die_area(args.def_file)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        print(f"check_outline: no top cell in {args.gds}", file=sys.stderr)
        sys.exit(2)
    if len(tops) > 1 or (args.top and tops[0] != args.top):
        print(f"FAIL the top cells of {args.gds} are {', '.join(tops)}, not {args.top or 'one cell'} alone")
        sys.exit(1)
    cell = layout.cell(tops[0])
    dbu = layout.dbu
    problems = []
    layers = 0
    for index in layout.layer_indexes():
        box = cell.dbbox_per_layer(index)
        if box.empty():
            continue
        layers += 1
        info = layout.get_info(index)
        over = {
            "west": left - box.left,
            "south": bottom - box.bottom,
            "east": box.right - right,
            "north": box.top - top,
        }
        for edge, amount in over.items():
            if amount > dbu / 2:
                problems.append(f"layer {info.layer}/{info.datatype} reaches {amount * 1000:.0f} nm past the {edge} edge")
    print(f"{args.gds}: {layers} layers against the outline {left:g} {bottom:g} {right:g} {top:g} um")
    for problem in problems:
        print("FAIL " + problem)
    if not layers:
        print("FAIL no shape read")
        sys.exit(1)
    if problems:
        sys.exit(1)
    print("ok every shape inside the outline")


if __name__ == "__main__":
    main()
