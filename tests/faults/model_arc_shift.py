#!/usr/bin/env python3
# Deliberate test bug: one model arc 10 ps late

import pathlib
import re
import shutil
import sys

SHIFT_PS = 10.0
CORNER_MODEL = "ddp_SS.lib"
PIN = "east_valid"

if len(sys.argv) != 3:
    sys.exit("usage: model_arc_shift.py SOURCE_FOLDER TARGET_FOLDER")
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

# Find the pin's late clock-to-output arc, the one without an sdf_cond
path = target / CORNER_MODEL
text = path.read_text()
start = text.find(f'\n    pin("{PIN}") {{')
if start < 0:
    sys.exit(f"model fault: no pin {PIN} in {path}")
end = re.compile(r'\n    (pin|bus)\("').search(text, start + 1)
end = end.start() if end else len(text)
pin = text[start:end]
groups = pin.split("      timing() {")
late = [index for index, group in enumerate(groups)
        if "timing_type : rising_edge;" in group and "sdf_cond" not in group]
if len(late) != 1:
    sys.exit(f"model fault: {len(late)} late clock-to-output arcs on {PIN}, not 1")

# Move its delay tables, and only those, by the shift
def shifted(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?",
                     lambda number: f"{float(number.group()) + SHIFT_PS:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)

group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                       shifted, groups[late[0]], flags=re.S)
if count != 2:
    sys.exit(f"model fault: {count} delay tables in the arc, not 2")
groups[late[0]] = group
path.write_text(text[:start] + "      timing() {".join(groups) + text[end:])
print(f"model fault: {PIN} clock to output {SHIFT_PS:.0f} ps late in {path}")
