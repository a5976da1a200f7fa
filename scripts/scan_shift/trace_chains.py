#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"logic", "wire", "reg", "signed", "unsigned"}


class TraceError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name.replace("\\", "")


# CELL MODELS
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}

    @property
    def inputs(self):
        return [pin for pin, kind in self.direction.items() if kind == "input"]

    @property
    def outputs(self):
        return [pin for pin, kind in self.direction.items() if kind == "output"]

    def evaluate(self, output, values):
        expression = self.functions.get(output)
        if expression is None or "?" in expression:
            return None
        expression = expression.replace("!", "~")
        try:
            return eval(expression, {"__builtins__": {}}, dict(values)) & 1
        except Exception:
            return None

    # Polarity of a one-input gate: 0 for a buffer, 1 for an inverter, None for anything else.
    def polarity(self):
        if not hasattr(self, "_polarity"):
            self._polarity = self._find_polarity()
        return self._polarity

    def _find_polarity(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin, output = self.inputs[0], self.outputs[0]
        low = self.evaluate(output, {pin: 0})
        high = self.evaluate(output, {pin: 1})
        if low is None or high is None or low == high:
            return None
        return low

    def is_scan_flop(self):
        return {"SI", "SE"} <= set(self.inputs) and self.scan_output() is not None

    def scan_output(self):
        for pin in ("Q", "QN"):
            if self.direction.get(pin) == "output":
                return pin
        return None


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S):
            cell = Cell(match.group(1))
            body = match.group(2)
            direction = None
            depth = 0
            for token in TOKEN.findall(body):
                if token in ("input", "output", "inout"):
                    direction = token
                elif token == "[":
                    depth += 1
                elif token == "]":
                    depth -= 1
                elif token == ";":
                    direction = None
                elif direction and depth == 0 and token not in KEYWORDS and re.match(r"[A-Za-z_]", token):
                    cell.direction[token] = direction
            for output, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
                cell.functions[output] = expression.strip()
            cells[cell.name] = cell
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.aliases = {}


def read_netlist(path, cells):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise TraceError(f"{path}: expected one flat module, found {len(modules)}")

    netlist = Netlist()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            read_ports(netlist, tokens)
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            target, source = statement.split("=", 1)
            netlist.aliases[net_name(TOKEN.findall(target)[1:])] = net_name(TOKEN.findall(source))
        else:
            read_instance(netlist, tokens, cells)
    return netlist


def read_ports(netlist, tokens):
    low = high = None
    names = []
    position = 1
    if tokens[position] == "[":
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
    for token in tokens[position:]:
        if token != ",":
            names.append(plain(token))
    for name in names:
        if low is None:
            netlist.ports[name] = tokens[0]
        else:
            for bit in range(min(low, high), max(low, high) + 1):
                netlist.ports[f"{name}[{bit}]"] = tokens[0]


def net_name(tokens):
    if not tokens:
        return ""
    if tokens[0] == "{":
        return "{" + "".join(tokens[1:])
    name = plain(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        name += "[" + tokens[2] + "]"
    return name


def read_instance(netlist, tokens, cells):
    master, name = tokens[0], plain(tokens[1])
    pins = {}
    position = 3
    while position < len(tokens):
        if tokens[position] == ".":
            pin = tokens[position + 1]
            end = position + 3
            depth = 1
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = net_name(tokens[position + 3:end - 1])
            position = end
        else:
            position += 1
    netlist.instances[name] = (master, pins)
    cell = cells.get(master)
    if cell is None:
        return
    for pin, net in pins.items():
        if net and cell.direction.get(pin) == "output":
            netlist.driver[net] = (name, pin)


# TRACING
# Walks back from a net through buffers and inverters to the first other driver, and counts the
# inversions on the way.
def back_through_buffers(netlist, cells, net):
    inversions = 0
    for _ in range(256):
        net = netlist.aliases.get(net, net)
        if netlist.ports.get(net) == "input":
            return ("port", net), inversions
        if net not in netlist.driver:
            return ("none", net), inversions
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        polarity = cells[master].polarity()
        if polarity is None:
            return ("cell", instance, pin), inversions
        inversions += polarity
        net = pins.get(cells[master].inputs[0], "")
    raise TraceError(f"buffer loop at {net}")


def trace_chain(netlist, cells, net, scan_in):
    stages = []
    inversions = 0
    seen = set()
    while True:
        source, passed = back_through_buffers(netlist, cells, net)
        inversions += passed
        if source[0] == "port":
            if source[1] != scan_in:
                raise TraceError(f"reaches port {source[1]}, {len(stages)} stages from the end")
            return list(reversed(stages)), inversions
        if source[0] == "none":
            raise TraceError(f"net '{source[1]}' has no driver, {len(stages)} stages from the end")
        instance, pin = source[1], source[2]
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if not cell.is_scan_flop() or pin != cell.scan_output():
            raise TraceError(f"reaches {master} {instance}.{pin}, {len(stages)} stages from the end")
        if instance in seen:
            raise TraceError(f"loops back to {instance}")
        seen.add(instance)
        stages.append(instance)
        inversions += pin == "QN"
        net = pins.get("SI", "")


def trace_scan_out(netlist, cells, chain):
    port = f"scan_out[{chain}]"
    scan_in = f"scan_in[{chain}]"
    source, inversions = back_through_buffers(netlist, cells, port)
    if source[0] != "cell":
        raise TraceError(f"{port} is not driven by a gate")
    instance, output = source[1], source[2]
    master, pins = netlist.instances[instance]
    cell = cells[master]

    found = []
    failures = []
    for pin in cell.inputs:
        try:
            stages, passed = trace_chain(netlist, cells, pins.get(pin, ""), scan_in)
            found.append((pin, stages, passed))
        except TraceError as error:
            failures.append(f"{instance}.{pin}: {error}")
    if len(found) != 1:
        raise TraceError(f"chain {chain}: {len(found)} inputs of {instance} reach {scan_in}\n  " + "\n  ".join(failures))
    pin, stages, passed = found[0]
    if not stages:
        raise TraceError(f"chain {chain} holds no scan flop")

    # The scan_out gate must pass the chain when its other inputs, the scan enable, are high.
    values = {other: 1 for other in cell.inputs}
    values[pin] = 0
    low = cell.evaluate(output, values)
    values[pin] = 1
    high = cell.evaluate(output, values)
    if low is None or high is None or low == high:
        raise TraceError(f"chain {chain}: {master} {instance} does not pass {pin} with its other inputs high")
    return stages, (inversions + passed + low) % 2


# CLOCKS
# The clock port behind a flop, through buffers, inverters and clock gates, with the number of
# inversions passed.
def clock_port(netlist, cells, net):
    inversions = 0
    for _ in range(64):
        source, passed = back_through_buffers(netlist, cells, net)
        inversions += passed
        if source[0] != "cell":
            return (source[1] if source[0] == "port" else None), inversions
        master, pins = netlist.instances[source[1]]
        if not master.startswith("ICG"):
            return None, inversions
        net = pins.get("CLK", "")
    return None, inversions


def read_stitch_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == 5:
            chains[int(fields[0])] = (fields[1], int(fields[2]), plain(fields[3]), plain(fields[4]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--stubs", required=True)
    arguments = parser.parse_args()

    cells = read_models(arguments.models)
    netlist = read_netlist(arguments.netlist, cells)
    stitched = read_stitch_report(arguments.stitch_report)

    # Fill, decap and other cells without signal pins get empty modules.
    connected = {master for master, pins in netlist.instances.values() if any(pins.values())}
    unmodelled = {master for master, _ in netlist.instances.values() if master not in cells}
    missing = sorted(unmodelled & connected)
    if missing:
        raise TraceError("no model for " + ", ".join(missing))
    with open(arguments.stubs, "w") as stubs:
        for master in sorted(unmodelled):
            stubs.write(f"module {master};\nendmodule\n")
            cells[master] = Cell(master)

    # CHAINS
    problems = []
    chains = {}
    for chain in range(arguments.chains):
        try:
            chains[chain] = trace_scan_out(netlist, cells, chain)
        except TraceError as error:
            problems.append(str(error) if str(error).startswith("chain") else f"chain {chain}: {error}")

    # COVERAGE AND CLOCKS
    # Spare flops are left out of the chains on purpose.
    scan_flops = {
        name
        for name, (master, _) in netlist.instances.items()
        if cells[master].is_scan_flop() and not name.startswith("spare_")
    }
    owner = defaultdict(list)
    for chain, (stages, _) in chains.items():
        for stage in stages:
            owner[stage].append(chain)
    unchained = sorted(scan_flops - set(owner))
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    for stage, owners in owner.items():
        if len(owners) > 1:
            problems.append(f"{stage} is on chains {owners}")

    # The testbench reads scan_out on the falling edge, so every flop must shift on the rising one.
    clocks = {}
    for chain, (stages, _) in chains.items():
        found = set()
        for stage in stages:
            port, inversions = clock_port(netlist, cells, netlist.instances[stage][1].get("CLK", ""))
            found.add(port)
            if inversions % 2:
                problems.append(f"chain {chain}: {stage} is clocked on the falling edge of {port}")
        clocks[chain] = found.pop() if len(found) == 1 else None
        if clocks[chain] is None:
            problems.append(f"chain {chain}: flops clocked from {sorted(map(str, found))}")

    # AGAINST THE STITCH
    for chain, (stages, _) in chains.items():
        if chain not in stitched:
            problems.append(f"chain {chain} is missing from the stitch report")
            continue
        clock, count, first, last = stitched[chain]
        traced = (clocks[chain], len(stages), stages[0], stages[-1])
        if traced != (clock, count, first, last):
            problems.append(f"chain {chain}: traced {traced}, stitched {(clock, count, first, last)}")

    with open(arguments.table, "w") as table:
        table.write("chain\tclock\tlength\tinverts\tfirst\tlast\n")
        for chain, (stages, inverts) in sorted(chains.items()):
            table.write(f"{chain}\t{clocks.get(chain)}\t{len(stages)}\t{inverts}\t{stages[0]}\t{stages[-1]}\n")

    if problems:
        for problem in problems:
            print("SCAN TRACE:", problem, file=sys.stderr)
        return 1

    lengths = [len(chains[chain][0]) for chain in range(arguments.chains)]
    inverts = [chains[chain][1] for chain in range(arguments.chains)]
    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {arguments.chains};\n")
        include.write(f"localparam int CHAIN_LONGEST = {max(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n")
        include.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{" + ", ".join(map(str, inverts)) + "};\n")
    print(f"{len(scan_flops)} scan flops on {arguments.chains} chains: lengths {lengths}, inverting {inverts}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print("SCAN TRACE:", error, file=sys.stderr)
        sys.exit(1)
