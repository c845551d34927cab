#!/usr/bin/env python3
"""Design file of a patched copy, its RTL and bench named from the project's root."""
import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as source:
    design = json.load(source)

design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=1)
print()
