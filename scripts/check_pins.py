#!/usr/bin/env python3
"""Abutment check of the macro's stream pins."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import PinError, edge_place, microns, read_lef  # noqa: E402

SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M7"
ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")

# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def count(number, noun):
    return f"{number or 'no'} {noun}{'' if number == 1 else 's'}"


def say(message):
    print(f"check-pins: {message}", flush=True)


def read_def(path):
    """Units, die size and pins of a DEF, read up to the end of its PINS section."""
    try:
        handle = open(path)
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")
    scale = None
    die = None
    declared = None
    text = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise PinError(f"{path}: DIEAREA is not one box from the origin")
                die = (numbers[2], numbers[3])
            elif words[0] == "PINS" and declared is None:
                declared = int(words[1])
            elif words[:2] == ["END", "PINS"]:
                break
            elif declared is not None:
                text.append(line)
        else:
            raise PinError(f"{path}: no complete PINS section")
    if declared is None:
        raise PinError(f"{path}: no PINS section")
    if scale is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before the pins")
    pins = {}
    for entry in " ".join(text).split(";"):
        if entry.strip():
            pin = def_pin(entry.split(), path)
            if pin["name"] in pins:
                raise PinError(f"{path}: pin {pin['name']} given twice")
            pins[pin["name"]] = pin
    if len(pins) != declared:
        raise PinError(f"{path}: {len(pins)} pins read, the section declares {declared}")
    return scale, die, pins


def def_pin(words, path):
    """One pin entry of a DEF, its shapes placed on the die."""
    if words[0] != "-":
        raise PinError(f"{path}: pin entry starts with {words[0]}")
    pin = {"name": words[1].replace("\\", ""), "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise PinError(f"{path}: pin {pin['name']} has {word} where an option belongs")
        keyword = words[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = words[index].lower()
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "NET":
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            if keyword == "PORT" and pending:
                raise PinError(f"{path}: pin {pin['name']} has shapes with no placement")
        elif keyword == "LAYER":
            layer = words[index]
            index += 1
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = words[index:index + 8]
            if len(numbers) != 8 or numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise PinError(f"{path}: pin {pin['name']} has a LAYER shape that cannot be read")
            pending.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 1]), int(words[index + 2]), words[index + 4]
            if orientation not in ORIENTATIONS:
                raise PinError(f"{path}: pin {pin['name']} has orientation {orientation}, which is not read")
            turn = ORIENTATIONS[orientation]
            for layer, left, bottom, right, top in pending:
                corners = [turn(left, bottom), turn(right, top)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
            index += 5
        else:
            raise PinError(f"{path}: pin {pin['name']} has a {keyword} option, which is not read")
    if pending or not pin["shapes"]:
        raise PinError(f"{path}: pin {pin['name']} is not placed")
    if pin["direction"] is None:
        raise PinError(f"{path}: pin {pin['name']} has no direction")
    return pin


def rescale(pins, size, scale, target):
    """Pins and size of a source in another database unit."""
    if scale == target:
        return pins, size
    if (target * 1000) % scale and (scale * 1000) % target:
        raise PinError(f"database units {scale} and {target} do not convert")

    def convert(value):
        converted = value * target / scale
        if converted != int(converted):
            raise PinError(f"{value} at {scale} a micron is off the grid of {target}")
        return int(converted)

    moved = {}
    for name, pin in pins.items():
        shapes = [(layer, tuple(convert(value) for value in box)) for layer, box in pin["shapes"]]
        moved[name] = dict(pin, shapes=shapes)
    return moved, tuple(convert(value) for value in size)


def check_twins(label, pins, size, scale):
    """Faults of the west and east pins of one source, and the number of pairs checked."""
    faults = []
    pairs = 0
    for name in sorted(pins):
        if name.startswith("east_") and "west_" + name[5:] not in pins:
            faults.append(f"{label}: {name} has no west twin")
        if not name.startswith("west_"):
            continue
        twin = "east_" + name[5:]
        pairs += 1
        if twin not in pins:
            faults.append(f"{label}: {name} has no east twin")
            continue
        try:
            west_edge, west_layer, west_offset, west_width = edge_place(pins[name], size)
            east_edge, east_layer, east_offset, east_width = edge_place(pins[twin], size)
        except PinError as error:
            faults.append(f"{label}: {error}")
            continue
        if west_edge != "west" or east_edge != "east":
            faults.append(f"{label}: {name} lies on the {west_edge} edge and {twin} on the {east_edge} edge")
        if west_layer != east_layer:
            faults.append(f"{label}: {twin} does not match {name} (layer {east_layer} against {west_layer})")
        if west_offset != east_offset:
            faults.append(f"{label}: {twin} does not match {name} (offset {microns(east_offset / 2, scale)} "
                          f"against {microns(west_offset / 2, scale)} um)")
        if west_width != east_width:
            faults.append(f"{label}: {twin} does not match {name} (width {microns(east_width, scale)} "
                          f"against {microns(west_width, scale)} um)")
        if {pins[name]["direction"], pins[twin]["direction"]} != {"input", "output"}:
            faults.append(f"{label}: {name} is {pins[name]['direction']} and {twin} {pins[twin]['direction']}, "
                          "so they do not form a driver and a load")
    if not pairs:
        faults.append(f"{label}: no west pins found")
    return faults, pairs


def compare(lef_pins, def_pins):
    """Pins on which the two sources disagree."""
    faults = []
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            faults.append(f"{name} is in the LEF and not in the DEF")
            continue
        if name not in lef_pins:
            faults.append(f"{name} is in the DEF and not in the LEF")
            continue
        ours, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"{name} differs between LEF and DEF ({key} {ours[key]} against {theirs[key]})")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"{name} differs between LEF and DEF in its shapes")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="ddp")
    args = parser.parse_args()

    # Read both sources
    try:
        lef_scale, lef_size, lef_pins, obstructions = read_lef(args.lef, args.macro)
        say(f"lef {args.lef}: {len(lef_pins)} pins, outline {microns(lef_size[0], lef_scale)} x "
            f"{microns(lef_size[1], lef_scale)} um")
        def_scale, def_size, def_pins = read_def(args.def_file)
        say(f"def {args.def_file}: {len(def_pins)} pins, die {microns(def_size[0], def_scale)} x "
            f"{microns(def_size[1], def_scale)} um")
        def_pins, def_size = rescale(def_pins, def_size, def_scale, lef_scale)
    except PinError as error:
        say(f"FAIL {error}")
        return 1
    except (ValueError, IndexError) as error:
        say(f"FAIL a pin could not be read ({error})")
        return 1

    # Check each source on its own
    faults = []
    counts = []
    for label, pins, size in (("lef", lef_pins, lef_size), ("def", def_pins, def_size)):
        found, pairs = check_twins(label, pins, size, lef_scale)
        say(f"{label}: {pairs} west pins checked against their east twins, {count(len(found), 'fault')}")
        faults += found
        counts.append(pairs)

    # Check the abstract's supplies and obstructions
    for net in SUPPLIES:
        straps = [shape for shape in lef_pins.get(net, {"shapes": []})["shapes"] if shape[0] == SUPPLY_LAYER]
        say(f"lef: {net} has {len(straps)} {SUPPLY_LAYER} straps")
        if not straps:
            faults.append(f"lef: {net} has no {SUPPLY_LAYER} strap")
    missing = [layer for layer in ROUTING_LAYERS if not obstructions.get(layer)]
    present = [layer for layer in ROUTING_LAYERS if obstructions.get(layer)]
    say(f"lef: obstructions on {', '.join(present) or 'no routing layer'}")
    if missing:
        faults.append(f"lef: no obstruction on {', '.join(missing)}")

    # Compare the sources
    if lef_size != def_size:
        faults.append("the LEF outline and the DEF die differ")
    found = compare(lef_pins, def_pins)
    say(f"{len(set(lef_pins) | set(def_pins))} pins compared between the LEF and the DEF, {len(found) or 'none'} differ")
    faults += found

    for fault in faults:
        say(fault)
    if faults:
        say(f"FAIL {count(len(faults), 'fault')}, {counts[0]} pairs in the LEF and {counts[1]} in the DEF")
        return 1
    say(f"PASS {counts[0]} west and east pairs abut in the LEF and the DEF, "
        f"which agree on all {len(lef_pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
