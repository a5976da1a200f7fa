#!/usr/bin/env python3
"""Name the testbench runs of design.json, or give the plusargs of one of them."""

import json
import sys


def runs(path):
    bench = json.load(open(path)).get("bench") or {}
    named = {}
    for plusargs in bench.get("plusargs", []):
        fields = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        name = fields["test"]
        if name in named:
            name += "-" + fields.get("seed", str(len(named)))
        named[name] = plusargs
    return named


def main():
    named = runs(sys.argv[1])
    if len(sys.argv) > 2:
        print(named[sys.argv[2]])
    else:
        print(" ".join(named))


if __name__ == "__main__":
    main()
