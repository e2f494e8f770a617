# Layout picture of a GDS with some cells marked
#
# Run as: klayout -zz -r scripts/layout_marks.py -rd gds=GDS -rd def_file=DEF -rd lefs="LEF ..." -rd marks=LIST
#         -rd out=PNG [-rd width=PIXELS]
# LIST names one cell a line. Each is drawn as a filled box over the routing, from its place in the DEF.

import re
import pya


def read_sizes(paths):
    sizes = {}
    for path in paths.split():
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, names):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.startswith("    - "):
            words = line.split()
            if words[1] not in names:
                continue
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            places[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
    return places


names = {line.strip() for line in open(marks) if line.strip()}
sizes = read_sizes(lefs)
places = read_places(def_file, names)
missing = names - set(places)
if missing:
    raise RuntimeError("layout_marks: %d cells not in the DEF, such as %s" % (len(missing), sorted(missing)[0]))
# load the layout into a view and add the marks on a layer of their own
print("layout_marks: reading %s" % gds)
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.active_cellview().layout()
top = layout.top_cell()
mark_layer = layout.layer(pya.LayerInfo(999, 0))
for name, (master, x, y, orient) in places.items():
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    top.shapes(mark_layer).insert(pya.DBox(x - 1.5, y - 1.5, x + cell_width + 1.5, y + cell_height + 1.5))
print("layout_marks: %d cells marked" % len(places))

# draw the routing layers in light colours and the marks in red over them
view.add_missing_layers()
colours = {20: 0xb0c4de, 30: 0xc8e0b8, 40: 0xf0d8a8, 50: 0xd8c0e8, 60: 0xf0c0c0, 70: 0xbfe6e6, 999: 0xd00000}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    number = layout.get_info(props.layer_index()).layer if props.layer_index() >= 0 else None
    if number in colours and layout.get_info(props.layer_index()).datatype == 0:
        props.fill_color = colours[number]
        props.frame_color = colours[number]
        props.dither_pattern = 0
    else:
        props.visible = False
    node.next()
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 640))
box = top.dbbox()
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
print("layout_marks: wrote %s" % out)
