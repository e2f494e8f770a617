# GDS of a routed level

import pya

# read the platform's layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# Take every LEF by its full path. The technology file names its LEF relative to the DEF's folder, and a LEF
# that is not found only costs the vias, with a warning.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Take each cell's layout from the cell GDS as an instance of its own, in place of the LEF abstract. A block's
# GDS (blocks) is read the same way.
lefdef.macro_layout_files = cells.split() + globals().get("blocks", "").split()
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
pin_datatype = lefdef.pins_datatype
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cells()
if len(top) != 1:
    raise SystemExit(f"gds: the DEF gave {len(top)} top cells")
top = top[0]
print(f"gds: {top.name} with {top.child_instances()} instances")

# check that every cell has its layout
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    raise SystemExit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Copy each pin shape from the pin datatype to the drawn metal, so that wires of the level above that end on
# a pin meet metal in the GDS too.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawn).insert(shapes)
print(f"gds: {copied} pin shapes copied to drawn metal")

layout.write(out)
print(f"gds: wrote {out}")
