#!/usr/bin/env python3
"""Point the design descriptions of a patched copy at the copy's own files, from the project's root."""

import json
import os
import sys

tree = sys.argv[1].rstrip("/")


def moved(name):
    return os.path.join(tree, name)


for description in sys.argv[2:] or ["design.json"]:
    path = os.path.join(tree, description)
    design = json.load(open(path))
    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc", [])]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench.get("inc", [])]
    bench["data"] = [moved(name) for name in bench.get("data", [])]
    # The testbench reads its cases from the folder that +cases names, else from tests/cases.
    bench["plusargs"] = [f"{arguments} +cases={moved('tests/cases')}/" for arguments in bench["plusargs"]]
    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(name):
            sys.exit(f"{name} is missing from the copy")
    json.dump(design, open(path, "w"), indent=2)
    open(path, "a").write("\n")
