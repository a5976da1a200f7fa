#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

YEAR = 365.25 * 24 * 3600
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(clk|hclk)\s+(\d+\.\d+) um\s+slack\s+(-?\d+\.\d+) ps$")
SECTION = re.compile(r"^[A-Z0-9' .]{6,},")


def fail(message):
    print(f"mtbf: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, section):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if section:
        starts = [index for index, line in enumerate(lines) if line.startswith(section)]
        if not starts:
            fail(f"no section '{section}' in {path}")
        lines = lines[starts[0] + 1:]
        ends = [index for index, line in enumerate(lines) if SECTION.match(line)]
        lines = lines[:ends[0]] if ends else lines
    headers = [index for index, line in enumerate(lines) if line.startswith("Synchronizers at SS")]
    if not headers:
        fail(f"no synchronizer table in {path}" + (f", section '{section}'" if section else ""))
    if len(headers) > 1:
        fail(f"{len(headers)} synchronizer tables in {path}; name a section")
    pairs = []
    for line in lines[headers[0] + 1:]:
        if not line.strip():
            break
        match = ROW.match(line.strip())
        if not match:
            fail(f"cannot parse synchronizer line in {path}: {line.strip()}")
        first, second, clock, distance, slack = match.groups()
        pairs.append({"first": first, "second": second, "clock": clock,
                      "distance": float(distance), "slack": float(slack)})
    return pairs


def read_figures(path):
    try:
        figures = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the characterization {path}: {error}")
    for key in ("tau_ps", "window_ps"):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not value > 0:
            fail(f"no positive {key} in {path}")
    return figures["tau_ps"], figures["window_ps"]


def years(log_seconds):
    exponent = (log_seconds - math.log(YEAR)) / math.log(10)
    whole = math.floor(exponent)
    return f"{10 ** (exponent - whole):.2f}e{whole:+d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--section")
    parser.add_argument("--period", type=float, required=True, help="clk period of the report's slacks, ps")
    parser.add_argument("--grade", action="append", required=True, help="NAME=PERIOD of clk in ps")
    parser.add_argument("--hclk", type=float, default=2500.0)
    parser.add_argument("--pairs", type=int, default=15)
    # rst_n is asynchronous and has no source clock, so its rate is an assumption: one edge per us.
    parser.add_argument("--reset-rate", type=float, default=1e6, help="edges per second at rst_n")
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--goal", type=float, default=1000.0, help="years, all instances together")
    arguments = parser.parse_args()

    pairs = read_table(arguments.report, arguments.section)
    if len(pairs) != arguments.pairs:
        fail(f"{len(pairs)} synchronizers in the table, {arguments.pairs} expected")
    tau, window = read_figures(arguments.figures)
    print(f"tau {tau:.3f} ps, T_w {window:.4g} ps, rst_n {arguments.reset_rate:.3g} edges/s, "
          f"{arguments.instances} instances, goal {arguments.goal:,.0f} years")

    failed = []
    for grade in arguments.grade:
        name, _, period = grade.partition("=")
        try:
            period = float(period)
        except ValueError:
            fail(f"bad grade '{grade}', NAME=PERIOD expected")
        clock_period = {"clk": period, "hclk": arguments.hclk}
        print(f"\ngrade {name}, clk {period:g} ps, hclk {arguments.hclk:g} ps")
        print(f"{'synchronizer':44} {'clock':5} {'t_s ps':>8} {'f_data MHz':>10} {'MTBF years':>12}")
        inverse_sum = []
        for pair in pairs:
            # A same-clock path gains the difference of the periods; hclk is the same in every grade.
            settling = pair["slack"] + (period - arguments.period if pair["clock"] == "clk" else 0.0)
            capture = 1e12 / clock_period[pair["clock"]]
            if pair["first"].startswith("u_reset_sync."):
                source = arguments.reset_rate
            else:
                source = 1e12 / clock_period["hclk" if pair["clock"] == "clk" else "clk"]
            log_mtbf = settling / tau - math.log(window * 1e-12 * capture * source)
            inverse_sum.append(-log_mtbf)
            label = re.sub(r"\$.*$", "", pair["first"]).replace(".first_stage", "")
            print(f"{label:44} {pair['clock']:5} {settling:8.1f} {source / 1e6:10.3f} {years(log_mtbf):>12}")
        largest = max(inverse_sum)
        log_inverse = largest + math.log(sum(math.exp(value - largest) for value in inverse_sum))
        one = -log_inverse
        every = one - math.log(arguments.instances)
        verdict = "PASS" if every >= math.log(arguments.goal * YEAR) else "FAIL"
        print(f"combined, one instance     {years(one)} years")
        print(f"combined, {arguments.instances} instances      {years(every)} years  "
              f"(goal {arguments.goal:,.0f})  {verdict} grade {name}")
        if verdict == "FAIL":
            failed.append(name)
    if failed:
        fail(f"MTBF under the goal at grade {', '.join(failed)}")


if __name__ == "__main__":
    main()
