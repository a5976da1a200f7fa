#!/usr/bin/env python3
"""Hold the synchronizers of a risks report to the placement rule."""

import argparse
import re
import sys

HEADING = "Synchronizer placement:"
PAIR = re.compile(r"^pair (\S+)\s+(\d+\.\d+) um  leaves (\S+) (\S+)  between (\d+)(.*)$")
COUNT = re.compile(r"^pairs (\d+)$")
INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\(")


def read_pairs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_sync: {error}")
    try:
        start = next(number for number, line in enumerate(lines) if line.startswith(HEADING))
    except StopIteration:
        sys.exit(f"check_sync: {path} has no section '{HEADING}'")

    pairs = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        count = COUNT.match(line)
        if count:
            if int(count.group(1)) != len(pairs):
                sys.exit(f"check_sync: {path} counts {count.group(1)} pairs and lists {len(pairs)}")
            return pairs
        match = PAIR.match(line)
        if not match:
            sys.exit(f"check_sync: {path}: cannot read '{line}'")
        first, distance, leaf_first, leaf_second, count_between, rest = match.groups()
        cells = rest.split()
        if len(cells) != int(count_between) or any(":" not in cell for cell in cells):
            sys.exit(f"check_sync: {path}: cannot read the cells between in '{line}'")
        pairs.append((first, float(distance), leaf_first, leaf_second, [cell.split(":") for cell in cells]))
    sys.exit(f"check_sync: {path}: the section '{HEADING}' ends without its count of pairs")


def read_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_sync: {error}")
    names = {match.group(1) for line in text.splitlines() if (match := INSTANCE.match(line))}
    if not names:
        sys.exit(f"check_sync: {path} holds no cell instance")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--distance", type=float, required=True, help="largest distance of the centres, um")
    parser.add_argument("--pairs", type=int, required=True, help="synchronizers that the layout holds")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose cells alone may stand between")
    args = parser.parse_args()

    pairs = read_pairs(args.report)
    synthesized = read_instances(args.synth)
    failures = []
    if len(pairs) != args.pairs:
        print(f"FAIL {len(pairs)} pairs found, {args.pairs} expected")
        failures.append("count")
    for first, distance, leaf_first, leaf_second, cells in pairs:
        faults = []
        if distance > args.distance:
            faults.append(f"{distance:.2f} um apart")
        if leaf_first != leaf_second or leaf_first == "none":
            faults.append(f"on two leaves ({leaf_first}, {leaf_second})")
        # The one cell that synthesis may leave between the stages is the gate of the stage's
        # synchronous reset, or an inverter where the flop has only an inverted output.
        added = [f"{name} ({master})" for name, master in cells if name not in synthesized]
        if added:
            faults.append(f"added by the layout between the stages: {' '.join(added)}")
        if len(cells) > 1:
            faults.append(f"{len(cells)} cells between the stages")
        verdict = "FAIL " + ", ".join(faults) if faults else "ok"
        between = " ".join(f"{name} ({master})" for name, master in cells) or "none"
        print(f"{first:60s} {distance:5.2f} um  between {between:28s} {verdict}")
        if faults:
            failures.append(first)

    if failures:
        print(f"synchronizer placement FAIL: {len([name for name in failures if name != 'count'])} of "
              f"{len(pairs)} pairs break the rule (within {args.distance} um, one leaf, no added cell)"
              + (", and the count of pairs is wrong" if "count" in failures else ""))
        sys.exit(1)
    print(f"synchronizer placement: {len(pairs)} pairs within {args.distance} um, each on one leaf, "
          f"no added cell between")


if __name__ == "__main__":
    main()
