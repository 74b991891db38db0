#!/usr/bin/env python3
"""Deliberate test bug: east_data[0] one M4 track up in the hand-off LEF."""

import os
import re
import sys
import tempfile

# The hand-off LEF of the build, by default the 1.0 GHz one
LEF = sys.argv[1] if len(sys.argv) > 1 else "build/handoff/ddp.lef"
PIN = "east_data[0]"
TRACK = 0.048

text = open(LEF).read()
block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(PIN), re.escape(PIN)), text, re.S | re.M)
if block is None:
    sys.exit(f"pins_move_east: no pin {PIN} in {LEF}")
rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
if len(rects) != 1:
    sys.exit(f"pins_move_east: {PIN} has {len(rects)} shapes, not one")

# Shift the pin's one shape up by a track
left, bottom, right, top = (float(value) for value in rects[0])
moved = block.group(0).replace(
    " ".join(rects[0]), f"{left:g} {bottom + TRACK:.3f} {right:g} {top + TRACK:.3f}")

# Replace the file rather than write into it, so that a linked original is kept
handle, path = tempfile.mkstemp(dir=os.path.dirname(LEF))
with os.fdopen(handle, "w") as output:
    output.write(text[:block.start()] + moved + text[block.end():])
os.chmod(path, 0o644)
os.replace(path, LEF)
print(f"pins_move_east: {PIN} from y {bottom:.3f} to {bottom + TRACK:.3f} um in {LEF}")
