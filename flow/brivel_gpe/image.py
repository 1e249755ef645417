# ============================================================================
# image.py : KLayout picture of the brivel_gpe top level's cells, fillers left out
# ============================================================================

import os
import re
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
block_lef = os.path.join(os.environ["BLOCK_VIEWS"], "gpe_pipe.lef")
flavours = ["L", "R", "SL"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [kit + "asap7_tech_1x_201209.lef"] + \
    [kit + "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in flavours] + \
    [block_lef]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.produce_routing = False

# Cell outlines from the LEF sizes, since the abstracts draw no shapes here
sizes = {}
for name in lefdef.lef_files[1:]:
    with open(name) as lef:
        master = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

source = pya.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()
scale = source.dbu

# Routing blockages mark the monitor, and regions the slice areas
with open(os.environ["DEF"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
number = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
keep_outs = set(re.findall(r"- LAYER M\d+\s+RECT " + number + r"\s*" + number, text))
regions = re.findall(r"- (\w+)\s+" + number + r"\s*" + number, text.split("REGIONS")[1]) \
    if "\nREGIONS" in text else []


def box_of(corners):
    lx, ly, ux, uy = [int(value) / units / scale for value in corners]
    return pya.Box(int(lx), int(ly), int(ux), int(uy))


# Drawing layers
picture = pya.Layout()
picture.dbu = scale
canvas = picture.create_cell(top.name)
colours = {
    "die":        "#202020",
    "regions":    "#fff0c0",
    "partitions": "#3f6fbf",
    "keep_out":   "#d02020",
    "taps":       "#d8d8d8",
    "cells":      "#505050",
    "pins":       "#20a020",
}
layers = {}
for name in colours:
    layers[name] = picture.layer(pya.LayerInfo(len(layers) + 1, 0, name))

canvas.shapes(layers["die"]).insert(top.bbox())
for name, *corners in regions:
    canvas.shapes(layers["regions"]).insert(box_of(corners))
for corners in keep_outs:
    canvas.shapes(layers["keep_out"]).insert(box_of(corners))

for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = instance.trans * pya.Box(0, 0, int(width / scale), int(height / scale))
    if name.startswith("FILLER"):
        continue
    if name == "gpe_pipe":
        canvas.shapes(layers["partitions"]).insert(box)
    elif name.startswith("TAPCELL"):
        canvas.shapes(layers["taps"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box)

# Pins of the top, enlarged to be seen at this scale
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox().enlarged(int(1.5 / scale), int(1.5 / scale))
            canvas.shapes(layers["pins"]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for name in colours:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (layers[name] + 1)
    properties.fill_color = 0xff000000 | int(colours[name][1:], 16)
    properties.frame_color = 0xff000000 | int(colours[name if name != "regions" else "die"][1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 2400, 860)
