#!/usr/bin/env python3
"""Source files of a design description, one a line."""

import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "top"):
    sys.exit("usage: design_files.py DESIGN.json files|inc|top")

with open(sys.argv[1]) as handle:
    design = json.load(handle)

value = design.get(sys.argv[2]) or []
if isinstance(value, str):
    value = [value]
print("\n".join(value))
