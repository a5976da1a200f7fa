#!/usr/bin/env python3
"""Put the wires of the ECO's nets, routed in the scratch session, into the ECO's own DEF."""

import argparse
import re
import sys


def net_entries(text):
    """The NETS section's entries by net name, each the full text from '- name' to its ';'."""
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        sys.exit("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", help="the ECO's DEF, its own nets without wires")
    parser.add_argument("routed", help="the scratch session's DEF, its own nets routed")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    edit = open(args.edit).read()
    routed = net_entries(open(args.routed).read())
    entries = net_entries(edit)

    pieces = []
    position = 0
    for name in sorted(names, key=lambda item: entries[item][0] if item in entries else -1):
        if name not in entries:
            sys.exit(f"{name} is not in {args.edit}")
        if name not in routed:
            sys.exit(f"{name} is not routed in {args.routed}")
        if "ROUTED" in entries[name][2]:
            sys.exit(f"{name} still has wires in {args.edit}")
        if "ROUTED" not in routed[name][2]:
            sys.exit(f"{name} has no wires in {args.routed}")
        low, high, _ = entries[name]
        pieces.append(edit[position:low])
        pieces.append(routed[name][2])
        position = high
    pieces.append(edit[position:])
    open(args.output, "w").write("".join(pieces))
    print(f"{len(names)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
