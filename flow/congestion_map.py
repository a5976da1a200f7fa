#!/usr/bin/env python3
import os
import re
import subprocess
import sys

SCALE = 6.0  # pixels per um
MARGIN = 20
FONT = "DejaVu-Sans"


def fail(message):
    sys.exit(f"congestion_map: {message}")


# DEF
def read_outline(path):
    die = None
    regions = []
    macros = []
    stripes = []
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die_match:
        fail(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die_match.groups()]
    block = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if block:
        for name, *box in re.findall(r"- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block.group(1)):
            regions.append((name, [int(value) / dbu for value in box]))
    for name, master, x, y in re.findall(r"^\s*- (\S+) (fakeram\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        macros.append((name, master, int(x) / dbu, int(y) / dbu))
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if block:
        for box in re.findall(r"LAYER M7 .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(1)):
            stripes.append([int(value) / dbu for value in box])
    return die, regions, macros, stripes


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# CONGESTION REPORT
# The report holds one entry per gcell edge with its layers summed: capacity and usage are the
# totals, and congestion is the tracks over capacity on the layers that overflow. The router's own
# count goes by layer, so it counts an edge once for each layer over capacity and comes out higher,
# while the tracks over agree.
ENTRY_LINES = [
    ("a violation type", re.compile(r"violation type: (Horizontal|Vertical) congestion$")),
    ("the sources", re.compile(r"srcs:(\s+\S+)*$")),
    ("capacity, usage and congestion", re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")),
    ("a box", re.compile(r"bbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - \((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer -$")),
]


def read_congestion(path):
    if not os.path.isfile(path):
        fail(f"no congestion report {path}")
    edges = []
    fields = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            expected, pattern = ENTRY_LINES[len(fields)]
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: expected {expected}, cannot read: {line[:100]}")
            fields.append(match.groups())
            if len(fields) < len(ENTRY_LINES):
                continue

            tracks = int(fields[2][2])
            if tracks == 0:
                fail(f"{path}:{number}: an entry with no track over capacity")
            edges.append((tracks, [float(value) for value in fields[3]]))
            fields = []
    if fields:
        fail(f"{path}: the last entry ends after {ENTRY_LINES[len(fields) - 1][0]}")
    return edges


def main():
    if len(sys.argv) != 4:
        fail("usage: congestion_map.py DEF CONGESTION_REPORT PNG")
    def_path, report, png = sys.argv[1:]
    die, regions, macros, stripes = read_outline(def_path)
    sizes = macro_sizes(os.environ.get("MACRO_LEFS", "").split())
    edges = read_congestion(report)
    left, bottom, right, top = die
    width = round((right - left) * SCALE) + 2 * MARGIN
    height = round((top - bottom) * SCALE) + 2 * MARGIN

    def x_of(value):
        return MARGIN + round((value - left) * SCALE)

    def y_of(value):
        return height - MARGIN - round((value - bottom) * SCALE)

    draw = [f"font '{FONT}'", f"stroke black fill white rectangle {x_of(left)},{y_of(top)} {x_of(right)},{y_of(bottom)}"]
    for box in stripes:
        draw.append(f"stroke none fill '#e8e8f4' rectangle {x_of(box[0])},{y_of(box[3])} {x_of(box[2])},{y_of(box[1])}")
    for name, master, x, y in macros:
        if master not in sizes:
            fail(f"no size for {master}")
        macro_width, macro_height = sizes[master]
        draw.append(f"stroke '#404040' fill '#c8c8c8' rectangle {x_of(x)},{y_of(y + macro_height)} "
                    f"{x_of(x + macro_width)},{y_of(y)}")
    for name, box in regions:
        draw.append(f"stroke '#2060c0' stroke-width 3 fill none rectangle {x_of(box[0])},{y_of(box[3])} "
                    f"{x_of(box[2])},{y_of(box[1])}")
        draw.append(f"stroke none fill '#2060c0' font-size 22 text {x_of(box[0]) + 6},{y_of(box[3]) + 26} '{name}'")
    for tracks, box in edges:
        shade = "#ff8c00" if tracks < 3 else "#d00000"
        draw.append(f"stroke none fill '{shade}' rectangle {x_of(box[0])},{y_of(box[3])} "
                    f"{max(x_of(box[2]), x_of(box[0]) + 3)},{min(y_of(box[1]), y_of(box[3]) - 3)}")

    # LEGEND
    total = sum(tracks for tracks, _ in edges)
    legend = [f"{len(edges)} gcell edges over the adjusted capacity (layers summed), {total} tracks over",
              "orange 1 or 2 tracks over, red 3 or more"]
    for row, line in enumerate(legend):
        draw.append(f"stroke none fill black font-size 16 text {MARGIN + 6},{height + 4 + 20 * row} '{line}'")
    subprocess.run(["convert", "-size", f"{width}x{height + 10 + 20 * len(legend)}", "xc:white", "-draw",
                    "\n".join(draw), png], check=True)
    print(f"{png}: {len(edges)} edges, {total} tracks over, {len(regions)} regions, {len(macros)} macros")


if __name__ == "__main__":
    main()
