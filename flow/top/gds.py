# Top GDS with the cells' and tiles' own layouts

import os
import sys

import pya

# inputs, given with -rd
platform = globals()["platform"]
def_file = globals()["def_file"]
block_lefs = globals()["lefs"].split()
block_gds = globals()["gds"].split()
out_file = globals()["out"]

# read the technology's layer mapping
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# every LEF by absolute path
# The technology file names its LEFs relative to the flow's folder, which is not this one.
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + block_lefs
lefdef.read_lef_with_def = False

# take macros as empty cells, filled from their GDS below
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

print(f"gds: reading {def_file}")
layout = pya.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)
top = layout.top_cells()[0]

# fill the cells from their layouts
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
] + block_gds
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    print(f"gds: reading {path}")
    layout.read(path, merge)

# check that every placed cell has a layout
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"gds: no layout for {len(empty)} cells: {', '.join(sorted(empty)[:20])}")
    sys.exit(1)

# keep only what the top calls
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

print(f"gds: writing {out_file}")
layout.write(out_file)
