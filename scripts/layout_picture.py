# Layout picture of a placed or routed DEF: cells, macros and signal pins. Filler cells
# are left out, so that a routed block shows its placement density as a placed one does.
# Run as: klayout -zz -r scripts/layout_picture.py -rd design=FILE.def -rd image=FILE.png
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lef_files = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_128x64.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, name) for name in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Instances become plain boxes in a picture of their own, so that it shows placement
# density rather than cell names.
picture = pya.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell("picture")
layers = {name: picture.layer(pya.LayerInfo(index, 0, name))
          for index, name in enumerate(("DIE", "CELLS", "TAPS", "MACROS", "PINS"), start=1)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "FILLER")):
        continue
    if name.startswith(("fakeram", "fakeregfile")):
        kind = "MACROS"
    elif name.startswith("TAPCELL"):
        kind = "TAPS"
    else:
        kind = "CELLS"
    sheet.shapes(layers[kind]).insert(instance.bbox())
for index in layout.layer_indexes():
    if layout.get_info(index).name in ("M4.PIN", "M5.PIN"):
        sheet.shapes(layers["PINS"]).insert(top.shapes(index))
for edge in pya.Polygon(top.bbox()).each_edge():
    sheet.shapes(layers["DIE"]).insert(pya.Path([edge.p1, edge.p2], 200))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
styles = {
    "DIE": (0x000000, 0x000000, 0),
    "CELLS": (0x3050a0, 0x3050a0, 0),
    "TAPS": (0x9098a8, 0x9098a8, 0),
    "MACROS": (0x707070, 0xd8c090, 0),
    "PINS": (0xe02020, 0xe02020, 0),
}
for name, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.frame_color, node.fill_color, node.dither_pattern = styles[name]
    node.transparent = False
    node.visible = True
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 1600, 820)
