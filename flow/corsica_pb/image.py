import os
import pya

lefs = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_routing_blockages = False
lefdef.produce_obstructions = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
layout = view.active_cellview().layout()

# outlines, pins and the top's routing and power layers
colors = {"OUTLINE": 0x808080, "M1": 0x3050ff, "M2": 0x30c0ff, "M3": 0x40d040, "M4": 0xd0d040,
          "M5": 0xff9020, "M6": 0xff3030, "M7": 0xd040d0, "M8": 0x6060a0, "M9": 0x9090c0}
shown = os.environ.get("IMAGE_LAYERS", "OUTLINE M4 M5 M6 M7").split()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name.split(".")[0] if info.name else ""
    if name not in shown:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.fill_color = colors.get(name, 0xffffff)
    properties.frame_color = colors.get(name, 0xffffff)
    properties.dither_pattern = 5 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "1200"))
box = layout.top_cell().dbbox()
view.save_image(os.environ["IMAGE_FILE"], width, int(width * box.height() / box.width()))
