#!/usr/bin/env python3
"""Deliberate test bug: one model arc 10 ps late away from its first table point."""

import pathlib
import re
import shutil
import sys

from model_shift import CORNER_MODEL, SHIFT_PS

PIN = "load_ready"

if len(sys.argv) != 3:
    sys.exit("usage: model_far_point.py SOURCE_FOLDER TARGET_FOLDER")
source, target = (pathlib.Path(argument) for argument in sys.argv[1:])

# Copy every corner's model, unless the copy is damaged where it lies
models = sorted(source.glob("ddp_*.lib"))
if not models:
    sys.exit(f"model fault: no models in {source}")
target.mkdir(parents=True, exist_ok=True)
if target.resolve() != source.resolve():
    for model in models:
        shutil.copy(model, target / model.name)
        print(f"model fault: copied {model} to {target}")

# Find the late clock-to-output arc, the one without an sdf_cond
path = target / CORNER_MODEL
text = path.read_text()
start = text.find(f'\n    pin("{PIN}") {{')
if start < 0:
    sys.exit(f"model fault: no pin {PIN} in {path}")
end = re.compile(r'\n    (pin|bus)\("').search(text, start + 1)
end = end.start() if end else len(text)
groups = text[start:end].split("      timing() {")
found = [index for index, group in enumerate(groups)
         if "timing_type : rising_edge;" in group and "sdf_cond" not in group]
if len(found) != 1:
    sys.exit(f"model fault: {len(found)} late clock to output arcs on {PIN}, not 1")


# Move every entry past the first clock slew and the first load
# The first row and column keep their values, so the model still agrees with
# the block where the clock pin has no slew.
def moved(match):
    parts = match.group(2).split('"')
    rows = parts[1::2]
    if len(rows) < 2 or any(len(row.split(",")) < 2 for row in rows):
        sys.exit(f"model fault: a delay table of {PIN} is not a table over slew and load")
    for index in range(3, len(parts), 2):
        values = parts[index].split(",")
        values[1:] = [f"{float(value) + SHIFT_PS:.2f}" for value in values[1:]]
        parts[index] = ",".join(values)
    return match.group(1) + '"'.join(parts) + match.group(3)


group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                       moved, groups[found[0]], flags=re.S)
if count != 2:
    sys.exit(f"model fault: {count} delay tables in the late clock to output arc of {PIN}, not 2")
groups[found[0]] = group
path.write_text(text[:start] + "      timing() {".join(groups) + text[end:])
print(f"model fault: {PIN} late clock to output {SHIFT_PS:.0f} ps late past its first clock slew and load in {path}")
