#!/usr/bin/env python3
"""Power of the block by part, from a sign-off run's table of instance power.

power_parts.py INSTANCES.tsv REPORT.json

INSTANCES.tsv is the power folder's table of each instance (instance, cell, internal, switching and
leakage power in W). REPORT.json gives the run's total (figure power_mw); what the instances do not
account for is the limits' allowance for the macros, which sign-off adds on top. Parts:
  SRAM macros        fakeram cells, by their Liberty
  flops              scan flops (SDFH*) and other flip-flops
  clock tree         the tree's buffers, the SRAM clock buffers and the clock gates (ICG*)
  hold buffers       cells named hold* (the repair's hold buffers)
  spare cells        cells named spare_* (tied, so leakage alone)
  other logic        every other cell, repair buffers included
"""
import json
import re
import sys

PARTS = ["SRAM macros", "macro allowance", "flops", "clock tree", "hold buffers", "spare cells", "other logic"]


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if instance.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("SDFH", "DFF", "SDF")):
        return "flops"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|clkinv|sram_clock_buffer|cts)", instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    totals = {part: 0.0 for part in PARTS}
    leakage = 0.0
    count = 0
    with open(sys.argv[1]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"{sys.argv[1]}: header {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{sys.argv[1]}:{number}: cannot parse {line!r}")
            totals[part_of(fields[0], fields[1])] += float(fields[5]) * 1e3
            leakage += float(fields[4]) * 1e3
            count += 1
    if not count:
        sys.exit(f"{sys.argv[1]}: no instance")
    with open(sys.argv[2]) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"{sys.argv[2]}: no power_mw figure")
    total = float(figures["power_mw"])
    totals["macro allowance"] = total - sum(totals.values())
    for part in PARTS:
        print(f"{part:18} {totals[part]:7.2f} mW")
    print(f"{'total':18} {total:7.2f} mW   (leakage {leakage:.2f} mW, {count} instances)")


if __name__ == "__main__":
    main()
