import os
import re

import pya

# FOREIGN macros are drawn from their LEF, since no GDS is read with the DEF.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_special_routing = False
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False

layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()

# partition names by their placed corner in the DEF
placed = {}
for name, x, y in re.findall(r"- (\S+) corsica_\w+ \+ \w+ \( (-?\d+) (-?\d+) \)", open(os.environ["IMAGE_DEF"]).read()):
    placed[(int(x), int(y))] = name
scale = round(1 / layout.dbu / 1000)

# The picture is drawn from a flat copy: partitions, top cells, registers
# and the top's pins. Via stacks of the supply grid are instances too, and
# taps and fillers say nothing.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("corsica_pb")
layers = {name: picture.layer(number, 0, name) for number, name in
          enumerate(["partition", "cell", "register", "label"], 1000)}
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("corsica_"):
        canvas.shapes(layers["partition"]).insert(box)
        label = placed.get((box.left // scale, box.bottom // scale), name)
        canvas.shapes(layers["label"]).insert(pya.Text(label, pya.Trans(box.center())))
    elif "_ASAP7_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        registers = name.startswith(("SDF", "DFF", "ICG"))
        canvas.shapes(layers["register" if registers else "cell"]).insert(box)
# congestion map: overflowing global-route cells by their overflow, in
# place of the cells
report = os.environ.get("IMAGE_CONGESTION")
if report:
    for name in ["cell", "register"]:
        canvas.shapes(layers[name]).clear()
    for number, name in enumerate(["overflow_low", "overflow_mid", "overflow_high"], 1010):
        layers[name] = picture.layer(number, 0, name)
    pattern = r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for overflow, x0, y0, x1, y1 in re.findall(pattern, open(report).read()):
        name = "overflow_low" if int(overflow) < 5 else "overflow_mid" if int(overflow) < 15 else "overflow_high"
        canvas.shapes(layers[name]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

pin_layers = os.environ.get("IMAGE_LAYERS", "M4 M5 M6 M7").split()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name and info.name.endswith(".PIN") and info.name.split(".")[0] in pin_layers:
        layers[info.name.split(".")[0]] = picture.layer(info)
        canvas.shapes(layers[info.name.split(".")[0]]).insert(top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
colors = {"partition": 0x505060, "cell": 0x2f8f4f, "register": 0xffb040, "label": 0xffffff,
          "overflow_low": 0x3060ff, "overflow_mid": 0xffd020, "overflow_high": 0xff2020,
          "M4": 0xe0e040, "M5": 0xff9020, "M6": 0xff4040, "M7": 0xd060ff}
for name, index in layers.items():
    info = picture.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-font", "2")
die = top.dbbox()
view.set_config("cell-box-visible", "false")
view.zoom_box(die.enlarged(2, 2))
width = int(os.environ.get("IMAGE_WIDTH", "1000"))
view.save_image(os.environ["IMAGE_FILE"], width, int(width * (die.height() + 4) / (die.width() + 4)))
