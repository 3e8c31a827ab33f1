"""Prints the patched copy's design.json with every path under the copy's folder."""

import json
import sys

root = sys.argv[1].rstrip("/")
design = json.load(open(f"{root}/design.json"))


def moved(paths):
    return [f"{root}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
for key in ("spec", "model"):
    design[key] = f"{root}/{design[key]}"
json.dump(design, sys.stdout, indent=1)
print()
