# GDS merge

import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("GDS_MACRO_LEFS", "").split()
gds_files = os.environ["GDS_FILES"].split()
via_layers = set(os.environ["GDS_VIAS"].split())
allowed_empty = sorted(os.environ.get("GDS_EMPTY_CELLS", "").split())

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
found = set()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in via_layers and not top.begin_shapes_rec(index).at_end():
        found.add(name)
if found != via_layers:
    fail(f"no shapes on {sorted(via_layers - found)}; the DEF's vias were lost")

# Empty the LEF views of the cells and macros
children = [layout.cell(index) for index in top.each_child_cell()]
for cell in children:
    if not cell.name.startswith("VIA"):
        cell.clear()

# Fill them from the drawn layouts
# A cell that is already filled keeps its content, so the kit's cells inside
# a macro's GDS are not read twice.
load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, load)

# Check that only the named macros are left without a layout
empty = sorted(cell.name for cell in children if cell.is_empty() and not cell.name.startswith("VIA"))
missing = sorted(set(empty) - set(allowed_empty))
if missing:
    fail(f"{len(missing)} cells have no drawn layout, such as {missing[0]}")
if empty != allowed_empty:
    fail(f"expected {allowed_empty} without a layout, found {empty}")
left = f", {' '.join(empty)} left as an empty cell" if empty else ""
print(f"gds: merged {len(children)} cells from {len(gds_files)} files{left}")

# Write the top and the cells below it alone
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
