#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

INTERFACES = [
    ("Gram stream", ["gram_*"]),
    ("matched-filter stream", ["mf_*"]),
    ("symbol stream", ["sym_*"]),
    ("AHB", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hresetn", "hreadyout",
             "hresp", "hrdata*"]),
    ("scan ports in func", ["scan_in*", "scan_out*", "scan_en", "test_mode"]),
    ("clocks", ["clk", "hclk"]),
    ("core reset", ["rst_n"]),
]

# rst_n is bounded by a maximum delay that ignores the clock, which the model turns into a setup arc
# on clk, so only its capacitance is compared.
UNTIMED = {"core reset"}

# Each check: the column, the corners it is compared at, whether the worst is the largest value, and
# the sign of a difference (model - flat) that makes the model optimistic.
CHECKS = [
    ("setup", "input setup", ("ss", "ff"), max, -1),
    ("hold", "input hold", ("ss", "ff"), max, -1),
    ("late_output", "clock to output, max", ("ss",), max, -1),
    ("early_output", "clock to output, min", ("ff",), min, 1),
    ("capacitance", "pin capacitance", ("ss", "ff"), max, -1),
]
LIMIT_PS = 5.0
LIMIT_SHARE = 0.05


class TableError(Exception):
    pass


def read_run(path):
    ports = {}
    latency = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = "port\tdirection\tclock\tsetup\thold\tlate_output\tearly_output\tcapacitance".split("\t")
    if not lines or lines[0].split("\t") != header:
        raise TableError(f"{path}: unexpected header")
    section = "ports"
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if not line:
            section = "gap"
        elif section == "gap" and fields == ["clock", "early_latency", "late_latency", "mean_arrival"]:
            section = "latency"
        elif section == "ports" and len(fields) == len(header):
            ports[fields[0]] = dict(zip(header[1:], fields[1:]))
        elif section == "latency" and len(fields) == 4:
            latency[fields[0]] = fields[1:]
        else:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
    if not ports or sorted(latency) != ["clk", "hclk"]:
        raise TableError(f"{path}: no ports or no latency of both clocks")
    return ports, latency


def interface_of(name):
    for interface, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return interface
    return None


def number(text):
    return None if text == "-" else float(text)


def over_limit(column, model, flat):
    difference = abs(model - flat)
    if column == "capacitance":
        return difference > LIMIT_SHARE * abs(flat)
    return difference > LIMIT_PS


def compare(model_ports, flat_ports, corner):
    rows = []
    flagged = []
    missing = sorted(set(model_ports) - set(flat_ports))
    if missing:
        raise TableError(f"{corner}: ports of the model missing in the flat run: {missing[:5]}")
    for interface, _ in INTERFACES:
        names = [name for name in model_ports if interface_of(name) == interface]
        if not names:
            raise TableError(f"{corner}: no port of the {interface}")
        for column, label, corners, pick, optimistic in CHECKS:
            if corner not in corners or (interface in UNTIMED and column != "capacitance"):
                continue
            for direction in ("input", "output"):
                pairs = []
                for name in sorted(names):
                    if model_ports[name]["direction"] != direction:
                        continue
                    model = number(model_ports[name][column])
                    flat = number(flat_ports[name][column])
                    if (model is None) != (flat is None):
                        raise TableError(f"{corner}: {name} {column} is timed on one side only "
                                         f"(model {model_ports[name][column]}, flat {flat_ports[name][column]})")
                    if model is not None:
                        pairs.append((name, model, flat))
                if not pairs:
                    continue
                model_worst = pick(model for _, model, _ in pairs)
                flat_worst = pick(flat for _, _, flat in pairs)
                differences = [model - flat for _, model, flat in pairs]
                name = label if column != "capacitance" else f"{direction} capacitance"
                rows.append((interface, name, len(pairs), model_worst, flat_worst, model_worst - flat_worst,
                             min(differences), max(differences), column))
                for port, model, flat in pairs:
                    if over_limit(column, model, flat):
                        side = "optimistic" if (model - flat) * optimistic > 0 else "pessimistic"
                        flagged.append((corner, port, name, model, flat, model - flat, side))
    return rows, flagged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.manifest) as handle:
        manifest = dict(line.split("\t", 1) for line in handle.read().splitlines()[:2])
    if "commit" not in manifest or "tree" not in manifest:
        raise TableError(f"{arguments.manifest}: no commit or tree line")

    out = []
    out.append(f"Written by ``scripts/readback_table.py`` from ``make handoff-readback`` "
               f"(runs top_ss, flat_ss, top_ff and flat_ff in ``{arguments.folder}``) on the hand-off set "
               f"of commit {manifest['commit'][:12]}, tree {manifest['tree'].split(':')[0]}.")
    out.append("Times are in ps and capacitances in fF. The difference is the model's figure minus the flat one.")
    out.append("")
    all_flagged = []
    latencies = {}
    for corner in ("ss", "ff"):
        model_ports, model_latency = read_run(os.path.join(arguments.folder, f"top_{corner}.tsv"))
        flat_ports, flat_latency = read_run(os.path.join(arguments.folder, f"flat_{corner}.tsv"))
        rows, flagged = compare(model_ports, flat_ports, corner)
        all_flagged.extend(flagged)
        latencies[corner] = (model_latency, flat_latency)

        header = ("Interface", "Check", "Pins", "Model", "Flat", "Difference", "Pin differences")
        body = []
        for interface, check, pins, model, flat, difference, low, high, column in rows:
            digits = 3 if column == "capacitance" else 1
            body.append((interface, check, str(pins), f"{model:.{digits}f}", f"{flat:.{digits}f}",
                         f"{difference:+.{digits}f}", f"{low:+.{digits}f} to {high:+.{digits}f}"))
        out.append(f".. table:: Read-back at {corner.upper()}, worst per interface")
        out.append("")
        out.extend("   " + line for line in grid(header, body))
        out.append("")

    header = ("Clock", "Corner", "Model early", "Model late", "Flat early", "Flat late", "Flat mean")
    body = []
    for corner in ("ss", "ff"):
        model_latency, flat_latency = latencies[corner]
        for clock in ("clk", "hclk"):
            body.append((clock, corner.upper(), *model_latency[clock][:2], *flat_latency[clock]))
    out.append(".. table:: Clock latency from the clock port to the registers")
    out.append("")
    out.extend("   " + line for line in grid(header, body))
    out.append("")

    if all_flagged:
        out.append(f"Pins whose model differs from the flat timing by more than {LIMIT_PS:g} ps "
                   f"(capacitance: {100 * LIMIT_SHARE:g}%):")
        out.append("")
        for corner, port, check, model, flat, difference, side in all_flagged:
            out.append(f"* {corner.upper()} ``{port}`` {check}: model {model:.3f}, flat {flat:.3f}, "
                       f"{difference:+.3f} ({side})")
    else:
        out.append(f"No pin differs from the flat timing by more than {LIMIT_PS:g} ps "
                   f"(capacitance: {100 * LIMIT_SHARE:g}%).")
    out.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(out))
    return 0


def grid(header, body):
    widths = [max(len(row[index]) for row in [header, *body]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body)
    lines.append(rule)
    return lines


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, OSError, ValueError, KeyError) as error:
        print(f"read-back table: {error}")
        sys.exit(1)
