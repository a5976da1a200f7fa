#!/usr/bin/env python3
import argparse
import re
import struct
import sys

# The lines where each text view names the design, each to be found once. Nothing else in the file
# is touched.
TEXT_NAMES = {
    "lef": [rb"^MACRO[ \t]+(NAME)[ \t]*$", rb"^[ \t]+FOREIGN[ \t]+(NAME)[ \t]", rb"^END[ \t]+(NAME)[ \t]*$"],
    "verilog": [rb"^module[ \t]+(NAME)(?=[\s(])"],
    "spef": [rb'^\*DESIGN[ \t]+"(NAME)"[ \t]*$'],
    "sdc": [rb"^current_design[ \t]+(NAME)[ \t]*$"],
}

# GDS records that hold a cell name: STRNAME (a cell) and SNAME (a reference to one).
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


class RenameError(Exception):
    pass


def rename_text(kind, data, old, new):
    for pattern in TEXT_NAMES[kind]:
        pattern = re.compile(pattern.replace(b"NAME", re.escape(old)), re.MULTILINE)
        matches = list(pattern.finditer(data))
        if len(matches) != 1:
            raise RenameError(f"{len(matches)} lines match {pattern.pattern.decode()}, expected one")
        start, end = matches[0].span(1)
        data = data[:start] + new + data[end:]

    # A whole-word use of the old name that no pattern covers would be a reference left behind.
    if old != new:
        left = re.search(rb"(?<![\w$])" + re.escape(old) + rb"(?![\w$])", data)
        if left:
            line = data.count(b"\n", 0, left.start()) + 1
            raise RenameError(f"line {line} still names {old.decode()}")
    return data


def gds_string(name):
    return name + b"\0" * (len(name) % 2)


def rename_gds(data, old, new):
    pieces = []
    cells = []
    kept = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise RenameError(f"record cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise RenameError(f"record of {length} bytes at byte {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0")
            if kind == STRNAME:
                cells.append(name)
            if name == old:
                pieces.append(data[kept:position])
                text = gds_string(new)
                pieces.append(struct.pack(">HBB", 4 + len(text), kind, data[position + 3]) + text)
                kept = position + length
        position += length
        if kind == ENDLIB:
            break
    pieces.append(data[kept:])

    if cells.count(old) != 1:
        raise RenameError(f"{cells.count(old)} cells named {old.decode()}, expected one")
    if old != new and new in cells:
        raise RenameError(f"a cell named {new.decode()} is already there")
    return b"".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted([*TEXT_NAMES, "gds"]))
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    for name in (arguments.old, arguments.new):
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            raise RenameError(f"'{name}' is not a plain cell name")
    old = arguments.old.encode()
    new = arguments.new.encode()

    with open(arguments.source, "rb") as handle:
        data = handle.read()
    try:
        if arguments.kind == "gds":
            data = rename_gds(data, old, new)
        else:
            data = rename_text(arguments.kind, data, old, new)
    except RenameError as error:
        raise RenameError(f"{arguments.source}: {error}")
    with open(arguments.target, "wb") as handle:
        handle.write(data)
    action = f"kept the name {arguments.old}" if old == new else f"renamed {arguments.old} to {arguments.new}"
    print(f"{arguments.target}: {action}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RenameError, OSError) as error:
        print(f"rename_cell: {error}", file=sys.stderr)
        sys.exit(1)
