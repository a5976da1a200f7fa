#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint, by class.

hold_compare.py FLOW.tsv SIGNOFF_STA.tsv [SIGNOFF_STA.tsv ...]

FLOW.tsv is written by flow/hold_report.tcl (endpoint, class, slack in ps). Each SIGNOFF_STA.tsv is
the per-endpoint table of one mode at the same corner in a sign-off run's timing folder; an
endpoint takes its worst hold slack over the modes given. For each class the difference
flow - sign-off is summarized over the endpoints that the flow holds within 30 ps of zero, since
only those decide a repair. A positive difference means that the flow was optimistic.
"""
import statistics
import sys


def name(text):
    return text.replace("\\", "")


def read_flow(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "class", "slack_ps"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
            rows[name(fields[0])] = (fields[1], float(fields[2]))
    if not rows:
        sys.exit(f"{path}: no endpoint")
    return rows


def read_signoff(paths):
    slack = {}
    for path in paths:
        found = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) < 6:
                    sys.exit(f"{path}: cannot parse {line!r}")
                endpoint = name(fields[5])
                value = float(fields[4]) * 1000.0
                slack[endpoint] = min(value, slack.get(endpoint, value))
                found += 1
        if not found:
            sys.exit(f"{path}: no hold row")
    return slack


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    flow = read_flow(sys.argv[1])
    signoff = read_signoff(sys.argv[2:])
    print("class   endpoints  near   missing  mean    p90     p99     max     (flow - sign-off, ps, near zero)")
    for kind in ("scan", "sram", "other"):
        names = [n for n, (k, _) in flow.items() if k == kind]
        missing = [n for n in names if n not in signoff]
        near = [n for n in names if n in signoff and flow[n][1] < 30.0]
        diffs = sorted(flow[n][1] - signoff[n] for n in near)
        if not diffs:
            print(f"{kind:7} {len(names):9}  {0:5}  {len(missing):7}  none near zero")
            continue
        pick = lambda q: diffs[min(len(diffs) - 1, int(q * len(diffs)))]
        print(f"{kind:7} {len(names):9}  {len(near):5}  {len(missing):7}  {statistics.mean(diffs):6.1f}  "
              f"{pick(0.90):6.1f}  {pick(0.99):6.1f}  {diffs[-1]:6.1f}")
        worst = min(near, key=lambda n: signoff[n])
        print(f"        worst at sign-off: {worst} flow {flow[worst][1]:.1f} sign-off {signoff[worst]:.1f}")


if __name__ == "__main__":
    main()
