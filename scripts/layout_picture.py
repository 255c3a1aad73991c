# Usage: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lefs=LEF1,LEF2 -rd image=PNG -rd width=1200
import os
import sys

import pya

LANE_MACRO = "ime_lane"
BANK_MACRO = "fakeregfile_128x64"
SPINE_RULE = "clock_spine"
KEEP_OUT_WEST = "u_lane3"
KEEP_OUT_EAST = "u_lane4"


def fail(message):
    print("layout_picture: " + message, file=sys.stderr)
    sys.exit(1)


# SPINE NETS
# The reader gives no access to a net's non-default rule, so the names are
# taken from the NETS section here and the wires from the reader. A net's
# statement can run over several lines, so the section is read as a stream of
# words up to each ";".
def spine_nets(path):
    names = set()
    in_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if not statement and not line.lstrip().startswith("-"):
                continue
            if ";" not in line and "NONDEFAULTRULE" not in line and statement:
                continue
            statement.extend(line.replace(";", " ; ").split())
            if ";" not in statement:
                continue
            words = statement[:statement.index(";")]
            statement = []
            for index in range(len(words) - 2):
                if words[index] == "+" and words[index + 1] == "NONDEFAULTRULE" and words[index + 2] == SPINE_RULE:
                    names.add(words[1].replace("\\", ""))
    return names


if not os.path.isfile(def_file):
    fail("no DEF at " + def_file)
# The reader looks up relative LEF paths from the DEF's folder, and a LEF it
# cannot find costs only a warning, so every path is made absolute here.
lef_files = [os.path.abspath(lef) for lef in lefs.split(",") if lef]
for lef in lef_files:
    if not os.path.isfile(lef):
        fail("no LEF at " + lef)
if os.path.exists(image):
    os.remove(image)

spine_names = spine_nets(def_file)
if not spine_names:
    fail("no net with + NONDEFAULTRULE " + SPINE_RULE + " in " + def_file)
print("layout_picture: %d nets carry %s" % (len(spine_names), SPINE_RULE))

# READ THE DEF
# Special nets (the straps) and cell pins stay out of the read: they are not
# drawn, and the read is much faster without them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_blockages = True
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_fills = False
config.produce_labels = False
config.produce_lef_labels = False
config.net_property_name = "net"
config.instance_property_name = "instance"

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()
outline_layer = source.find_layer(pya.LayerInfo("OUTLINE"))
if outline_layer is None:
    fail("the reader gave no cell outlines")

# OUTLINES
die = pya.Region(top.shapes(outline_layer))
lanes = pya.Region()
banks = pya.Region()
lane_boxes = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name != LANE_MACRO and name != BANK_MACRO:
        continue
    outline = pya.Region(instance.cell.shapes(outline_layer)).transformed(instance.cplx_trans)
    if name == LANE_MACRO:
        lanes += outline
        lane_boxes[instance.property("instance")] = outline.bbox()
    else:
        banks += outline
if die.is_empty():
    fail("no die area in " + def_file)
if lanes.is_empty() or banks.is_empty():
    fail("no %s or no %s outline found" % (LANE_MACRO, BANK_MACRO))
print("layout_picture: %d lanes, %d banks" % (len(lane_boxes), banks.count()))

# KEEP-OUT
# The placement and routing blockages if the DEF has any, else the gap
# between the two lanes beside it.
keep_out = pya.Region()
for layer_index in source.layer_indexes():
    layer_name = source.get_info(layer_index).name
    if layer_name == "PLACEMENT_BLK" or layer_name.endswith(config.blockages_suffix):
        keep_out += pya.Region(top.shapes(layer_index))
if keep_out.is_empty():
    west = lane_boxes.get(KEEP_OUT_WEST)
    east = lane_boxes.get(KEEP_OUT_EAST)
    if west is None or east is None or east.left <= west.right:
        fail("no placement blockage and no gap between %s and %s" % (KEEP_OUT_WEST, KEEP_OUT_EAST))
    keep_out.insert(pya.Box(west.right, min(west.bottom, east.bottom), east.left, max(west.top, east.top)))
    print("layout_picture: keep-out drawn as the gap between %s and %s" % (KEEP_OUT_WEST, KEEP_OUT_EAST))

# WIRES
# The spine's wires are 64 nm wide on M6 and M7, far below one pixel, so they
# are grown to about two pixels. Every other signal wire is drawn faint under
# the macros, which shows the logic band without hiding them.
spine = pya.Region()
wiring = pya.Region()
routed = set()
for layer_index in source.layer_indexes():
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is None:
            continue
        name = str(net).replace("\\", "")
        if name in spine_names:
            spine.insert(shape.polygon)
            routed.add(name)
        else:
            wiring.insert(shape.polygon)
if spine.is_empty():
    fail("%d nets carry %s, but none has a routed wire in %s" % (len(spine_names), SPINE_RULE, def_file))
print("layout_picture: %d of them routed, %d wire shapes" % (len(routed), spine.count()))
print("layout_picture: spine wires span %s" % spine.bbox().to_dtype(source.dbu))

die_box = die.bbox()
pixel = die_box.width() / float(width)
spine = spine.sized(int(pixel))

# PICTURE
picture = pya.Layout()
picture.dbu = source.dbu
picture_top = picture.create_cell(top.name)
layers = [
    (die, 0xffffff, 0x000000, 0, 1),
    (wiring, 0xebebeb, 0xebebeb, 0, 0),
    (lanes, 0x9cc3e6, 0x1f4e79, 0, 1),
    (banks, 0xf4b183, 0x843c0c, 0, 1),
    (keep_out, 0xbfbfbf, 0x404040, 5, 1),
    (spine, 0xe00000, 0xe00000, 0, 1),
]
for number, (region, fill, frame, pattern, line) in enumerate(layers, 1):
    picture_top.shapes(picture.layer(number, 0)).insert(region)
source._destroy()

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for number, (region, fill, frame, pattern, line) in enumerate(layers, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
view.max_hier()

margin = int(4 * pixel)
frame_box = pya.Box(die_box.left - margin, die_box.bottom - margin, die_box.right + margin, die_box.top + margin)
image_width = int(width)
image_height = int(round(image_width * frame_box.height() / float(frame_box.width())))
view.save_image_with_options(image, image_width, image_height, 0, 2, 0, frame_box.to_dtype(picture.dbu), False)
if not os.path.isfile(image) or os.path.getsize(image) == 0:
    fail("no image written to " + image)
print("layout_picture: %s, %d x %d px" % (image, image_width, image_height))
