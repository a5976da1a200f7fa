#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

# UNITS
# Legend order, each with the module prefixes whose registers and macros seed it
UNITS = [(f"lane {lane}", [f"g_lane[{lane}]"]) for lane in range(8)] + [
    ("update", ["u_update"]),
    ("sequencer", ["u_sequencer"]),
    ("initial guess", ["u_init_guess"]),
    ("ingest and store", ["u_gram_ingest", "u_mf_ingest", "u_gram_store", "u_mf_store"]),
    ("symbol FIFO", ["u_output"]),
    ("AHB and crossings", ["u_regs", "u_reset_sync"]),
]

COLOURS = [
    "#1f4e9c", "#3b8ede", "#62c4e6", "#1a9e8f", "#5cc46b", "#2e7a30", "#7656c0", "#b592e2",
    "#d7301f", "#f08c00", "#f2c500", "#8c5a3c", "#e377c2", "#7a0019",
]
NEUTRAL = "#c4c4c4"
BACKGROUND = "#ffffff"
DIE_BACKGROUND = "#f4f4f4"
OUTLINE = "#202020"
STRIPE_INK = 0x30

# CELL NAMES
CLOCK_TREE = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew)\d+$")
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# A net with more loads than this is a broadcast (reset, enable, select). Its driver belongs to the
# unit that computes it rather than to the units it reaches, so it casts no vote backwards.
BROADCAST_LOADS = 16

# PICTURE
SCALE = 8.0
MARGIN = 24
PANEL = 660
FONT = "DejaVu-Sans"


def fail(message):
    sys.exit(f"unit_image: {message}")


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and pin is None:
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif pin is None and words[1] in masters:
                        macro = None
    if not masters:
        fail("the LEFs hold no macros")
    return masters


# DEF
def statements(lines, end):
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if words:
                fail(f"statement without an end before {end}: {' '.join(words)[:80]}")
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"the DEF ends before {end}")


def read_def(path):
    design = {"components": [], "blockages": [], "nets": []}
    component_count = net_count = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "COMPONENTS":
                component_count = int(words[1])
                for statement in statements(lines, "END COMPONENTS"):
                    design["components"].append(parse_component(statement))
            elif words[0] == "BLOCKAGES":
                for statement in statements(lines, "END BLOCKAGES"):
                    if statement[1] == "LAYER":
                        design["blockages"].append(parse_blockage(statement))
            elif words[0] == "NETS":
                net_count = int(words[1])
                design["nets"] = read_nets(lines)
    if "die" not in design or "dbu" not in design:
        fail(f"{path} has no DIEAREA or UNITS line")
    if not component_count or component_count != len(design["components"]):
        fail(f"{path} declares {component_count} components and holds {len(design['components'])}")
    if not net_count or net_count != len(design["nets"]):
        fail(f"{path} declares {net_count} nets and holds {len(design['nets'])}")
    return design


def parse_component(words):
    name, master = unescape(words[1]), words[2]
    for index, word in enumerate(words[:-5]):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            return {"name": name, "master": master, "x": x, "y": y, "orient": orient}
    fail(f"component {name} is not placed: {' '.join(words)[:120]}")


def parse_blockage(words):
    try:
        rect = words.index("RECT")
        box = [float(words[rect + offset]) for offset in (2, 3, 6, 7)]
    except (ValueError, IndexError):
        fail(f"blockage not understood: {' '.join(words)[:120]}")
    return {"layer": words[2], "box": box}


def read_nets(lines):
    # Only the connections and the use are read. The routing, most of the section, is skipped.
    nets = []
    net = None
    routing = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            if net is not None:
                fail(f"net {net['name']} has no end")
            return nets
        if stripped.startswith("- "):
            if net is not None:
                fail(f"net {net['name']} has no end")
            words = stripped.split()
            net = {"name": words[1], "pins": [], "use": "SIGNAL"}
            routing = False
            words = words[2:]
        elif net is None:
            fail(f"line outside a net: {stripped[:80]}")
        elif routing or stripped.startswith("NEW"):
            words = []
        else:
            words = stripped.split()
        index = 0
        while index < len(words) and not routing:
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"connection not understood in net {net['name']}: {stripped[:80]}")
                if words[index + 1] != "PIN":
                    net["pins"].append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            elif word == "USE":
                net["use"] = words[index + 1]
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routing = True
            else:
                index += 1
        if stripped.endswith(";"):
            nets.append(net)
            net = None
    fail("the DEF ends inside its NETS section")


def footprint(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu


# ATTRIBUTION
def unit_of_name(name, prefixes):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    if head not in prefixes:
        fail(f"cell {name} is in no unit of the legend")
    return prefixes[head]


def attribute(design, masters):
    prefixes = {prefix: index for index, (_, names) in enumerate(UNITS) for prefix in names}
    cells = [component for component in design["components"] if not LEFT_OUT.match(component["master"])]
    index_of = {cell["name"]: index for index, cell in enumerate(cells)}
    for cell in cells:
        if cell["master"] not in masters:
            fail(f"no LEF for master {cell['master']} of {cell['name']}")
        left, bottom, right, top = footprint(cell, masters, design["dbu"])
        cell["centre"] = ((left + right) / 2 / design["dbu"], (bottom + top) / 2 / design["dbu"])
        cell["unit"] = unit_of_name(cell["name"], prefixes)
        cell["how"] = "named" if cell["unit"] is not None else None
        if masters[cell["master"]]["class"] == "BLOCK":
            cell["kind"] = "macro"
        elif CLOCK_TREE.match(cell["name"]):
            cell["kind"] = "clock tree"
        elif HOLD_BUFFER.match(cell["name"]):
            cell["kind"] = "hold buffer"
        elif REPAIR_BUFFER.match(cell["name"]):
            cell["kind"] = "repair buffer"
        else:
            cell["kind"] = "logic"

    # CONNECTIVITY
    # Clock nets and the scan stitching join units that share nothing else, so neither is followed.
    loads_of = [[] for _ in cells]
    drivers_of = [[] for _ in cells]
    for net in design["nets"]:
        drivers, loads = [], []
        clock = net["use"] == "CLOCK"
        for instance, pin in net["pins"]:
            if instance not in index_of:
                continue
            cell = cells[index_of[instance]]
            view = masters[cell["master"]]["pins"].get(pin)
            if view is None:
                fail(f"pin {pin} of {instance} is not in the LEF of {cell['master']}")
            if view["use"] == "CLOCK":
                clock = True
            elif view["direction"] == "OUTPUT":
                drivers.append(index_of[instance])
            elif pin not in ("SI", "SE"):
                loads.append(index_of[instance])
        if clock:
            for driver in drivers:
                if cells[driver]["unit"] is None:
                    cells[driver]["kind"] = "clock tree"
            continue
        for driver in drivers:
            if len(loads) <= BROADCAST_LOADS:
                loads_of[driver].extend(loads)
            for load in loads:
                drivers_of[load].append(driver)

    # PROPAGATION
    # Backwards first, from the registers and macros that a cell feeds, nearest first. Then forwards,
    # from those that feed it, for logic that reaches no register (port logic, broadcast drivers).
    for how, neighbours in (("loads", loads_of), ("drivers", drivers_of)):
        while True:
            found = {}
            for index, cell in enumerate(cells):
                if cell["unit"] is not None or cell["kind"] == "clock tree":
                    continue
                votes = Counter(cells[other]["unit"] for other in neighbours[index]
                                if cells[other]["unit"] is not None)
                if votes:
                    found[index] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            for index, unit in found.items():
                cells[index]["unit"] = unit
                cells[index]["how"] = how

    # Buffers of the clock tree, hold and repair are drawn neutral whatever their nets say.
    for cell in cells:
        cell["shown"] = cell["unit"] if cell["kind"] == "logic" else None
    return cells


# REPORT
def report_units(cells, handle):
    placed = [cell for cell in cells if cell["kind"] != "macro"]
    shown = Counter(cell["shown"] for cell in placed)
    empty = [UNITS[unit][0] for unit in range(len(UNITS)) if shown[unit] == 0]
    if empty:
        fail(f"no cell attributed to {', '.join(empty)}")
    if not any(cell["how"] in ("loads", "drivers") for cell in placed):
        fail("no cell was attributed through the nets")

    total = len(placed)
    logic = sum(1 for cell in placed if cell["kind"] == "logic")
    attributed = total - shown[None]
    print(f"cells other than fillers, taps and macros: {total}", file=handle)
    print(f"logic cells (not clock tree, hold or repair buffers): {logic}", file=handle)
    print(f"drawn in a unit colour: {attributed}, {100.0 * attributed / total:.1f}% of all cells and "
          f"{100.0 * attributed / logic:.2f}% of logic cells", file=handle)
    print(file=handle)
    print(f"{'unit':<20}{'cells':>8}{'named':>8}{'loads':>8}{'drivers':>9}"
          f"{'x um':>8}{'y um':>8}{'sd x':>7}{'sd y':>7}", file=handle)
    for unit, (label, _) in enumerate(UNITS):
        members = [cell for cell in placed if cell["shown"] == unit]
        how = Counter(cell["how"] for cell in members)
        xs = [cell["centre"][0] for cell in members]
        ys = [cell["centre"][1] for cell in members]
        mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
        sd_x = (sum((x - mean_x) ** 2 for x in xs) / len(xs)) ** 0.5
        sd_y = (sum((y - mean_y) ** 2 for y in ys) / len(ys)) ** 0.5
        print(f"{label:<20}{len(members):>8}{how['named']:>8}{how['loads']:>8}{how['drivers']:>9}"
              f"{mean_x:>8.1f}{mean_y:>8.1f}{sd_x:>7.1f}{sd_y:>7.1f}", file=handle)
    print(file=handle)
    print("drawn neutral, with the units of the nets they sit on:", file=handle)
    for kind in ("clock tree", "hold buffer", "repair buffer"):
        members = [cell for cell in placed if cell["kind"] == kind]
        where = Counter(UNITS[cell["unit"]][0] if cell["unit"] is not None else "none" for cell in members)
        spread = ", ".join(f"{label} {count}" for label, count in where.most_common(5))
        print(f"{kind:<20}{len(members):>8}   {spread}", file=handle)
    lost = sum(1 for cell in placed if cell["kind"] == "logic" and cell["unit"] is None)
    print(f"{'not attributed':<20}{lost:>8}", file=handle)


# DRAWING
def rgb(colour):
    return bytes(int(colour[offset:offset + 2], 16) for offset in (1, 3, 5))


class Canvas:
    def __init__(self, width, height, colour):
        self.width, self.height = width, height
        self.pixels = bytearray(rgb(colour) * (width * height))

    def fill(self, left, top, right, bottom, colour):
        left, right = max(left, 0), min(right, self.width)
        run = rgb(colour) * max(right - left, 0)
        for row in range(max(top, 0), min(bottom, self.height)):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, left, top, right, bottom, colour, inside, line=4):
        self.fill(left, top, right, bottom, colour)
        self.fill(left + line, top + line, right - line, bottom - line, inside)

    def shade(self, left, top, right, bottom, table):
        for row in range(max(top, 0), min(bottom, self.height)):
            start = (row * self.width + max(left, 0)) * 3
            end = (row * self.width + min(right, self.width)) * 3
            self.pixels[start:end] = self.pixels[start:end].translate(table)

    def hatch(self, left, top, right, bottom, pitch=14, line=4):
        # Dark diagonal lines over a light wash, so that the cells below stay visible.
        wash = bytes(round(value * 0.8 + 0xff * 0.2) for value in range(256))
        ink = bytes(round(value * 0.35 + STRIPE_INK * 0.65) for value in range(256))
        self.shade(left, top, right, bottom, wash)
        for row in range(max(top, 0), min(bottom, self.height)):
            phase = (row + left) % pitch
            for start in range(left - phase, right, pitch):
                self.shade(max(start, left), row, min(start + line, right), row + 1, ink)

    def write_ppm(self, path):
        with open(path, "wb") as handle:
            handle.write(f"P6 {self.width} {self.height} 255\n".encode())
            handle.write(self.pixels)


def macro_label(name):
    gram = re.search(r"set(\d+)_sram(\d+)", name)
    if gram:
        return f"G{gram.group(1)}{'abc'[int(gram.group(2))]}"
    buffer = re.search(r"buffer(\d+)", name)
    if buffer:
        return f"MF{buffer.group(1)}"
    fail(f"no label for macro {name}")


def draw(design, cells, masters, png):
    dbu = design["dbu"]
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = round((die_right - die_left) / dbu * SCALE)
    die_height = round((die_top - die_bottom) / dbu * SCALE)
    height = die_height + 2 * MARGIN
    canvas = Canvas(die_width + 2 * MARGIN + PANEL, height, BACKGROUND)
    text = [f"font '{FONT}'", "text-antialias 1"]

    def x_of(value):
        return MARGIN + round((value - die_left) / dbu * SCALE)

    def y_of(value):
        return MARGIN + die_height - round((value - die_bottom) / dbu * SCALE)

    canvas.frame(x_of(die_left) - 2, y_of(die_top) - 2, x_of(die_right) + 2, y_of(die_bottom) + 2,
                 OUTLINE, DIE_BACKGROUND, 2)

    # CELLS
    for cell in cells:
        if cell["kind"] == "macro":
            continue
        left, bottom, right, top = footprint(cell, masters, dbu)
        colour = NEUTRAL if cell["shown"] is None else COLOURS[cell["shown"]]
        canvas.fill(x_of(left), y_of(top), max(x_of(right), x_of(left) + 1), y_of(bottom), colour)

    # MACROS
    macros = [cell for cell in cells if cell["kind"] == "macro"]
    if not macros:
        fail("no macro in the DEF")
    for macro in macros:
        left, bottom, right, top = footprint(macro, masters, dbu)
        box = (x_of(left), y_of(top), x_of(right), y_of(bottom))
        canvas.frame(*box, OUTLINE, BACKGROUND)
        label = macro_label(macro["name"])
        angle = -90 if box[2] - box[0] < 30 * len(label) else 0
        text.append(f"push graphic-context translate {(box[0] + box[2]) // 2},{(box[1] + box[3]) // 2} "
                    f"rotate {angle} font-size 44 fill '{OUTLINE}' text-anchor middle text 0,16 '{label}' "
                    "pop graphic-context")

    # M7 STRIPES
    stripes = [blockage["box"] for blockage in design["blockages"] if blockage["layer"] == "M7"]
    if not stripes:
        fail("no M7 obstruction in the DEF")
    for left, bottom, right, top in stripes:
        canvas.hatch(x_of(left), y_of(top), x_of(right), y_of(bottom))

    # LEGEND
    entries = [(label, COLOURS[unit]) for unit, (label, _) in enumerate(UNITS)]
    entries += [("clock tree and buffers", NEUTRAL), ("SRAM macro", "macro"), ("M7 for the SoC bus", "stripe")]
    left = die_width + 2 * MARGIN + 20
    step = min(72, (height - 2 * MARGIN) // len(entries))
    top = MARGIN + (height - 2 * MARGIN - step * len(entries)) // 2
    for row, (label, colour) in enumerate(entries):
        y = top + row * step
        swatch = (left, y + 8, left + 64, y + step - 8)
        if colour == "macro":
            canvas.frame(*swatch, OUTLINE, BACKGROUND)
        elif colour == "stripe":
            canvas.fill(*swatch, DIE_BACKGROUND)
            canvas.hatch(*swatch)
        else:
            canvas.fill(*swatch, colour)
        text.append(f"font-size 46 fill '#000000' text-anchor start text {left + 84},{y + step // 2 + 16} '{label}'")

    with tempfile.TemporaryDirectory() as folder:
        raster = os.path.join(folder, "cells.ppm")
        canvas.write_ppm(raster)
        subprocess.run(["convert", raster, "-draw", "\n".join(text), png], check=True)


def main():
    if len(sys.argv) != 4:
        fail("usage: unit_image.py DEF PNG REPORT")
    def_path, png, report = sys.argv[1:]
    if not os.path.isfile(def_path):
        fail(f"no DEF {def_path}")
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lefs:
        fail("CELL_LEFS and MACRO_LEFS are not set")
    masters = read_lefs(lefs)
    design = read_def(def_path)
    cells = attribute(design, masters)
    with open(report, "w") as handle:
        report_units(cells, handle)
    draw(design, cells, masters, png)


if __name__ == "__main__":
    main()
