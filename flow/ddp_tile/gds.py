# Tile GDS merge

import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()
gds_files = os.environ["GDS_FILES"].split()

# Take the layer map from the platform's technology
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config

# Name the LEFs by absolute path
# The technology lists its LEF relative to the DEF's folder, and a DEF read
# from anywhere else loses its vias with no more than a warning.
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Check that the vias came in
via_layers = {"V1", "V2", "V3", "V4"}
found = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in via_layers and not layout.top_cell().begin_shapes_rec(index).at_end():
        found.add(info.name)
if found != via_layers:
    fail(f"no shapes on {sorted(via_layers - found)}; the DEF's vias were lost")

# Replace the LEF views of the kit's cells by their drawn layouts
kit = pya.Layout()
for path in gds_files:
    kit.read(path)
kit_names = {cell.name for cell in kit.each_cell()}
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in used if name not in kit_names and not name.startswith("VIA"))
if missing:
    fail(f"{len(missing)} cells have no drawn layout, such as {missing[0]}")
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in kit_names:
        cell.clear()
for path in gds_files:
    layout.read(path)
print(f"gds: merged {len(used)} cells from {len(gds_files)} kit files")

# Write the tile and the cells below it alone
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
