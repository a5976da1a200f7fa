#!/usr/bin/env python3
"""Cropped pictures of the regions where ECO 1 placed its cells."""

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from unit_image import Canvas, footprint, read_def, read_lefs  # noqa: E402

SCALE = 40
MARGIN_UM = 4.0
OLD = "#c4c4c4"
NEW = "#d7301f"
FLOP = "#7a0019"
REMOVED = "#1f4e9c"
BACKGROUND = "#ffffff"


def read_table(path):
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's final DEF")
    parser.add_argument("--start", required=True, help="the start DEF")
    parser.add_argument("--added", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--split-x", type=float, default=40.0, help="x in um between the two regions")
    parser.add_argument("--output", required=True, help="folder of the pictures")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    start = read_def(args.start)
    dbu = design["dbu"]
    added = {row["cell"] for row in read_table(args.added)}
    removed = {row["cell"].replace("\\", "") for row in read_table(args.removed)}
    start_cells = {cell["name"]: cell for cell in start["components"]}
    os.makedirs(args.output, exist_ok=True)

    regions = {}
    for cell in design["components"]:
        if cell["name"] in added:
            name = "gram_ingest" if cell["x"] / dbu < args.split_x else "ahb"
            regions.setdefault(name, []).append(cell)
    for name in removed:
        if name not in start_cells:
            sys.exit(f"removed cell {name} is not in the start DEF")

    for region, cells in sorted(regions.items()):
        boxes = [footprint(cell, masters, dbu) for cell in cells]
        left = min(box[0] for box in boxes) - MARGIN_UM * dbu
        bottom = min(box[1] for box in boxes) - MARGIN_UM * dbu
        right = max(box[2] for box in boxes) + MARGIN_UM * dbu
        top = max(box[3] for box in boxes) + MARGIN_UM * dbu
        width = round((right - left) / dbu * SCALE)
        height = round((top - bottom) / dbu * SCALE)
        canvas = Canvas(width, height, BACKGROUND)

        def box_of(box):
            x0 = round((box[0] - left) / dbu * SCALE)
            x1 = round((box[2] - left) / dbu * SCALE)
            y0 = height - round((box[3] - bottom) / dbu * SCALE)
            y1 = height - round((box[1] - bottom) / dbu * SCALE)
            return x0, y0, max(x1, x0 + 1), y1

        shown = 0
        for cell in design["components"]:
            if cell["master"].startswith("FILLER") or cell["master"] not in masters:
                continue
            box = footprint(cell, masters, dbu)
            if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
                continue
            x0, y0, x1, y1 = box_of(box)
            if cell["name"] in added:
                colour = FLOP if cell["master"].startswith("SDF") else NEW
            else:
                colour = OLD
            canvas.frame(x0, y0, x1, y1, "#808080" if colour == OLD else colour, colour, 1)
            shown += 1
        for name in removed:
            box = footprint(start_cells[name], masters, dbu)
            if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
                continue
            x0, y0, x1, y1 = box_of(box)
            canvas.frame(x0, y0, x1, y1, REMOVED, BACKGROUND, 3)

        png = os.path.join(args.output, f"eco1_{region}.png")
        with tempfile.TemporaryDirectory() as folder:
            raster = os.path.join(folder, "region.ppm")
            canvas.write_ppm(raster)
            subprocess.run(["convert", raster, "-colors", "16", png], check=True)
        print(f"{png}: {len(cells)} new cells, x {left / dbu:.1f} to {right / dbu:.1f} um, "
              f"y {bottom / dbu:.1f} to {top / dbu:.1f} um, {shown} cells drawn")


if __name__ == "__main__":
    main()
