#!/usr/bin/env python3
"""A picture of the region of ECO 2: the spare cells that it used, the others, and its new wires."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
sys.path.insert(0, HERE)

from unit_image import Canvas, footprint, read_def, read_lefs, unescape  # noqa: E402
from eco2_trim import parse_item  # noqa: E402

SCALE = 20
MARGIN_UM = 3.0
OLD = "#d9d9d9"
SPARE = "#fdb863"
USED = "#d7301f"
FLOP = "#7a0019"
CHANGED = "#2166ac"
WIRE = {"M1": "#1b7837", "M2": "#1b7837", "M3": "#762a83", "M4": "#e08214", "M5": "#35978f"}
BACKGROUND = "#ffffff"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--map", required=True, help="the spare map")
    parser.add_argument("--nets", required=True, help="the nets that the ECO routed")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    rows = [line.split("\t") for line in open(args.map).read().splitlines()[1:]]
    used = {unescape(row[1]) for row in rows}
    cells = {cell["name"]: cell for cell in design["components"]}
    missing = used - set(cells)
    if missing:
        sys.exit(f"cells of the map not in the DEF: {sorted(missing)}")

    boxes = [footprint(cells[name], masters, dbu) for name in used]
    left = min(box[0] for box in boxes) - MARGIN_UM * dbu
    bottom = min(box[1] for box in boxes) - MARGIN_UM * dbu
    right = max(box[2] for box in boxes) + MARGIN_UM * dbu
    top = max(box[3] for box in boxes) + MARGIN_UM * dbu
    width = round((right - left) / dbu * SCALE)
    height = round((top - bottom) / dbu * SCALE)
    canvas = Canvas(width, height, BACKGROUND)

    def x_of(value):
        return round((value - left) / dbu * SCALE)

    def y_of(value):
        return height - round((value - bottom) / dbu * SCALE)

    for cell in design["components"]:
        if cell["master"].startswith("FILLER") or cell["master"] not in masters:
            continue
        box = footprint(cell, masters, dbu)
        if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
            continue
        name = cell["name"]
        if name in used:
            colour = FLOP if cell["master"].startswith("SDF") and name.startswith("spare_") else USED
            if not name.startswith("spare_"):
                colour = CHANGED
        elif name.startswith("spare_"):
            colour = SPARE
        else:
            colour = OLD
        outline = "#808080" if colour == OLD else colour
        canvas.frame(x_of(box[0]), y_of(box[3]), max(x_of(box[2]), x_of(box[0]) + 1), y_of(box[1]),
                     outline, colour, 1)

    # WIRES OF THE ROUTED NETS
    text = open(args.def_path).read()
    drawn = 0
    for name in open(args.nets).read().split():
        entry = re.search(r"^\s*- " + re.escape(name) + r" .*?;\s*$", text, re.M | re.S)
        routed = entry and re.search(r"\+ ROUTED (.*?)\s*;\s*$", entry.group(0), re.S)
        if not routed:
            sys.exit(f"net {name} has no wires in {args.def_path}")
        for item in re.split(r"\bNEW\b", routed.group(1)):
            for kind, layer, points in parse_item(item, None) if item.strip() else []:
                if kind != "segment" or layer not in WIRE:
                    continue
                (x1, y1), (x2, y2) = points
                canvas.fill(x_of(min(x1, x2)), y_of(max(y1, y2)), x_of(max(x1, x2)) + 1,
                            y_of(min(y1, y2)) + 1, WIRE[layer])
                drawn += 1

    # The used cells again, over the wires.
    for name in used:
        box = footprint(cells[name], masters, dbu)
        colour = CHANGED if not name.startswith("spare_") else FLOP if name.endswith("flop0") else USED
        canvas.frame(x_of(box[0]) - 2, y_of(box[3]) - 2, x_of(box[2]) + 2, y_of(box[1]) + 2, "#000000", colour, 2)

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "region.ppm")
        canvas.write_ppm(raster)
        subprocess.run(["convert", raster, "-colors", "32", args.output], check=True)
    print(f"{args.output}: {len(used)} cells marked, {drawn} wire segments, x {left / dbu:.1f} to "
          f"{right / dbu:.1f} um, y {bottom / dbu:.1f} to {top / dbu:.1f} um")


if __name__ == "__main__":
    main()
