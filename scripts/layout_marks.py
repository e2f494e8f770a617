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
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
layout = view.active_cellview().layout()
top = layout.top_cell()
mark_layer = layout.layer(pya.LayerInfo(999, 0))
for name, (master, x, y, orient) in places.items():
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(mark_layer).insert(pya.DBox(x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0))
print("layout_marks: %d cells marked" % len(places))

# draw the routing layers, then the marks
view.clear_layers()
colours = {20: 0x9db8d9, 30: 0xb5d6a7, 40: 0xe8c07d, 50: 0xc9a0dc, 60: 0xf2a7a7, 70: 0xa7e0e0, 999: 0xd00000}
for number, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
pixels = int(globals().get("width", 640))
box = top.dbbox()
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
print("layout_marks: wrote %s" % out)
