#!/usr/bin/env python3
import argparse
import copy
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import lef_pins  # noqa: E402

# The outline of the good case shrinks by this factor, so that no pin keeps the table's position.
SHRINK = Decimal("0.9")
GRID = Decimal("0.001")


def snap(value):
    return value.quantize(GRID)


def shapes(pin):
    return [shape for port in pin["ports"] for shape in port]


def set_shapes(pin, layer, rects):
    pin["ports"] = [[("RECT", layer, tuple(str(value) for value in rect)) for rect in rects]]


def rects(pin):
    return [tuple(Decimal(value) for value in values) for _, _, values in shapes(pin)]


# GOOD CASE
# Every pin spread over the smaller outline in the table's order: edge pins keep their size and
# slide along their edge, the supply straps scale with the die.
def shrink(table):
    macro = copy.deepcopy(table)
    width, height = (Decimal(text) for text in table["size"])
    new_width, new_height = snap(width * SHRINK), snap(height * SHRINK)
    macro["size"] = (str(new_width), str(new_height))
    side = {name: edge for edge, names in lef_pins.edges(table).items() for name in names}
    for pin in macro["pins"]:
        moved = []
        for x1, y1, x2, y2 in rects(pin):
            edge = side.get(pin["name"])
            if edge in ("west", "east"):
                shift = snap((y1 + y2) / 2 * SHRINK) - (y1 + y2) / 2
                y1, y2 = y1 + shift, y2 + shift
                if edge == "east":
                    x1, x2 = x1 + new_width - width, x2 + new_width - width
            elif edge == "north":
                shift = snap((x1 + x2) / 2 * SHRINK) - (x1 + x2) / 2
                x1, x2 = x1 + shift, x2 + shift
                y1, y2 = y1 + new_height - height, y2 + new_height - height
            else:
                x1, y1, x2, y2 = (snap(value * SHRINK) for value in (x1, y1, x2, y2))
            moved.append((x1, y1, x2, y2))
        set_shapes(pin, shapes(pin)[0][1], moved)
    return macro


def write_lef(macro, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {macro['name']}", "  CLASS BLOCK ;", f"  SIZE {macro['size'][0]} BY {macro['size'][1]} ;"]
    for pin in macro["pins"]:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for port in pin["ports"]:
            lines.append("    PORT")
            for kind, layer, values in port:
                lines += [f"      LAYER {layer} ;", f"        {kind} {' '.join(values)} ;"]
            lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines += [f"END {macro['name']}", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# CASES
# Each bad case carries one fault into the good case, and names a part of the failure it must give.
def cases(table):
    good = shrink(table)
    by_name = {pin["name"]: pin for pin in good["pins"]}
    sides = lef_pins.edges(good)
    east = [by_name[name] for name in sides["east"]]
    north = [by_name[name] for name in sides["north"]]

    yield "good_derivative", good, None

    west_layer = copy.deepcopy(good)
    pin = next(pin for pin in west_layer["pins"] if lef_pins.layers_of(pin) == ["M6"])
    set_shapes(pin, "M4", rects(pin))
    yield "good_west_layer", west_layer, None

    swapped = copy.deepcopy(good)
    first, second = (next(pin for pin in swapped["pins"] if pin["name"] == name) for name in sides["east"][:2])
    first["ports"], second["ports"] = second["ports"], first["ports"]
    yield "bad_swap", swapped, "east edge order differs"

    moved = copy.deepcopy(good)
    pin = next(pin for pin in moved["pins"] if pin["name"] == north[-1]["name"])
    x1, y1, x2, y2 = rects(east[0])[0]
    gap = (rects(east[1])[0][1] - y1) / 2
    set_shapes(pin, lef_pins.layers_of(pin)[0], [(x1, y1 + gap, x2, y2 + gap)])
    yield "bad_side", moved, f"1 pin of the north edge now on the east edge: {pin['name']}"

    layer = copy.deepcopy(good)
    pin = next(pin for pin in layer["pins"] if pin["name"] == east[len(east) // 2]["name"])
    set_shapes(pin, "M6", rects(pin))
    yield "bad_layer", layer, f"pin {pin['name']} layer M6, the table has M4"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    table = lef_pins.read_table(arguments.table)
    passed = failed = 0
    for name, macro, expected in cases(table):
        path = output / f"{name}.lef"
        write_lef(macro, path)
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "lef_pins.py"), "sides", str(path),
                                 arguments.table], capture_output=True, text=True)
        faults = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
        if expected is None:
            good = result.returncode == 0 and not faults
            outcome = "passes" if good else f"fails: {'; '.join(faults) or result.stderr.strip()}"
        else:
            good = result.returncode == 1 and any(expected in fault for fault in faults)
            outcome = f"fails: {'; '.join(faults)}" if faults else f"passes or breaks: {result.stderr.strip()}"
        print(f"{'ok  ' if good else 'FAIL'} {name}: {outcome}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
