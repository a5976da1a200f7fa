#!/usr/bin/env python3
"""Cut the next-state inputs of named registers to new input ports, in a copy of a flat netlist.

Both netlists of the ECO's equivalence check are cut at the same registers, so the proof compares
every other register's next state and every output with the named registers' states left free.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)(\s*\()(.*?)(\)\s*;)", re.S | re.M)


def base(name):
    name = name[1:] if name.startswith("\\") else name
    return name.split("$", 1)[0]


def port_name(register):
    return "cut_" + re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop", action="append", default=[],
                        help="a register that only this netlist has: its output becomes an input port")
    parser.add_argument("--add-port", action="append", default=[],
                        help="an input port that only the other netlist reads")
    parser.add_argument("--remove", action="append", default=[],
                        help="a register that drives nothing here and is dropped in the other netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns if p]
    text = open(args.netlist).read()

    cut = []
    dropped = []
    freed = []
    seen = set()

    removed = []

    def edit(match):
        indent, master, name, opening, pins, closing = match.groups()
        register = base(name)
        if register in args.remove:
            if re.search(r"\.QN?\s*\(\s*[^()\s]", pins):
                sys.exit(f"register {register} drives a net and cannot be removed")
            removed.append(register)
            return ""
        if register in args.drop:
            output = re.search(r"\.QN\s*\(\s*([^()]*?)\s*\)", pins)
            if not output:
                sys.exit(f"register {register} has no QN output")
            port = port_name(register) + "_qn"
            dropped.append(register)
            freed.append((port, output.group(1)))
            return f"{indent}assign {output.group(1)} = {port};"
        if not any(p.fullmatch(register) for p in patterns) or master in ("module", "input", "output", "wire"):
            return match.group(0)
        if not re.search(r"\.D\s*\(", pins):
            sys.exit(f"register {register} has no D input")
        port = port_name(register)
        cut.append(port)
        seen.update(p.pattern for p in patterns if p.fullmatch(register))
        pins = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({port})", pins)
        return f"{indent}{master} {name}{opening}{pins}{closing}"

    text = INSTANCE.sub(edit, text)
    for pattern in patterns:
        if pattern.pattern not in seen:
            sys.exit(f"no register matches {pattern.pattern}")
    for register in args.drop:
        if register not in dropped:
            sys.exit(f"no register {register} to drop")
    for register in args.remove:
        if register not in removed:
            sys.exit(f"no register {register} to remove")

    # New ports go into the header and the declarations of the top module.
    header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {args.top}")
    ports = [p.strip() for p in header.group(1).split(",") if p.strip()]
    ports += cut + [port for port, _ in freed] + args.add_port
    declarations = "".join(f"  input {port};\n" for port in cut + [p for p, _ in freed] + args.add_port)
    text = (text[:header.start()] + f"module {args.top} (" + ", ".join(ports) + ");\n" + declarations
            + text[header.end():])
    open(args.output, "w").write(text)
    print(f"{args.output}: {len(cut)} registers cut, {len(dropped)} dropped, {len(removed)} removed")


if __name__ == "__main__":
    main()
