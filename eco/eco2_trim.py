#!/usr/bin/env python3
"""Cut the stubs that lead to lost pins out of the wires of nets that only lost pins, in a DEF.

Each NEW item of a net's wiring is a segment, a via or a patch. From every M1 or M2 point inside a
lost pin, items are removed while the point that they reach is the end of no other item, lies inside
no segment of its layer and is not where the wire reaches a pin that the net keeps. The router
reaches most pins on M1 and some on M2 directly.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|\S+")
VIA = re.compile(r"VIA(\d)(\d)")
PIN_LAYERS = ("M1", "M2")


def parse_item(text, previous):
    """An item's segments, vias and patches as (kind, layer, points)."""
    tokens = TOKEN.findall(text)
    layer = tokens[0]
    parts = []
    point = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            x, y = POINT.fullmatch(token).groups()
            x = int(x) if x != "*" else point[0]
            y = int(y) if y != "*" else point[1]
            if point is not None:
                parts.append(("segment", layer, (point, (x, y))))
            point = (x, y)
        elif token == "RECT":
            parts.append(("patch", layer, (point,)))
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif token in ("TAPER",):
            pass
        elif token == "VIRTUAL":
            sys.exit(f"VIRTUAL wiring is not handled: {text.strip()}")
        else:
            match = VIA.fullmatch(token)
            if not match:
                sys.exit(f"unknown token {token} in: {text.strip()}")
            low, high = f"M{match.group(1)}", f"M{match.group(2)}"
            if layer not in (low, high):
                sys.exit(f"via {token} on {layer}: {text.strip()}")
            parts.append(("via", low, (point,)))
            layer = high if layer == low else low
        index += 1
    return parts


def ends(part):
    kind, layer, points = part
    if kind == "segment":
        return [(layer, points[0]), (layer, points[1])]
    if kind == "via":
        upper = f"M{int(layer[1:]) + 1}"
        return [(layer, points[0]), (upper, points[0])]
    return []


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def trim(routing, lost, kept):
    items = [item for item in re.split(r"\bNEW\b", routing) if item.strip()]
    parts = [parse_item(item, None) for item in items]
    for part in parts:
        if sum(kind != "patch" for kind, _, _ in part) > 1:
            sys.exit(f"an item with more than one segment or via is not handled: {part}")
    alive = [True] * len(items)

    def degree(node):
        count = 0
        for number, part in enumerate(parts):
            if not alive[number]:
                continue
            for piece in part:
                if node in ends(piece):
                    count += 1
                elif piece[0] == "segment" and piece[1] == node[0]:
                    (x1, y1), (x2, y2) = piece[2]
                    if min(x1, x2) <= node[1][0] <= max(x1, x2) and min(y1, y2) <= node[1][1] <= max(y1, y2):
                        count += 2
        return count

    # A kept pin is reached on M1 where the wire has an M1 point inside it, else on M2.
    m1_points = [node[1] for part in parts for piece in part for node in ends(piece) if node[0] == "M1"]
    access = [(box, "M1" if any(inside(point, box) for point in m1_points) else "M2") for box in kept]

    def protected(node):
        return any(node[0] == layer and inside(node[1], box) for box, layer in access)

    queue = collections.deque()
    for part in parts:
        for piece in part:
            for node in ends(piece):
                if node[0] in PIN_LAYERS and any(inside(node[1], box) for box in lost) and not protected(node):
                    queue.append(node)
    if not queue:
        return None
    removed = 0
    while queue:
        node = queue.popleft()
        if degree(node) != 1:
            continue
        for number, part in enumerate(parts):
            if alive[number] and any(node in ends(piece) for piece in part):
                alive[number] = False
                removed += 1
                for piece in part:
                    for other in ends(piece):
                        if other != node and not protected(other):
                            queue.append(other)
                break
    # Patches that no longer touch a wire go too.
    for number, part in enumerate(parts):
        if alive[number] and all(kind == "patch" for kind, _, _ in part):
            node = (part[0][1], part[0][2][0])
            if degree(node) == 0:
                alive[number] = False
                removed += 1
    kept_items = [item.strip() for number, item in enumerate(items) if alive[number]]
    return "\n      NEW ".join(kept_items), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--trim", required=True, help="net, lost pin boxes, kept pin boxes, tab separated")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    for line in open(args.trim):
        fields = line.rstrip("\n").split("\t")
        if not fields[0]:
            continue
        name = fields[0]
        boxes = [[tuple(int(v) for v in box.split(",")) for box in field.split()] for field in fields[1:3]]
        lost, kept = boxes
        entry = re.search(r"^\s*- " + re.escape(name) + r" .*?;\s*$", text, re.M | re.S)
        if not entry:
            sys.exit(f"net {name} is not in {args.def_file}")
        body = entry.group(0)
        routed = re.search(r"\+ ROUTED (.*?)(\s*;\s*)$", body, re.S)
        if not routed or "+ " in routed.group(1).replace("+ ROUTED", ""):
            sys.exit(f"net {name}: wiring not found or followed by other fields")
        result = trim(routed.group(1), lost, kept)
        if result is None:
            sys.exit(f"net {name}: no wire reaches a lost pin")
        wiring, removed = result
        new_body = body[:routed.start(1)] + wiring + routed.group(2)
        text = text[:entry.start()] + new_body + text[entry.end():]
        print(f"{name}: {removed} wire items cut")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
