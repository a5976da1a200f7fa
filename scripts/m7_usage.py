#!/usr/bin/env python3
"""M7 use of the routed block beside the tracks reserved for the SoC, from the final DEF."""
import argparse
import re
import sys


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"m7_usage: no {section} section")
    return [item for item in match.group(1).split(";") if item.strip().startswith("-")]


def segments(statement, layer):
    """Lengths of the wire segments on one layer, in DEF units."""
    lengths = []
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)
    for part in parts[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != layer:
            continue
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        if "RECT" in tokens:
            points = points[:1]
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths.append((previous, current))
            previous = current
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stripes", type=int, required=True)
    parser.add_argument("--tracks", type=int, required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    height = die[3] - die[1]

    tracks = re.search(r"TRACKS X (\S+) DO (\d+) STEP (\d+) LAYER M7", text)
    if not tracks:
        sys.exit("m7_usage: no vertical M7 tracks")
    start, count, step = (int(value) for value in tracks.groups())
    xs = [start + index * step for index in range(count)]

    blockages = [tuple(int(value) for value in match)
                 for match in re.findall(r"- LAYER M7\s.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)]
    if len(blockages) != arguments.stripes:
        sys.exit(f"m7_usage: expected {arguments.stripes} reserved stripes, found {len(blockages)}")

    def reserved(x):
        return any(left <= x <= right for left, _, right, _ in blockages)

    free_tracks = [x for x in xs if not reserved(x)]
    if count - len(free_tracks) != arguments.tracks:
        sys.exit(f"m7_usage: expected {arguments.tracks} reserved tracks, found {count - len(free_tracks)}")

    signal_length = 0
    inside = 0
    for statement in statements(text, "NETS"):
        for (x0, y0), (x1, y1) in segments(statement, "M7"):
            signal_length += abs(x1 - x0) + abs(y1 - y0)
            if reserved(x0) or reserved(x1):
                inside += 1

    strap_tracks = 0.0
    for statement in statements(text, "SPECIALNETS"):
        for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED)", statement)[1:]:
            fields = part.split()
            if len(fields) > 2 and fields[0] == "M7" and "STRIPE" in part:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)
                if int(fields[1]) == 0 and len(points) == 1:
                    continue
                if len(points) != 2:
                    sys.exit(f"m7_usage: unparsed strap: {part.strip()[:80]}")
                (x0, y0), (x1, y1) = points
                y1 = y0 if y1 == "*" else y1
                strap_tracks += (int(fields[1]) / step + 1) * abs(int(y1) - int(y0)) / height

    capacity = len(free_tracks) * height
    print("\nM7 use beside the reserved stripes (final DEF)")
    print(f"tracks {count}, reserved {count - len(free_tracks)} ({100.0 * (count - len(free_tracks)) / count:.1f}%), "
          f"left to the block {len(free_tracks)}")
    print(f"signal wire on M7 {signal_length / units:.0f} um of {capacity / units:.0f} um of free track "
          f"({100.0 * signal_length / capacity:.1f}%)")
    print(f"supply straps on M7 take about {strap_tracks:.0f} of the free tracks "
          f"({100.0 * strap_tracks / len(free_tracks):.1f}%)")
    print(f"signal segments touching a reserved stripe {inside}")
    if inside:
        sys.exit("m7_usage: signal wires in a reserved stripe")


if __name__ == "__main__":
    main()
