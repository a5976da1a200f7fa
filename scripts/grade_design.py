#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json and the grade's period file.

The core period of each grade is set once, in constraints/grade_GRADE.sdc (in ps). design.json is the
specification's grade; this script checks that its clk period is that grade's, and writes (or with
--check, compares) the description of another grade, which differs only in the clk period that the
sign-off command's bench and workload runs take, and in the period file that heads the flow's
constraints.

    grade_design.py GRADE [--check]     e.g. grade_design.py 1g25 writes design_1g25.json
"""

import argparse
import json
import re
import sys

BASE_GRADE = "1g0625"


def core_period_ns(grade):
    path = f"constraints/grade_{grade}.sdc"
    found = re.findall(r"^set ::core_period ([0-9.]+)\s*$", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"{path}: expected one 'set ::core_period' line, found {len(found)}")
    return float(found[0]) / 1000.0


def clock(design, port):
    entries = [entry for entry in design["clocks"] if entry["port"] == port]
    if len(entries) != 1:
        sys.exit(f"design description: expected one clock {port}, found {len(entries)}")
    return entries[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grade")
    parser.add_argument("--check", action="store_true", help="compare with the committed file, write nothing")
    args = parser.parse_args()

    base = json.load(open("design.json"))
    base_clk = clock(base, "clk")
    base_period = core_period_ns(BASE_GRADE)
    if abs(base_clk["period_ns"] - base_period) > 1e-9 or abs(base_clk["target_ns"] - base_period) > 1e-9:
        sys.exit(f"design.json: clk period {base_clk['period_ns']} ns, target {base_clk['target_ns']} ns; "
                 f"the grade file gives {base_period} ns")

    grade = json.loads(json.dumps(base))
    grade_clk = clock(grade, "clk")
    period = core_period_ns(args.grade)
    grade_clk["period_ns"] = period
    grade_clk["target_ns"] = period
    base_file = f"constraints/grade_{BASE_GRADE}.sdc"
    if grade["flow"]["sdc"][:1] != [base_file]:
        sys.exit(f"design.json: the flow's constraints do not start with {base_file}")
    grade["flow"]["sdc"][0] = f"constraints/grade_{args.grade}.sdc"
    text = json.dumps(grade, indent=2) + "\n"

    target = f"design_{args.grade}.json"
    if args.check:
        try:
            committed = open(target).read()
        except FileNotFoundError:
            sys.exit(f"{target} is missing")
        if committed != text:
            sys.exit(f"{target} is not what scripts/grade_design.py writes from design.json and the grade file")
        print(f"{target}: as generated, clk at {period * 1000:.0f} ps")
    else:
        open(target, "w").write(text)
        print(f"wrote {target}: clk at {period * 1000:.0f} ps")


if __name__ == "__main__":
    main()
