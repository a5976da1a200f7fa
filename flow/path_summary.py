#!/usr/bin/env python3
import json
import sys


def levels(check):
    """Cells between the launching register or port and the capturing pin."""
    cells = []
    for point in check.get("source_path", []):
        instance = point.get("instance", "")
        if instance and instance not in cells:
            cells.append(instance)
    start = check["startpoint"].rsplit("/", 1)[0]
    end = check["endpoint"].rsplit("/", 1)[0]
    return len([cell for cell in cells if cell not in (start, end)])


def main():
    path, count = sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 20
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    checks.sort(key=lambda check: check["slack"])
    print(f"{'slack ps':>9} {'levels':>6}  {'group':<12} start -> end")
    for check in checks[:count]:
        print(f"{check['slack'] * 1e12:9.1f} {levels(check):6d}  {check.get('path_group', ''):<12} "
              f"{check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
