#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
import trace_chains as trace  # noqa: E402

# Copies of the netlist in the testbench. The device is loaded and unloaded through the chains, the
# others are set directly. The blind copy gets no macro contents and the swapped copy takes the
# capture pulses in the opposite order, so that the flops a tester must mask can be named.
DEPOSITED = ("reference", "blind", "swapped")
READ = ("device",) + DEPOSITED


class SetupError(Exception):
    pass


# STATE OF THE MODELS
def read_state(paths):
    states = {}
    for path in paths:
        text = trace.strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S):
            body = match.group(2)
            states[match.group(1)] = {
                "sequential": bool(re.search(r"\balways(_ff|_latch)?\b", body)),
                "registers": re.findall(r"\breg\s+(\w+)\s*;", body),
                "arrays": re.findall(r"\blogic\s*\[(\d+)\s*:\s*0\]\s*(\w+)\s*\[\s*0\s*:\s*(\d+)\s*\]\s*;", body),
                "outputs": re.findall(r"\boutput\s+logic\s*\[(\d+)\s*:\s*0\]\s*(\w+)", body),
            }
    return states


# Register behind a flop's output, and whether the output inverts it.
def flop_state(cell, state, output):
    expression = cell.functions.get(output, "")
    names = [name for name in state["registers"] if re.search(rf"\b{name}\b", expression)]
    if len(names) != 1:
        raise SetupError(f"{cell.name}: output {output} is not a function of one register")
    low = cell.evaluate(output, {names[0]: 0})
    high = cell.evaluate(output, {names[0]: 1})
    if low is None or high is None or low == high:
        raise SetupError(f"{cell.name}: output {output} does not follow {names[0]}")
    return names[0], low


def escaped(name):
    return "\\" + name + " "


# PARITY ALONG EACH CHAIN
# Inversions from scan_in to the output of every stage, counting the flop's own inverting output.
def load_parities(netlist, cells, stages, scan_in):
    parities = []
    parity = 0
    expected = ("port", scan_in)
    for stage in stages:
        master, pins = netlist.instances[stage]
        source, inversions = trace.back_through_buffers(netlist, cells, pins.get("SI", ""))
        if source[:2] != expected:
            raise SetupError(f"{stage}: scan input comes from {source}, not {expected[1]}")
        output = cells[master].scan_output()
        parity = (parity + inversions + (output == "QN")) % 2
        parities.append(parity)
        expected = ("cell", stage)
    return parities


# MACROS AND THEIR GATES
def macro_gate(netlist, cells, pins):
    source, _ = trace.back_through_buffers(netlist, cells, pins.get("clk", ""))
    if source[0] != "cell":
        raise SetupError(f"macro clock net {pins.get('clk')} has no gate")
    master, _ = netlist.instances[source[1]]
    if not {"ENA", "SE"} <= set(cells[master].inputs):
        raise SetupError(f"macro clock comes from {master} {source[1]}, not a clock gate")
    return source[1]


# SOURCES OF EACH CAPTURE
# The registers, macros and inputs that reach a net through logic alone: a flop stands for its clock,
# a macro for its read data.
def cone_sources(netlist, cells, nets, flop_clock, macro_names):
    memo = {}
    expanding = set()
    for start in nets:
        stack = [start]
        while stack:
            net = netlist.aliases.get(stack[-1], stack[-1])
            if net in memo:
                memo[stack.pop()] = memo[net]
                continue
            if netlist.ports.get(net) == "input":
                memo[net] = frozenset({"input"})
                continue
            if net not in netlist.driver:
                memo[net] = frozenset()
                continue
            instance, _ = netlist.driver[net]
            if instance in flop_clock:
                memo[net] = frozenset({flop_clock[instance]})
                continue
            if instance in macro_names:
                memo[net] = frozenset({"macro"})
                continue
            master, pins = netlist.instances[instance]
            inputs = [pins.get(pin, "") for pin in cells[master].inputs]
            pending = [name for name in inputs if netlist.aliases.get(name, name) not in memo]
            if pending:
                if net in expanding:
                    raise SetupError(f"combinational loop through {instance}")
                expanding.add(net)
                stack.extend(pending)
                continue
            expanding.discard(net)
            memo[net] = frozenset().union(*(memo[netlist.aliases.get(name, name)] for name in inputs))
    return memo


# DEVICE COPIES
# The device is the netlist under another module name, so that a fault can be tied into its pins
# alone. A pin is tied in the instance statement, because forcing a port in the simulation would
# force the whole net and reach every other pin on it.
def write_devices(netlist_path, directory, top, sites):
    text = Path(netlist_path).read_text()
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\b")
    if len(header.findall(text)) != 1:
        raise SetupError(f"{netlist_path}: no single module {top}")
    text = header.sub(f"module {top}_device", text, count=1)
    Path(directory, "device.v").write_text(text)
    statements = text.split(";")
    for fault, (pin, value, instances) in sites.items():
        remaining = set(instances)
        edited = list(statements)
        for index, statement in enumerate(edited):
            match = re.match(r"\s*(\S+)\s+(\\\S+|\w+)\s*\(", statement)
            if not match or trace.plain(match.group(2)) not in remaining:
                continue
            edited[index], count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", statement)
            if count != 1:
                raise SetupError(f"{fault}: {match.group(2)} has {count} {pin} pins")
            remaining.discard(trace.plain(match.group(2)))
        if remaining:
            raise SetupError(f"{fault}: {len(remaining)} instances not found, first {sorted(remaining)[0]}")
        Path(directory, f"device_{fault}.v").write_text(";".join(edited))


def write_include(path, flops, macros, fault_flop, stuck_chain, gate_macro, chains):
    lines = []
    out = lines.append
    names = [flop["name"] for flop in flops]
    out(f"localparam int FLOP_COUNT = {len(flops)};")
    out("localparam int FLOP_CHAIN [FLOP_COUNT] = '{" + ", ".join(str(f["chain"]) for f in flops) + "};")
    out("localparam int FLOP_POSITION [FLOP_COUNT] = '{" + ", ".join(str(f["position"]) for f in flops) + "};")
    out("localparam bit FLOP_LOAD_PARITY [FLOP_COUNT] = '{" + ", ".join(str(f["load"]) for f in flops) + "};")
    out("localparam bit FLOP_UNLOAD_PARITY [FLOP_COUNT] = '{" + ", ".join(str(f["unload"]) for f in flops) + "};")
    out("localparam bit FLOP_CROSSING [FLOP_COUNT] = '{" + ", ".join(str(f["crossing"]) for f in flops) + "};")
    out("localparam bit FLOP_MACRO [FLOP_COUNT] = '{" + ", ".join(str(f["macro"]) for f in flops) + "};")
    out("localparam string FLOP_NAME [FLOP_COUNT] = '{" + ", ".join(f'"{name}"' for name in names) + "};")
    out("")

    # FLOP ACCESS
    for copy in READ:
        out(f"task automatic read_{copy}(output logic state [FLOP_COUNT]);")
        for index, flop in enumerate(flops):
            out(f"  state[{index}] = {copy}.{escaped(flop['name'])}.{flop['output']};")
        out("endtask")
        out("")
    for copy in DEPOSITED:
        out(f"task automatic deposit_{copy}(input logic state [FLOP_COUNT]);")
        for index, flop in enumerate(flops):
            value = f"~state[{index}]" if flop["invert"] else f"state[{index}]"
            out(f"  {copy}.{escaped(flop['name'])}.{flop['register']} = {value};")
        out("endtask")
        out("")

    # MACRO ACCESS
    out(f"localparam int MACRO_COUNT = {len(macros)};")
    out("localparam string MACRO_NAME [MACRO_COUNT] = '{" + ", ".join(f'"{m["name"]}"' for m in macros) + "};")
    out("")
    out("task automatic fill_device_macros();")
    for macro in macros:
        target = f"device.{escaped(macro['name'])}"
        words = (macro["width"] + 31) // 32
        random_word = "{" + ", ".join(["$urandom"] * words) + "}"
        out(f"  for (int word = 0; word <= {macro['last']}; word++)")
        out(f"    {target}.{macro['array']}[word] = {macro['width']}'({random_word});")
        out(f"  {target}.{macro['data']} = {macro['width']}'({random_word});")
    out("endtask")
    out("")
    out("task automatic copy_device_macros();")
    for macro in macros:
        source = f"device.{escaped(macro['name'])}"
        for copy in ("reference", "swapped"):
            target = f"{copy}.{escaped(macro['name'])}"
            out(f"  {target}.{macro['array']} = {source}.{macro['array']};")
            out(f"  {target}.{macro['data']} = {source}.{macro['data']};")
        target = f"blind.{escaped(macro['name'])}"
        out(f"  {target}.{macro['array']} = '{{default: 'x}};")
        out(f"  {target}.{macro['data']} = 'x;")
    out("endtask")
    out("")
    out("task automatic compare_macros(inout int compared, inout int wrong);")
    for index, macro in enumerate(macros):
        device = f"device.{escaped(macro['name'])}"
        reference = f"reference.{escaped(macro['name'])}"
        out(f"  for (int word = 0; word <= {macro['last']}; word++)")
        out(f"    check_macro_word({index}, word, {macro['width']}, {device}.{macro['array']}[word], "
            f"{reference}.{macro['array']}[word], compared, wrong);")
        out(f"  check_macro_word({index}, -1, {macro['width']}, {device}.{macro['data']}, {reference}.{macro['data']}, "
            "compared, wrong);")
    out("endtask")
    out("")

    out(f"localparam string FAULT_FLOP = \"{fault_flop}\";")
    out(f"localparam int FAULT_CHAIN = {stuck_chain};")
    out(f"localparam string FAULT_GATE = \"{gate_macro['gate']}\";")
    out(f"localparam int CHAIN_COUNT = {len(chains)};")
    out(f"localparam int CHAIN_LONGEST = {max(chains)};")
    out("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, chains)) + "};")
    Path(path).write_text("// Generated by scripts/capture/capture_setup.py from the netlist and its chains.\n"
                          + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--gate-models", nargs="+", required=True)
    parser.add_argument("--stitch-report", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--fault-flop", required=True, help="register whose D input is tied, without suffix")
    parser.add_argument("--fault-chain", type=int, required=True)
    parser.add_argument("--fault-macro", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--top", default="izumo_mdet")
    parser.add_argument("--device-dir", required=True)
    arguments = parser.parse_args()

    model_paths = arguments.models + arguments.macro_models + arguments.gate_models
    cells = trace.read_models(model_paths)
    states = read_state(model_paths)
    netlist = trace.read_netlist(arguments.netlist, cells)
    stitched = trace.read_stitch_report(arguments.stitch_report)

    connected = {master for master, pins in netlist.instances.values() if any(pins.values())}
    unmodelled = {master for master, _ in netlist.instances.values() if master not in cells}
    if unmodelled & connected:
        raise SetupError("no model for " + ", ".join(sorted(unmodelled & connected)))
    with open(arguments.stubs, "w") as stubs:
        for master in sorted(unmodelled):
            stubs.write(f"module {master};\nendmodule\n")

    # EVERY STATE ELEMENT ACCOUNTED FOR
    macro_masters = set(read_state(arguments.macro_models))
    gate_masters = set(read_state(arguments.gate_models))
    spares = []
    scan = []
    macros = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        state = states.get(master)
        if state is None or not state["sequential"]:
            continue
        if master in gate_masters:
            continue
        if master in macro_masters:
            arrays = state["arrays"]
            outputs = state["outputs"]
            if len(arrays) != 1 or len(outputs) != 1:
                raise SetupError(f"{master}: expected one memory array and one read data output")
            width, array, last = int(arrays[0][0]) + 1, arrays[0][1], int(arrays[0][2])
            if width > 64:
                raise SetupError(f"{master}: words of {width} bits, the testbench compares at most 64")
            macros.append({"name": name, "master": master, "array": array, "last": last, "width": width,
                           "data": outputs[0][1], "gate": macro_gate(netlist, cells, pins)})
        elif cells[master].is_scan_flop():
            (spares if name.startswith(arguments.spare_prefix) else scan).append(name)
        else:
            raise SetupError(f"{master} {name} holds state that the test does not set")

    # CHAINS
    flops = []
    lengths = []
    for chain in range(arguments.chains):
        try:
            stages, total = trace.trace_scan_out(netlist, cells, chain)
        except trace.TraceError as error:
            raise SetupError(str(error)) from error
        if chain not in stitched:
            raise SetupError(f"chain {chain} is missing from the stitch report")
        _, count, first, last = stitched[chain]
        if (count, first, last) != (len(stages), stages[0], stages[-1]):
            raise SetupError(f"chain {chain}: traced {len(stages)} flops {stages[0]} to {stages[-1]}, "
                             f"stitched {count} flops {first} to {last}")
        parities = load_parities(netlist, cells, stages, f"scan_in[{chain}]")
        lengths.append(len(stages))
        for position, (stage, parity) in enumerate(zip(stages, parities)):
            master = netlist.instances[stage][0]
            output = cells[master].scan_output()
            register, invert = flop_state(cells[master], states[master], output)
            flops.append({"name": stage, "chain": chain, "position": position, "output": output,
                          "register": register, "invert": invert, "load": parity,
                          "unload": (total - parity) % 2})

    chained = {flop["name"] for flop in flops}
    if len(chained) != len(flops):
        raise SetupError("a flop is on two chains")
    unchained = sorted(set(scan) - chained)
    if unchained:
        raise SetupError(f"{len(unchained)} scan flops are on no chain and not spares, first {unchained[0]}")

    # CROSSINGS AND MACRO READS
    flop_clock = {}
    for flop in flops:
        port, _ = trace.clock_port(netlist, cells, netlist.instances[flop["name"]][1].get("CLK", ""))
        if port not in ("clk", "hclk"):
            raise SetupError(f"{flop['name']} is clocked from {port}")
        flop_clock[flop["name"]] = port
    # The reader keeps a bus on a macro pin as one concatenation, so its bits get their driver here.
    for macro in macros:
        for net in netlist.instances[macro["name"]][1].get(macro["data"], "").strip("{}").split(","):
            if net:
                netlist.driver[trace.plain(net)] = (macro["name"], macro["data"])
    data_nets = [netlist.instances[flop["name"]][1].get("D", "") for flop in flops]
    sources = cone_sources(netlist, cells, data_nets, flop_clock, {macro["name"] for macro in macros})
    for flop, net in zip(flops, data_nets):
        reach = sources[net]
        flop["clock"] = flop_clock[flop["name"]]
        flop["crossing"] = int(bool(reach & {"clk", "hclk"} - {flop["clock"]}))
        flop["macro"] = int("macro" in reach)

    # FAULT SITES
    matches = [name for name in chained if re.sub(r"\$.*$", "", name) == arguments.fault_flop]
    if len(matches) != 1:
        raise SetupError(f"fault flop {arguments.fault_flop} matches {len(matches)} chained flops")
    if not 0 <= arguments.fault_chain < arguments.chains:
        raise SetupError(f"no chain {arguments.fault_chain}")
    gate_macros = [macro for macro in macros if macro["name"].startswith(arguments.fault_macro + ".")]
    if len(gate_macros) != 1:
        raise SetupError(f"fault macro {arguments.fault_macro} matches {len(gate_macros)} macros")

    sites = {
        "d-tied": ("D", "1'b0", matches),
        "scan-enable-stuck": ("SE", "1'b1", [flop["name"] for flop in flops if flop["chain"] == arguments.fault_chain]),
        "sram-gate": ("ENA", "1'b0", [gate_macros[0]["gate"]]),
    }
    write_devices(arguments.netlist, arguments.device_dir, arguments.top, sites)
    write_include(arguments.include, flops, macros, matches[0], arguments.fault_chain, gate_macros[0],
                  lengths)
    with open(arguments.table, "w") as table:
        table.write("index\tchain\tposition\tload_parity\tunload_parity\tclock\tcrossing\tmacro\tflop\n")
        for index, flop in enumerate(flops):
            table.write(f"{index}\t{flop['chain']}\t{flop['position']}\t{flop['load']}\t{flop['unload']}\t"
                        f"{flop['clock']}\t{flop['crossing']}\t{flop['macro']}\t{flop['name']}\n")
    print(f"{len(flops)} chained flops on {arguments.chains} chains {lengths}, {len(spares)} spare flops left out, "
          f"{len(macros)} macros; {sum(f['crossing'] for f in flops)} flops capture from the other clock, "
          f"{sum(f['macro'] for f in flops)} from macro read data")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SetupError, trace.TraceError) as error:
        print("CAPTURE SETUP:", error, file=sys.stderr)
        sys.exit(1)
