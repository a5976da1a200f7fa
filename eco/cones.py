#!/usr/bin/env python3
"""Take the fan-in cones of the changed registers from a resynthesized netlist, for the ECO script."""

import argparse
import json
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net})
    return ports, cells


def read_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def register_base(name):
    return name.split("$", 1)[0]


def family(master):
    """Logic function of a cell: its master without drive strength and threshold voltage."""
    return re.sub(r"x\d+[a-z0-9]*_ASAP7.*$", "", master)


def odb_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.cells = read_netlist(path)
        self.escaped = set(re.findall(r"\\(\S+)", open(path).read()))
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def odb(self, name):
        return odb_name(name, name in self.escaped)


def is_register(master):
    return master.startswith("DFF") or master.startswith("SDF")


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--old", required=True, help="netlist of the frozen design's synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--registers", required=True, help="changed registers, one pattern a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)
    layout = Netlist(args.layout, outputs)

    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    old_registers = {register_base(n) for n, (m, _) in old.cells.items() if is_register(m)}
    new_registers = {register_base(n): n for n, (m, _) in new.cells.items() if is_register(m)}
    layout_registers = {register_base(n): n for n, (m, _) in layout.cells.items() if is_register(m)}

    missing = sorted(old_registers - set(new_registers))
    if missing:
        sys.exit(f"registers of the frozen design are gone: {missing[:10]}")
    if old_registers != set(layout_registers):
        sys.exit("the frozen layout's registers differ from its synthesis")
    added = sorted(set(new_registers) - old_registers)

    def matching(pattern):
        expression = re.escape(pattern).replace(r"\*", ".*")
        return [b for b in new_registers if re.fullmatch(expression, b)]

    changed = set()
    for pattern in patterns:
        found = matching(pattern)
        if not found:
            sys.exit(f"pattern {pattern} matches no register")
        changed.update(found)
    changed = sorted(changed - set(added))
    roots = changed + added

    # Walk back from each root's D input to register outputs, ports, clock gates and macro pins.
    cone = set()
    boundary = {}
    stack = [new.cells[new_registers[b]][1]["D"] for b in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in new.ports:
            boundary[net] = ("port", net)
            continue
        if net not in new.drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = new.drivers[net]
        master = new.cells[name][0]
        if is_register(master) or master.startswith("ICG") or master.startswith("fakeram"):
            boundary[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in new.cells[name][1].items():
            if input_pin not in outputs.get(master, ()):
                stack.append(input_net)

    # BOUNDARY IN THE LAYOUT
    # A register keeps its name. An input port is read behind its input buffer.
    mapped = {}
    for net, ref in boundary.items():
        if ref[0] == "port":
            target = net
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and family(layout.cells[loads[0][0]][0]) == "BUF":
                buffer = loads[0][0]
                target = next(n for p, n in layout.cells[buffer][1].items() if p in outputs[layout.cells[buffer][0]])
            mapped[net] = target
        else:
            _, name, pin = ref
            base = register_base(name)
            if base in added:
                continue
            layout_name = layout_registers.get(base, name if name in layout.cells else None)
            if layout_name is None:
                sys.exit(f"{name} is not in the layout")
            mapped[net] = layout.cells[layout_name][1][pin]

    # REUSE
    # A cone cell whose inputs are already nets of the layout, and whose function and input nets a
    # cell of the layout shares pin for pin, is taken from the layout rather than added.
    by_inputs = {}
    for name, (master, pins) in layout.cells.items():
        inputs = tuple(sorted((p, n) for p, n in pins.items() if p not in outputs.get(master, ())))
        output_pins = [p for p in pins if p in outputs.get(master, ())]
        if len(output_pins) == 1:
            by_inputs.setdefault((family(master), inputs), []).append(pins[output_pins[0]])

    reused = {}
    changed_any = True
    while changed_any:
        changed_any = False
        for name in sorted(cone - set(reused)):
            master, pins = new.cells[name]
            output_pins = [p for p in pins if p in outputs.get(master, ())]
            inputs = [(p, n) for p, n in pins.items() if p not in output_pins]
            if len(output_pins) != 1 or not all(n in mapped for _, n in inputs):
                continue
            key = (family(master), tuple(sorted((p, mapped[n]) for p, n in inputs)))
            if key in by_inputs:
                reused[name] = by_inputs[key][0]
                mapped[pins[output_pins[0]]] = by_inputs[key][0]
                changed_any = True

    added_cells = sorted(cone - set(reused))
    cell_names = {name: f"{args.prefix}_cell_{n}" for n, name in enumerate(added_cells)}
    internal = sorted({net for name in added_cells for net in new.cells[name][1].values()} - set(mapped))
    for register in added:
        internal += [n for n in new.cells[new_registers[register]][1].values()
                     if n not in mapped and n not in internal and n not in new.ports]
    net_names = {net: f"{args.prefix}_net_{n}" for n, net in enumerate(sorted(set(internal)))}

    def target(net):
        if net in net_names:
            return ("new", net_names[net])
        if net in mapped:
            return ("net", layout.odb(mapped[net]))
        if net in new.ports:
            return ("net", net)
        sys.exit(f"net {net} maps to nothing")

    result = {"cells": [], "roots": [], "added": [], "reused": reused}
    for name in added_cells:
        master, pins = new.cells[name]
        result["cells"].append({"name": cell_names[name], "from": name, "master": master,
                                "pins": {pin: target(net) for pin, net in pins.items()}})
    for base in changed:
        result["roots"].append({"register": layout.odb(layout_registers[base]),
                                "net": target(new.cells[new_registers[base]][1]["D"])})
    for base in added:
        master, pins = new.cells[new_registers[base]]
        result["added"].append({"register": new.odb(new_registers[base]), "master": master,
                                "pins": {pin: target(net) for pin, net in pins.items() if pin != "CLK"}})
    json.dump(result, open(args.json, "w"), indent=1)

    # Tcl lists for the ECO script
    def tcl(value):
        return "{" + value + "}"

    def pin_list(pins):
        return " ".join(f"{pin} {{{kind} {tcl(net)}}}" for pin, (kind, net) in sorted(pins.items()))

    with open(args.tcl, "w") as out:
        out.write("# Written by eco/cones.py from the resynthesized netlist and the frozen layout.\n")
        out.write("set eco_cells {\n")
        for cell in result["cells"]:
            out.write(f"  {{{cell['name']} {cell['master']} {{{pin_list(cell['pins'])}}}}}\n")
        out.write("}\nset eco_roots {\n")
        for root in result["roots"]:
            kind, net = root["net"]
            out.write(f"  {{{tcl(root['register'])} {{{kind} {tcl(net)}}}}}\n")
        out.write("}\nset eco_added {\n")
        for register in result["added"]:
            out.write(f"  {{{tcl(register['register'])} {register['master']} {{{pin_list(register['pins'])}}}}}\n")
        out.write("}\n")

    kinds = {}
    for cell in result["cells"]:
        kinds[family(cell["master"])] = kinds.get(family(cell["master"]), 0) + 1
    print(f"changed registers {len(changed)}, added registers {len(added)}, cone cells {len(cone)}, "
          f"taken from the layout {len(reused)}, added {len(added_cells)}, boundary nets {len(boundary)}")
    print("added cells by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))


if __name__ == "__main__":
    main()
