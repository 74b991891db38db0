#!/usr/bin/env python3
"""Deliberate test bug: the M5 obstruction of the hand-off LEF 23 nm past the north and south edges."""

import os
import re
import sys
import tempfile

# The hand-off LEF of the build, by default the 1.0 GHz one
LEF = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/ddp.lef"
LAYER = "M5"
REACH = 0.023

text = open(LEF).read()
block = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
if block is None:
    sys.exit(f"obstruction_past_edge: no obstructions in {LEF}")
layer = re.search(r"^    LAYER %s ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n" % LAYER, block.group(0), re.M)
if layer is None:
    sys.exit(f"obstruction_past_edge: no single {LAYER} obstruction in {LEF}")

# Stretch the box as the straps of release 1.0 did
left, bottom, right, top = (float(value) for value in layer.groups())
stretched = layer.group(0).replace(
    " ".join(layer.groups()), f"{left:g} {bottom - REACH:.3f} {right:g} {top + REACH:.3f}")
start = block.start() + layer.start()
end = block.start() + layer.end()

# Replace the file rather than write into it, so that a linked original is kept
handle, path = tempfile.mkstemp(dir=os.path.dirname(LEF))
with os.fdopen(handle, "w") as output:
    output.write(text[:start] + stretched + text[end:])
os.chmod(path, 0o644)
os.replace(path, LEF)
print(f"obstruction_past_edge: {LAYER} obstruction from y {bottom - REACH:.3f} to {top + REACH:.3f} um in {LEF}")
