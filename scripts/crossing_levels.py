#!/usr/bin/env python3
import sys
import tomllib

# Crossings whose levels pass through a two-flop synchronizer: the synchronized levels, and the
# core reset, whose synchronizer takes rst_n from its port.
SCHEMES = {"synchroniser", "reset"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: crossing_levels.py CONFIG")
    path = sys.argv[1]
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"crossing_levels: {path}: {error}")
    levels = [level for crossing in config.get("crossing", []) if crossing.get("scheme") in SCHEMES
              for level in crossing.get("from", [])]
    if not levels:
        sys.exit(f"crossing_levels: {path} names no level that crosses through a synchronizer")
    print("\n".join(dict.fromkeys(levels)))


if __name__ == "__main__":
    main()
