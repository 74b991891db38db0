#!/usr/bin/env python3
"""Outline check of the macro's abstracts and layouts."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import PinError, microns, read_lef  # noqa: E402

EDGES = ("west", "south", "east", "north")


def shape_count(count):
    return f"{count} shape{'' if count == 1 else 's'}"


def say(message):
    print(f"check-outline: {message}", flush=True)


def reach(box, size):
    """Distance by which a box passes each edge of the outline."""
    left, bottom, right, top = box
    width, height = size
    distances = {"west": -left, "south": -bottom, "east": right - width, "north": top - height}
    return {edge: distance for edge, distance in distances.items() if distance > 0}


def check_lef(level, path):
    """Faults of a LEF: pins and obstructions past its SIZE box."""
    scale, size, pins, obstructions = read_lef(path, level)
    shapes = [(f"pin {name}", layer, box) for name, pin in pins.items() for layer, box in pin["shapes"]]
    shapes += [("obstruction", layer, box) for layer, boxes in obstructions.items() for box in boxes]
    say(f"{level}: LEF {path}, outline {microns(size[0], scale)} x {microns(size[1], scale)} um, "
        f"{len(pins)} pins, {len(shapes)} shapes")
    if not shapes:
        raise PinError(f"{path}: no pin or obstruction shape")
    # Count the shapes past each edge by pin or obstruction and layer
    beyond = {}
    for what, layer, box in shapes:
        for edge, distance in reach(box, size).items():
            count, furthest = beyond.get((what, layer, edge), (0, 0))
            beyond[(what, layer, edge)] = (count + 1, max(furthest, distance))
    faults = [f"{level}: LEF {what} has {shape_count(count)} on {layer} past the {edge} edge, "
              f"up to {microns(furthest, scale)} um"
              for (what, layer, edge), (count, furthest) in beyond.items()]
    return (size[0] / scale, size[1] / scale), faults


def check_gds(level, path, outline):
    """Faults of a GDS: shapes of the level's cell, its instances included, past the outline."""
    import klayout.db as db

    if not os.path.isfile(path):
        raise PinError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        raise PinError(f"{path}: no cell {level}")
    if not cell.is_top():
        raise PinError(f"{path}: cell {level} is placed in another cell")
    size = []
    for length in outline:
        units = length / layout.dbu
        if abs(units - round(units)) > 1e-6:
            raise PinError(f"{path}: the outline is off the GDS grid of {layout.dbu} um")
        size.append(round(units))
    frame = db.Box(0, 0, size[0], size[1])

    # Bands beyond each edge, as far as the cell's shapes go
    whole = cell.bbox() + frame
    bands = {
        "west": db.Box(whole.left - 1, whole.bottom - 1, frame.left, whole.top + 1),
        "south": db.Box(whole.left - 1, whole.bottom - 1, whole.right + 1, frame.bottom),
        "east": db.Box(frame.right, whole.bottom - 1, whole.right + 1, whole.top + 1),
        "north": db.Box(whole.left - 1, frame.top, whole.right + 1, whole.top + 1),
    }

    # Find the shapes in each band, layer by layer
    layers = layout.layer_indexes()
    faults = []
    for layer in layers:
        name = layout.get_info(layer).to_s()
        for edge, band in bands.items():
            count = 0
            furthest = 0
            example = None
            found = cell.begin_shapes_rec_overlapping(layer, band)
            while not found.at_end():
                box = found.shape().bbox().transformed(found.trans())
                distance = reach((box.left, box.bottom, box.right, box.top), size).get(edge, 0)
                if distance > 0:
                    count += 1
                    if distance > furthest:
                        furthest = distance
                        example = found.cell().name
                found.next()
            if count:
                faults.append(f"{level}: GDS layer {name} has {shape_count(count)} past the {edge} edge, "
                              f"up to {furthest * layout.dbu:.3f} um (one in cell {example})")
    say(f"{level}: GDS {path}, cell {level}, {len(layers)} layers, grid {layout.dbu} um")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MACRO", "LEF", "GDS"),
                        help="a level's macro name, its abstract LEF and its GDS")
    args = parser.parse_args()

    faults = []
    for level, lef, gds in args.level:
        try:
            outline, found = check_lef(level, lef)
            faults += found
            found = check_gds(level, gds, outline)
            faults += found
        except PinError as error:
            say(f"FAIL {error}")
            return 1
        except (ValueError, IndexError, RuntimeError) as error:
            say(f"FAIL {level} could not be read ({error})")
            return 1

    for fault in faults:
        say(fault)
    levels = ", ".join(level for level, _, _ in args.level)
    if faults:
        say(f"FAIL {len(faults)} faults in {levels}")
        return 1
    say(f"PASS every LEF pin, LEF obstruction and GDS shape of {levels} lies inside its outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
