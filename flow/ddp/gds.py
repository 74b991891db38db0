# ddp GDS merge

import os
import sys

import pya


def stop(message):
    print(f"gds: {message}")
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
kit_files = os.environ["KIT_GDS"].split()
tile_file = os.environ["TILE_GDS"]

# Read the DEF with the platform's layer map
# The LEFs are named by absolute path, because the technology file names its
# own relative to the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()
lefs += [f"{platform}/lef/fakeram_256x128.lef", os.environ["TILE_LEF"]]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# Check that the routing came in with its vias
vias = {"V1", "V2", "V3", "V4", "V5", "V6"}
found = set()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in vias and not top.begin_shapes_rec(index).at_end():
        found.add(name)
if found != vias:
    stop(f"no shapes on {sorted(vias - found)}")

# Empty the abstract views of the cells and macros
children = [layout.cell(index) for index in top.each_child_cell()]
for cell in children:
    if not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the kit's and the tile's layouts
# A cell that is already filled keeps its content, so the kit's cells
# inside the tile's GDS are not read twice.
load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in kit_files + [tile_file]:
    layout.read(path, load)

# Check that only the SRAM is left without a layout
empty = sorted(cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA"))
if empty != ["fakeram_256x128"]:
    stop(f"cells without a layout: {empty}")
print(f"gds: merged {len(children)} cells, the SRAM left as an empty cell")

# Write the top and the cells below it
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
