# ECO 1 change picture

import os
import re

import pya

# Read cell sizes from the LEFs
sizes = {}
for lef in os.environ["PICTURE_LEFS"].split():
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None


# Read the placed components of a DEF, in microns
def components(path):
    placed = {}
    units = 1000.0
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            entry = ""
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = int(x) / units
                y0 = int(y) / units
                placed[name.replace("\\", "")] = (master, pya.DBox(x0, y0, x0 + width, y0 + height))
    return placed


start = components(os.environ["PICTURE_START"])
final = components(os.environ["PICTURE_DEF"])
added = [name for name in final if name not in start and not final[name][0].startswith("FILLER")]
removed = [name for name in start if name not in final and not start[name][0].startswith("FILLER")]
print(f"picture: {len(added)} cells added and {len(removed)} removed")

# Draw the frozen cells, the macros, the removed and the added cells
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ddp_eco1")
layers = {
    "cells": layout.layer(1, 0),
    "macros": layout.layer(2, 0),
    "removed": layout.layer(3, 0),
    "added": layout.layer(4, 0),
}
for name, (master, box) in final.items():
    if master.startswith(("FILLER", "TAPCELL")) or name in added:
        continue
    kind = "macros" if master in ("ddp_tile", "fakeram_256x128") else "cells"
    top.shapes(layers[kind]).insert(box)
for name in removed:
    top.shapes(layers["removed"]).insert(start[name][1].enlarged(0.6, 0.6))
for name in added:
    top.shapes(layers["added"]).insert(final[name][1].enlarged(0.6, 0.6))

view = pya.LayoutView()
view.show_layout(layout, False)
colours = {1: 0x505050, 2: 0x303860, 3: 0xff3030, 4: 0x30ff60}
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()

# Frame the changed cells with a margin
frame = pya.DBox()
for name in added:
    frame += final[name][1]
for name in removed:
    frame += start[name][1]
view.zoom_box(frame.enlarged(15.0, 15.0))
png_file = os.environ["PICTURE"]
view.save_image(png_file, 1400, 1000)
print(f"picture: wrote {png_file}")
