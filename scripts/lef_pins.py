#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
PORT_SETTINGS = {"CLASS", "WIDTH"}

# Top-level blocks that close with END and their keyword, and those that close with END and their name.
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"}

WORD = re.compile(r'#[^\n]*|"[^"]*"|;|[^\s;"]+')


class LefError(Exception):
    pass


# LEF
class Words:
    def __init__(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        self.path = path
        self.words = []
        line = 1
        last = 0
        for match in WORD.finditer(text):
            line += text.count("\n", last, match.start())
            last = match.start()
            if not match.group().startswith("#"):
                self.words.append((match.group(), line))
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def take(self, context):
        if self.done():
            raise LefError(f"{self.path}: the file ends inside {context}")
        word, _ = self.words[self.position]
        self.position += 1
        return word

    def where(self):
        line = self.words[min(self.position, len(self.words)) - 1][1] if self.words else 0
        return f"{self.path}:{line}"

    def statement(self, context):
        words = []
        while True:
            word = self.take(context)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, context):
        while True:
            if self.take(context) == "END" and self.take(context) == name:
                return

    def skip_statements(self, context):
        while True:
            word = self.take(context)
            if word == "END":
                return
            if word != ";":
                self.statement(context)


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise LefError(f"{where}: '{text}' is not a number")
    return value


def coordinates(kind, words):
    values = list(words)
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "VIA":
        values = values[:2]
    elif "ITERATE" in values:
        values = values[:values.index("ITERATE")]
    return values


def read_port(words, pin):
    context = f"a PORT of PIN {pin}"
    shapes = []
    layer = None
    while True:
        keyword = words.take(context)
        if keyword == "END":
            return shapes
        where = words.where()
        values = words.statement(context)
        if keyword == "LAYER":
            if not values:
                raise LefError(f"{where}: LAYER without a name in PIN {pin}")
            layer = values[0]
        elif keyword in SHAPES:
            if keyword != "VIA" and layer is None:
                raise LefError(f"{where}: {keyword} before any LAYER in PIN {pin}")
            points = coordinates(keyword, values)
            count = {"RECT": 4, "VIA": 2}.get(keyword)
            if len(points) < 2 or len(points) % 2 or (count and len(points) != count):
                raise LefError(f"{where}: cannot read {keyword} {' '.join(values)} in PIN {pin}")
            for value in points:
                number(value, where)
            shapes.append((keyword, "" if keyword == "VIA" else layer, tuple(values)))
        elif keyword not in PORT_SETTINGS:
            raise LefError(f"{where}: cannot read {keyword} in PIN {pin}")


def read_pin(words, name):
    context = f"PIN {name}"
    pin = {"name": name, "direction": "", "use": "SIGNAL", "ports": []}
    while True:
        keyword = words.take(context)
        if keyword == "END":
            closing = words.take(context)
            if closing != name:
                raise LefError(f"{words.where()}: END {closing} inside PIN {name}")
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(words, name))
            continue
        where = words.where()
        values = words.statement(context)
        if keyword in ("DIRECTION", "USE"):
            if not values:
                raise LefError(f"{where}: {keyword} without a value in PIN {name}")
            pin[keyword.lower()] = " ".join(values)


def read_macro(words, name):
    context = f"MACRO {name}"
    macro = {"name": name, "size": None, "origin": None, "pins": []}
    while True:
        keyword = words.take(context)
        if keyword == "END":
            closing = words.take(context)
            if closing != name:
                raise LefError(f"{words.where()}: END {closing} inside MACRO {name}")
            break
        if keyword == "PIN":
            macro["pins"].append(read_pin(words, words.take(context)))
            continue
        if keyword in ("OBS", "DENSITY"):
            words.skip_statements(f"{keyword} of MACRO {name}")
            continue
        where = words.where()
        values = words.statement(context)
        if keyword == "SIZE":
            if len(values) != 3 or values[1] != "BY":
                raise LefError(f"{where}: cannot read SIZE {' '.join(values)}")
            macro["size"] = (values[0], values[2])
        elif keyword == "ORIGIN":
            if len(values) != 2:
                raise LefError(f"{where}: cannot read ORIGIN {' '.join(values)}")
            macro["origin"] = tuple(values)
        else:
            continue
        for text in values:
            if text != "BY":
                number(text, where)

    if macro["size"] is None:
        raise LefError(f"{words.path}: MACRO {name} has no SIZE")
    names = [pin["name"] for pin in macro["pins"]]
    repeated = sorted({pin for pin in names if names.count(pin) > 1})
    if repeated:
        raise LefError(f"{words.path}: MACRO {name} repeats PIN {', '.join(repeated)}")
    return macro


def read_lef(path):
    words = Words(path)
    macros = {}
    while not words.done():
        keyword = words.take("the library")
        if keyword == "MACRO":
            name = words.take("a MACRO statement")
            if name in macros:
                raise LefError(f"{words.where()}: MACRO {name} appears twice")
            macros[name] = read_macro(words, name)
        elif keyword == "END":
            closing = words.take("the library")
            if closing != "LIBRARY":
                raise LefError(f"{words.where()}: END {closing} outside any block")
            break
        elif keyword in KEYWORD_BLOCKS:
            words.skip_to_end(keyword, f"the {keyword} block")
        elif keyword in NAMED_BLOCKS:
            name = words.take(f"a {keyword} statement")
            words.skip_to_end(name, f"{keyword} {name}")
        elif keyword != ";":
            words.statement(f"the {keyword} statement")
    return macros


def pick_macro(macros, path, name=None):
    held = ", ".join(sorted(macros)[:4]) + (f" and {len(macros) - 4} more" if len(macros) > 4 else "")
    if name is not None:
        if name not in macros:
            raise LefError(f"{path}: no MACRO {name} (macros found: {held or 'none'})")
        macro = macros[name]
    elif len(macros) == 1:
        macro = next(iter(macros.values()))
    else:
        raise LefError(f"{path}: cannot tell which MACRO to use (macros found: {held or 'none'})")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro


# TABLE
def write_table(macro, source, output, release):
    with open(source, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    rows = [["macro", macro["name"]], ["size", *macro["size"]]]
    if macro["origin"]:
        rows.append(["origin", *macro["origin"]])
    for pin in macro["pins"]:
        rows.append(["pin", pin["name"], pin["direction"], pin["use"]])
        for port in pin["ports"]:
            rows.append(["port"])
            for kind, layer, values in port:
                rows.append([kind.lower(), layer, *values])

    with open(output, "w", newline="") as handle:
        handle.write(f"# Pins of {macro['name']} release {release}, generated by scripts/lef_pins.py from that "
                     "release's hand-off LEF\n")
        handle.write(f"# (sha256 {digest}).\n")
        handle.write("# Do not edit by hand. Regenerate it with make pins-table, with PINS_SOURCE_LEF naming that LEF.\n")
        handle.write("# Rows: macro NAME, size WIDTH HEIGHT, origin X Y, pin NAME DIRECTION USE, port, and one row per\n")
        handle.write("# shape of that port (rect LAYER X1 Y1 X2 Y2), in the LEF's order and in microns.\n")
        csv.writer(handle, lineterminator="\n").writerows(rows)
    shapes = sum(len(port) for pin in macro["pins"] for port in pin["ports"])
    print(f"{output}: MACRO {macro['name']}, {len(macro['pins'])} pins, {shapes} shapes")


def read_table(path):
    macro = {"name": None, "size": None, "origin": None, "pins": []}
    pin = None
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    for index, row in enumerate(csv.reader(lines), 1):
        where = f"{path}: row {index}"
        kind = row[0]
        if kind == "macro" and len(row) == 2:
            macro["name"] = row[1]
        elif kind in ("size", "origin") and len(row) == 3:
            number(row[1], where)
            number(row[2], where)
            macro[kind] = (row[1], row[2])
        elif kind == "pin" and len(row) == 4:
            pin = {"name": row[1], "direction": row[2], "use": row[3], "ports": []}
            macro["pins"].append(pin)
        elif kind == "port" and pin is not None:
            pin["ports"].append([])
        elif kind.upper() in SHAPES and pin is not None and pin["ports"] and len(row) >= 4:
            for text in coordinates(kind.upper(), row[2:]):
                number(text, where)
            pin["ports"][-1].append((kind.upper(), row[1], tuple(row[2:])))
        else:
            raise LefError(f"{where}: cannot read {','.join(row)}")
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        raise LefError(f"{path}: no macro, size or pins")
    return macro


# GEOMETRY
def canonical(text):
    try:
        return str(Decimal(text).normalize())
    except InvalidOperation:
        return text


def shape_key(shape):
    kind, layer, values = shape
    return (kind, layer, tuple(canonical(text) for text in values))


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {' '.join(values)}".strip() for kind, layer, values in shapes) or "none"


def origin_of(macro):
    return tuple(Decimal(text) for text in macro["origin"] or ("0", "0"))


def edge_place(pin, macro):
    xs = []
    ys = []
    for port in pin["ports"]:
        for kind, layer, values in port:
            points = [Decimal(text) for text in coordinates(kind, values)]
            xs += points[0::2]
            ys += points[1::2]
    if not xs:
        return None, None
    left_origin, bottom_origin = origin_of(macro)
    left, right = min(xs) + left_origin, max(xs) + left_origin
    bottom, top = min(ys) + bottom_origin, max(ys) + bottom_origin
    width, height = (Decimal(text) for text in macro["size"])
    layers = sorted({layer for port in pin["ports"] for _, layer, _ in port})
    if left == 0:
        return "west", (bottom, layers, pin["name"])
    if right == width:
        return "east", (bottom, layers, pin["name"])
    if bottom == 0:
        return "south", (left, layers, pin["name"])
    if top == height:
        return "north", (left, layers, pin["name"])
    return None, None


def edges(macro):
    placed = {}
    for pin in macro["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        edge, key = edge_place(pin, macro)
        if edge:
            placed.setdefault(edge, []).append((key, pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in placed.items()}


# COMPARISON
def order_difference(label, expected, found, limit=8):
    common = set(expected) & set(found)
    expected = [name for name in expected if name in common]
    found = [name for name in found if name in common]
    moved = [(index, old, new) for index, (old, new) in enumerate(zip(expected, found)) if old != new]
    if not moved:
        return None
    listed = ", ".join(f"{index} (table {old}, LEF {new})" for index, old, new in moved[:limit])
    more = f" and {len(moved) - limit} more" if len(moved) > limit else ""
    return f"{label} differs at {len(moved)} of {len(expected)} positions: {listed}{more}"


def compare(table, macro):
    differences = []

    # OUTLINE
    if tuple(map(Decimal, table["size"])) != tuple(map(Decimal, macro["size"])):
        differences.append(f"outline SIZE {' x '.join(macro['size'])}, the table has {' x '.join(table['size'])}")
    if origin_of(table) != origin_of(macro):
        expected = " ".join(table["origin"] or ("0", "0"))
        found = " ".join(macro["origin"] or ("0", "0"))
        differences.append(f"outline ORIGIN {found}, the table has {expected}")

    # PINS
    found = {pin["name"]: pin for pin in macro["pins"]}
    expected = {pin["name"]: pin for pin in table["pins"]}
    for name in expected:
        if name not in found:
            differences.append(f"pin {name} is missing")
    for name in found:
        if name not in expected:
            differences.append(f"pin {name} is not in the table")
    for name, old in expected.items():
        new = found.get(name)
        if new is None:
            continue
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name} {field.upper()} {new[field] or 'none'}, the table has {old[field]}")
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"pin {name} has {len(new['ports'])} PORTs, the table has {len(old['ports'])}")
        old_shapes = sorted((shape for port in old["ports"] for shape in port), key=shape_key)
        new_shapes = sorted((shape for port in new["ports"] for shape in port), key=shape_key)
        if [shape_key(shape) for shape in old_shapes] != [shape_key(shape) for shape in new_shapes]:
            old_layers = sorted({layer for _, layer, _ in old_shapes})
            new_layers = sorted({layer for _, layer, _ in new_shapes})
            what = "layer" if old_layers != new_layers else "shape"
            differences.append(f"pin {name} {what} {shape_text(new_shapes)}, the table has {shape_text(old_shapes)}")

    # ORDER
    difference = order_difference("LEF pin order", [pin["name"] for pin in table["pins"]],
                                  [pin["name"] for pin in macro["pins"]])
    if difference:
        differences.append(difference)
    differences += edge_differences(edges(table), edges(macro), found)
    return differences


def edge_differences(old_edges, new_edges, found):
    differences = []
    old_side = {name: edge for edge, names in old_edges.items() for name in names}
    new_side = {name: edge for edge, names in new_edges.items() for name in names}
    moves = {}
    for name, edge in old_side.items():
        if name in found and new_side.get(name) != edge:
            moves.setdefault((edge, new_side.get(name)), []).append(name)
    for (old_edge, new_edge), names in moves.items():
        where = f"the {new_edge} edge" if new_edge else "no edge"
        listed = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
        count = f"{len(names)} pins" if len(names) > 1 else "1 pin"
        differences.append(f"{count} of the {old_edge} edge now on {where}: {listed}")
    for edge in ("west", "north", "east", "south"):
        kept = [name for name in old_edges.get(edge, []) if new_side.get(name) == edge]
        difference = order_difference(f"{edge} edge order", kept, new_edges.get(edge, []))
        if difference:
            differences.append(difference)
    return differences


def layers_of(pin):
    return sorted({layer for port in pin["ports"] for _, layer, _ in port})


# A derivative places the table's pins on the same sides and in the same order along each edge, but
# spreads them over an outline of its own. Positions are not compared. A west pin may take either
# layer of the table's west edge, because the floorplan puts it on the upper one where a macro lies
# behind it.
def compare_sides(table, macro):
    differences = []

    # PINS
    found = {pin["name"]: pin for pin in macro["pins"]}
    expected = {pin["name"]: pin for pin in table["pins"]}
    for name in expected:
        if name not in found:
            differences.append(f"pin {name} is missing")
    for name in found:
        if name not in expected:
            differences.append(f"pin {name} is not in the table")
    for name, old in expected.items():
        new = found.get(name)
        if new is None:
            continue
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name} {field.upper()} {new[field] or 'none'}, the table has {old[field]}")

    # SIDES AND ORDER
    old_edges = edges(table)
    differences += edge_differences(old_edges, edges(macro), found)

    # LAYERS
    west = set(old_edges.get("west", []))
    west_layers = sorted({layer for name in west for layer in layers_of(expected[name])})
    for name, old in expected.items():
        new = found.get(name)
        if new is None:
            continue
        layers = layers_of(new)
        if name in west:
            if not layers or not set(layers) <= set(west_layers):
                differences.append(f"pin {name} layer {' '.join(layers) or 'none'}, the table's west edge has "
                                   f"{' or '.join(west_layers)}")
        elif layers != layers_of(old):
            differences.append(f"pin {name} layer {' '.join(layers) or 'none'}, the table has {' '.join(layers_of(old))}")
    return differences


def check(lef, table_path, macro_name=None, comparison=compare):
    table = read_table(table_path)
    macro = pick_macro(read_lef(lef), lef, macro_name or table["name"])
    counts = {edge: len(names) for edge, names in edges(macro).items()}
    supplies = sum(pin["use"] in SUPPLY_USES for pin in macro["pins"])
    sides = ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("west", "north", "east", "south"))
    print(f"{lef}: MACRO {macro['name']} {' x '.join(macro['size'])} um, {len(macro['pins'])} pins "
          f"({sides}, {supplies} supply)")
    return macro, comparison(table, macro)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("table")
    table_command.add_argument("lef")
    table_command.add_argument("-o", "--output", required=True)
    table_command.add_argument("--macro")
    table_command.add_argument("--release", default="1.2")
    check_command = commands.add_parser("check")
    check_command.add_argument("lef")
    check_command.add_argument("table")
    sides_command = commands.add_parser("sides")
    sides_command.add_argument("lef")
    sides_command.add_argument("table")
    sides_command.add_argument("--macro")
    arguments = parser.parse_args()

    if arguments.command == "table":
        try:
            macro = pick_macro(read_lef(arguments.lef), arguments.lef, arguments.macro)
            write_table(macro, arguments.lef, arguments.output, arguments.release)
        except (LefError, OSError, UnicodeDecodeError) as error:
            print(f"lef_pins: {error}", file=sys.stderr)
            return 1
        return 0

    # A file that cannot be read counts as one difference, so that the check never passes on it.
    try:
        if arguments.command == "sides":
            macro, differences = check(arguments.lef, arguments.table, arguments.macro, compare_sides)
        else:
            macro, differences = check(arguments.lef, arguments.table)
    except (LefError, OSError, UnicodeDecodeError, csv.Error) as error:
        macro, differences = None, [str(error)]
    for difference in differences:
        print("FAIL " + difference)
    if differences:
        count = len(differences)
        print(f"pins FAIL: {count} difference{'' if count == 1 else 's'}")
        return 1
    if arguments.command == "sides":
        print(f"pins PASS: {len(macro['pins'])} pins on the table's sides, edge order and layers, "
              f"outline {' x '.join(macro['size'])} um")
        return 0
    print(f"pins PASS: outline {' x '.join(macro['size'])} um, {len(macro['pins'])} pins, order kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
