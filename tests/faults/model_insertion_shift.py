#!/usr/bin/env python3
# Deliberate test bug: the latest clock insertion of one model 10 ps late

import pathlib
import re
import shutil
import sys

SHIFT_PS = 10.0
CORNER_MODEL = "ddp_SS.lib"
PIN = "clk"

if len(sys.argv) != 3:
    sys.exit("usage: model_insertion_shift.py SOURCE_FOLDER TARGET_FOLDER")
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

# Find the pin's max_clock_tree_path group
path = target / CORNER_MODEL
text = path.read_text()
start = text.find(f'\n    pin("{PIN}") {{')
if start < 0:
    sys.exit(f"model fault: no pin {PIN} in {path}")
end = re.compile(r'\n    (pin|bus)\("').search(text, start + 1)
end = end.start() if end else len(text)
pin = text[start:end]
groups = pin.split("      timing() {")
latest = [index for index, group in enumerate(groups)
          if "timing_type : max_clock_tree_path;" in group]
if len(latest) != 1:
    sys.exit(f"model fault: {len(latest)} max_clock_tree_path groups on {PIN}, not 1")

# Move its rise and fall tables, and only those, by the shift
def shifted(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?",
                     lambda number: f"{float(number.group()) + SHIFT_PS:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)

group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                       shifted, groups[latest[0]], flags=re.S)
if count != 2:
    sys.exit(f"model fault: {count} delay tables in the max clock tree path, not 2")
groups[latest[0]] = group
path.write_text(text[:start] + "      timing() {".join(groups) + text[end:])
print(f"model fault: {PIN} max clock tree path {SHIFT_PS:.0f} ps late in {path}")
