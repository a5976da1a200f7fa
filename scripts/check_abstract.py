#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Pin sides and counts of the plan's floorplan, in the order the patterns are tried.
SIDES = [
    ("west", ["gram_*", "mf_*"]),
    ("east", ["sym_*"]),
    ("north", ["scan_en", "test_mode", "scan_in*", "scan_out*", "rst_n", "clk", "hclk", "h*"]),
]
PIN_COUNTS = {"west": 454, "east": 195, "north": 108}

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTION_LAYERS = {f"M{index}" for index in range(1, 9)}
RESERVED_LAYER = "M7"

# Statements of the abstract that carry nothing this check needs.
PASSED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "ORIGIN", "SYMMETRY", "SITE",
          "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"}


class AbstractError(Exception):
    pass


# LEF
def read_lef(path):
    macro = {"names": [], "foreign": [], "ends": [], "size": None, "pins": {}, "obstructions": []}
    units = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword in PASSED or keyword == "UNITS":
                continue
            if keyword == "MACRO":
                macro["names"].append(words[1])
                section = "macro"
            elif keyword == "FOREIGN":
                macro["foreign"].append(words[1])
            elif keyword == "DATABASE":
                units = float(words[2])
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("port", "obs") and layer:
                box = tuple(float(value) for value in words[1:5])
                if len(box) != 4 or box[0] > box[2] or box[1] > box[3]:
                    raise AbstractError(f"{where}: bad rectangle '{line}'")
                target = pin["shapes"] if section == "port" else macro["obstructions"]
                target.append((layer, box))
            elif keyword == "END":
                if section == "port":
                    section = "pin"
                elif section in ("pin", "obs"):
                    section = "macro"
                elif section == "macro":
                    macro["ends"].append(words[1] if len(words) > 1 else "")
                    section = None
                layer = None
            else:
                raise AbstractError(f"{where}: cannot read '{line}'")
    if units is None or macro["size"] is None:
        raise AbstractError(f"{path}: no UNITS or SIZE")
    return macro


# DEF
def read_stripes(path):
    units = None
    stripes = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "BLOCKAGES":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside:
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                if not match:
                    raise AbstractError(f"{path}: cannot read blockage '{line.strip()}'")
                if match.group(1) == RESERVED_LAYER:
                    stripes.append(tuple(int(value) / units for value in match.groups()[1:]))
    if not stripes:
        raise AbstractError(f"{path}: no {RESERVED_LAYER} blockages, so no reserved stripes to check")
    return stripes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(name):
    for side, patterns in SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def on_side(box, side, width, height, tolerance=1e-6):
    if side == "west":
        return abs(box[0]) < tolerance
    if side == "east":
        return abs(box[2] - width) < tolerance
    return abs(box[3] - height) < tolerance


def outside(box, width, height, tolerance=1e-6):
    return box[0] < -tolerance or box[1] < -tolerance or box[2] > width + tolerance or box[3] > height + tolerance


def check(macro, stripes, cell_name):
    problems = []
    width, height = macro["size"]

    # CELL NAME
    # The top finds the block by its macro, and the GDS cell by FOREIGN.
    if not macro["names"] == macro["foreign"] == macro["ends"] == [cell_name]:
        problems.append(f"macros {macro['names']}, FOREIGN {macro['foreign']} and END {macro['ends']}, "
                        f"expected {cell_name} alone")

    # SIGNAL PINS
    counts = {side: 0 for side, _ in SIDES}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(name)
        if side is None:
            problems.append(f"pin {name} has no side in the plan")
            continue
        counts[side] += 1
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            if not on_side(box, side, width, height):
                problems.append(f"pin {name} on {layer} at {box} is not on the {side} edge")
            if outside(box, width, height):
                problems.append(f"pin {name} at {box} leaves the outline")
    for side, expected in PIN_COUNTS.items():
        if counts[side] != expected:
            problems.append(f"{counts[side]} signal pins on the {side} edge, the plan gives {expected}")

    # SUPPLY PINS
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use} pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"pin {name} has shapes on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        for layer, box in pin["shapes"]:
            if outside(box, width, height):
                problems.append(f"pin {name} on {layer} at {box} leaves the outline")

    # OBSTRUCTIONS
    layers = {layer for layer, _ in macro["obstructions"]}
    if layers != OBSTRUCTION_LAYERS:
        problems.append(f"obstructions on {sorted(layers)}, expected {sorted(OBSTRUCTION_LAYERS)}")
    for layer, box in macro["obstructions"]:
        if outside(box, width, height):
            problems.append(f"{layer} obstruction {box} leaves the outline")
    blocked = 0
    for layer, box in macro["obstructions"]:
        if layer != RESERVED_LAYER:
            continue
        for stripe in stripes:
            if overlaps(box, stripe):
                blocked += 1
                problems.append(f"{layer} obstruction {box} overlaps the reserved stripe {stripe}")

    print(f"{len(macro['pins'])} pins: {counts['west']} west, {counts['east']} east, {counts['north']} north; "
          f"{len(macro['obstructions'])} obstructions on {len(layers)} layers; "
          f"{len(stripes)} reserved {RESERVED_LAYER} stripes, {blocked} overlaps")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True, help="the cell name that the abstract must give its one macro")
    arguments = parser.parse_args()

    problems = check(read_lef(arguments.lef), read_stripes(arguments.def_file), arguments.macro)
    for problem in problems[:40]:
        print("ABSTRACT:", problem)
    if problems:
        print(f"abstract check FAILED: {len(problems)} problems")
        return 1
    print("abstract check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print("ABSTRACT:", error)
        print("abstract check FAILED")
        sys.exit(1)
