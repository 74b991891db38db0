# Model faults: one arc of the SS model moved

import pathlib
import re
import shutil
import sys

SHIFT_PS = 10.0
CORNER_MODEL = "ddp_SS.lib"


def shift_arc(arguments, script, pin, wanted, arc):
    """Copy the models and move the one arc of PIN that WANTED picks by 10 ps."""
    def shifted(values):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + SHIFT_PS:.2f}", values)

    change_arc(arguments, script, pin, wanted, arc, shifted)
    print(f"model fault: {pin} {arc} {SHIFT_PS:.0f} ps late in {CORNER_MODEL}")


def change_arc(arguments, script, pin, wanted, arc, change):
    """Copy the models and apply CHANGE to the values of both delay tables of the one arc of PIN that WANTED picks."""
    if len(arguments) != 3:
        sys.exit(f"usage: {script} SOURCE_FOLDER TARGET_FOLDER")
    source, target = (pathlib.Path(argument) for argument in arguments[1:])

    # Copy every corner's model, unless the copy is damaged where it lies
    models = sorted(source.glob("ddp_*.lib"))
    if not models:
        sys.exit(f"model fault: no models in {source}")
    target.mkdir(parents=True, exist_ok=True)
    if target.resolve() != source.resolve():
        for model in models:
            shutil.copy(model, target / model.name)
            print(f"model fault: copied {model} to {target}")

    # Find the arc among the pin's timing groups
    path = target / CORNER_MODEL
    text = path.read_text()
    start = text.find(f'\n    pin("{pin}") {{')
    if start < 0:
        sys.exit(f"model fault: no pin {pin} in {path}")
    end = re.compile(r'\n    (pin|bus)\("').search(text, start + 1)
    end = end.start() if end else len(text)
    groups = text[start:end].split("      timing() {")
    found = [index for index, group in enumerate(groups) if wanted(group)]
    if len(found) != 1:
        sys.exit(f"model fault: {len(found)} {arc} arcs on {pin}, not 1")

    # Change its delay tables, and only those
    group, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                           lambda match: match.group(1) + change(match.group(2)) + match.group(3),
                           groups[found[0]], flags=re.S)
    if count != 2:
        sys.exit(f"model fault: {count} delay tables in the {arc} arc, not 2")
    groups[found[0]] = group
    path.write_text(text[:start] + "      timing() {".join(groups) + text[end:])
