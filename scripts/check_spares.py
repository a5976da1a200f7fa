#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

REACH = 20.0  # um from every row site to the centre of a group
SHARE = (0.7, 1.5)  # percent of the placed standard cells
KINDS = ("inv", "nand", "nor", "and", "or", "aoi", "oai", "mux", "flop")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACRO = "fakeram7_"
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")


class InputError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(
        r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M
    ):
        x, y, columns, tiers, step_x, step_y = map(int, match.groups())
        if step_x == 0:
            raise InputError(f"{path}: a row has no site step")
        for tier in range(tiers):
            rows.append((x / scale, (y + tier * step_y) / scale, columns, step_x / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            components.append((name, master, x / scale, y / scale, orient))
        else:
            components.append((name, master, None, None, None))
    return rows, components


def footprint(master, orient, sizes):
    if master not in sizes:
        raise InputError(f"no LEF size for {master}: give its LEF with --lef")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def subtract(intervals, cut_low, cut_high):
    kept = []
    for low, high in intervals:
        if cut_high <= low or cut_low >= high:
            kept.append((low, high))
            continue
        if cut_low > low:
            kept.append((low, cut_low))
        if cut_high < high:
            kept.append((cut_high, high))
    return kept


def lower_envelope(centres, y):
    """Breaks of the lower envelope of the squared distances from a row at y, as parabolas in x."""
    hull = []
    breaks = []
    for cx, offset in sorted((cx, (cy - y) ** 2) for cx, cy in centres):
        if hull and hull[-1][0] == cx:
            continue
        while hull:
            hx, ho = hull[-1]
            meet = ((offset + cx * cx) - (ho + hx * hx)) / (2.0 * (cx - hx))
            if breaks and meet <= breaks[-1]:
                hull.pop()
                breaks.pop()
            else:
                break
        if hull:
            hx, ho = hull[-1]
            breaks.append(((offset + cx * cx) - (ho + hx * hx)) / (2.0 * (cx - hx)))
        hull.append((cx, offset))
    return breaks


def worst_site(rows, keepouts, centres):
    """Largest distance from any row site outside the macros to its nearest centre, with the site."""
    worst = (-1.0, None)
    far = 0
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    for x0, y0, columns, step in rows:
        y = y0 + pitch / 2.0
        runs = [(x0, x0 + columns * step)]
        for left, bottom, right, top in keepouts:
            if bottom < y < top:
                runs = subtract(runs, left, right)
        breaks = lower_envelope(centres, y)
        for low, high in runs:
            first = math.ceil((low - x0) / step - 1e-9)
            last = math.floor((high - x0) / step + 1e-9) - 1
            if last < first:
                continue
            candidates = {first, last}
            for meet in breaks:
                index = math.floor((meet - x0) / step - 0.5)
                candidates.update(i for i in (index, index + 1) if first <= i <= last)
            for index in candidates:
                x = x0 + (index + 0.5) * step
                distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if distance > worst[0]:
                    worst = (distance, (x, y))
            far += count_far(x0, step, first, last, y, centres)
    return worst, far


def count_far(x0, step, first, last, y, centres):
    """Sites of a run beyond reach of every centre, from the spans that each centre covers."""
    spans = []
    for cx, cy in centres:
        dy = abs(cy - y)
        if dy <= REACH:
            half = math.sqrt(REACH * REACH - dy * dy)
            spans.append((math.ceil((cx - half - x0) / step - 0.5 - 1e-9), math.floor((cx + half - x0) / step - 0.5 + 1e-9)))
    covered = 0
    reached = first - 1
    for low, high in sorted(spans):
        low = max(low, reached + 1, first)
        high = min(high, last)
        if high >= low:
            covered += high - low + 1
            reached = high
    return (last - first + 1) - covered


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--cells", type=int, help="placed standard cells, if not counted from the DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' and macros' sizes")
    parser.add_argument("--list", help="writes every spare cell with its group, master and place (um)")
    parser.add_argument("--groups-rst", help="writes the groups and their centres as a reStructuredText table")
    arguments = parser.parse_args()

    lefs = arguments.lef or (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    failures = []
    try:
        if not lefs:
            raise InputError("no LEF for the cell sizes: give --lef or set CELL_LEFS and MACRO_LEFS")
        sizes = read_sizes(lefs)
        rows, components = read_def(arguments.def_file)
        if not rows:
            raise InputError(f"{arguments.def_file}: no ROW statements")

        keepouts = []
        placed = 0
        groups = defaultdict(list)
        for name, master, x, y, orient in components:
            if master.startswith(MACRO):
                if x is None:
                    raise InputError(f"macro {name} is not placed")
                width, height = footprint(master, orient, sizes)
                keepouts.append((x, y, x + width, y + height))
                continue
            if master.startswith(PHYSICAL):
                continue
            if x is not None:
                placed += 1
            match = SPARE.match(name)
            if match:
                if x is None:
                    failures.append(f"{name} is not placed")
                    continue
                width, height = footprint(master, orient, sizes)
                groups[int(match.group(1))].append((match.group(2), x, y, x + width, y + height, name, master))
        if not groups:
            raise InputError(f"{arguments.def_file}: no spare cells (spare_*)")
        cells = arguments.cells or placed
        if cells <= 0:
            raise InputError(f"{arguments.def_file}: no placed standard cells")
    except InputError as error:
        print(f"spares FAIL: {error}")
        return 1

    spares = sum(len(members) for members in groups.values())
    share = 100.0 * spares / cells
    if not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"{spares} spare cells are {share:.2f}% of {cells} placed cells, outside {SHARE[0]} to {SHARE[1]}%")

    for group in sorted(groups):
        missing = [kind for kind in KINDS if kind not in {member[0] for member in groups[group]}]
        if missing:
            failures.append(f"group {group} lacks {', '.join(missing)}")

    # Distance is taken to the centre of the box round each group's cells.
    centres = [
        (
            (min(member[1] for member in members) + max(member[3] for member in members)) / 2.0,
            (min(member[2] for member in members) + max(member[4] for member in members)) / 2.0,
        )
        for members in groups.values()
    ]
    (distance, site), far = worst_site(rows, keepouts, centres)
    if far:
        failures.append(
            f"{far} row sites lie beyond {REACH:g} um of every group centre, the farthest "
            f"{distance:.2f} um at ({site[0]:.3f}, {site[1]:.3f})"
        )

    # LISTS
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("group\tname\tmaster\tx_um\ty_um\n")
            for group in sorted(groups):
                for member in sorted(groups[group], key=lambda item: item[5]):
                    handle.write(f"{group}\t{member[5]}\t{member[6]}\t{member[1]:.3f}\t{member[2]:.3f}\n")
    if arguments.groups_rst:
        with open(arguments.groups_rst, "w") as handle:
            handle.write(".. list-table::\n   :header-rows: 1\n\n   * - group\n     - centre x (um)\n     - centre y (um)\n")
            for group, (x, y) in sorted(zip(groups, centres)):
                handle.write(f"   * - ``spare_{group}_*``\n     - {x:.1f}\n     - {y:.1f}\n")

    summary = f"{spares} cells, {share:.2f}% of placed cells, worst site distance {distance:.2f} um"
    if failures:
        print(f"spares FAIL: {summary}")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"spares PASS: {summary}")
    print(f"{len(groups)} groups of {', '.join(KINDS)} and ties, distance to the centre of each group's box")
    return 0


if __name__ == "__main__":
    sys.exit(main())
