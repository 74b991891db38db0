#!/usr/bin/env python3
"""Pin order of a macro from its LEF."""

import argparse
import sys

EDGES = ("west", "east", "north", "south")


class PinError(Exception):
    pass


def microns_to_units(text, scale):
    value = float(text) * scale
    if abs(value - round(value)) > 1e-6:
        raise PinError(f"{text} um is off the {1 / scale} um grid")
    return round(value)


def read_lef(path, macro):
    """Size, pins and obstructions of one macro, coordinates in database units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")
    scale = None
    size = None
    pins = {}
    obstructions = {}
    inside = False
    obstructing = False
    pin = None
    port = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"

        # Units and the macro's own block
        if words[0] == "DATABASE" and words[1:2] == ["MICRONS"]:
            scale = int(words[2])
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if scale is None:
            raise PinError(f"{where}: macro before its UNITS")
        if words[0] == "SIZE":
            size = (microns_to_units(words[1], scale), microns_to_units(words[3], scale))
        elif words[0] == "ORIGIN":
            if [microns_to_units(word, scale) for word in words[1:3]] != [0, 0]:
                raise PinError(f"{where}: the origin is not at 0 0, which is not read")
        elif words[0] == "END" and words[1:2] == [macro]:
            inside = False

        # Obstructions by layer
        elif words[0] == "OBS":
            obstructing = True
            layer = None
        elif obstructing:
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and len(words) == 5 and layer in obstructions:
                obstructions[layer].append(tuple(microns_to_units(word, scale) for word in words[1:]))
            elif words[0] == "END":
                obstructing = False
            else:
                raise PinError(f"{where}: an obstruction that cannot be read")

        # Pins and their shapes
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            if words[1] in pins:
                raise PinError(f"{where}: pin {words[1]} given twice")
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            port = True
            layer = None
        elif words[0] == "LAYER" and port:
            layer = words[1]
        elif words[0] == "RECT" and port:
            if layer is None or len(words) != 5:
                raise PinError(f"{where}: pin {pin['name']} has a shape that cannot be read")
            box = tuple(microns_to_units(word, scale) for word in words[1:])
            pin["shapes"].append((layer, box))
        elif words[0] == "END" and port and len(words) == 1:
            port = False
        elif words[0] == "END" and words[1:2] == [pin["name"]]:
            if not pin["shapes"]:
                raise PinError(f"{where}: pin {pin['name']} has no shape")
            if pin["direction"] is None:
                raise PinError(f"{where}: pin {pin['name']} has no direction")
            pins[pin["name"]] = pin
            pin = None
        elif port:
            raise PinError(f"{where}: pin {pin['name']} has a {words[0]} shape, which is not read")
    if size is None:
        raise PinError(f"{path}: no macro {macro} with a SIZE")
    if pin is not None:
        raise PinError(f"{path}: pin {pin['name']} is not closed")
    return scale, size, pins, obstructions


def edge_place(pin, size):
    """Edge, layer, offset and width of a signal pin, offset and width in database units."""
    if len(pin["shapes"]) != 1:
        raise PinError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
    layer, (left, bottom, right, top) = pin["shapes"][0]
    width, height = size
    touches = [edge for edge, hit in zip(EDGES, (left == 0, right == width, top == height, bottom == 0)) if hit]
    if len(touches) != 1:
        raise PinError(f"pin {pin['name']} touches {len(touches)} edges, not one")
    edge = touches[0]
    if edge in ("west", "east"):
        return edge, layer, bottom + top, top - bottom
    return edge, layer, left + right, right - left


def microns(units, scale):
    """Text of a length in database units, with a half unit kept."""
    return f"{units / scale:.4f}" if units % 1 else f"{units / scale:.3f}"


def pin_order(path, macro):
    scale, size, pins, _ = read_lef(path, macro)
    rows = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, twice_offset, width = edge_place(pin, size)
        rows.append((EDGES.index(edge), twice_offset, pin["name"], pin["direction"], edge, layer,
                     microns(twice_offset / 2, scale), microns(width, scale)))
    rows.sort()
    return [row[2:] for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="ddp")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        rows = pin_order(args.lef, args.macro)
    except PinError as error:
        print(f"pin-order: FAIL {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"pin-order: FAIL a pin could not be read ({error})")
        return 1

    if not rows:
        print(f"pin-order: FAIL no signal pins in {args.lef}")
        return 1

    # Write one line a pin, edge by edge
    names = max(len(row[0]) for row in rows)
    with open(args.output, "w") as handle:
        handle.write(f"# {args.macro} pin order, generated by scripts/pin_order.py "
                     "from the hand-off LEF (make handoff)\n")
        handle.write(f"# {'name':<{names - 2}} direction edge  layer offset_um width_um\n")
        for name, direction, edge, layer, offset, width in rows:
            handle.write(f"{name:<{names}} {direction:<9} {edge:<5} {layer:<5} {offset:>9} {width:>8}\n")
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    print(f"pin-order: {len(rows)} pins to {args.output} ({', '.join(f'{counts[e]} {e}' for e in EDGES)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
