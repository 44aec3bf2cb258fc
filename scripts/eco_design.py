"""Prints a design file whose RTL paths point at a patched copy of rtl/."""

import json
import sys

design_path, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def moved(path):
    return copy + path[len("rtl"):] if path.startswith("rtl/") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
