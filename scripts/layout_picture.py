"""Small PNG of a placed level from its DEF, for the runs folder (klayout -zz -r).

Instances are redrawn as filled boxes by kind (standard cells, SRAMs, the
matcher, pads), so that the floorplan reads at a few hundred pixels."""

import os

import pya

def_path = os.environ["KATUN_DEF"]
png_path = os.environ["KATUN_PNG"]
lef_files = os.environ["KATUN_LEFS"].split()
width = int(os.environ.get("KATUN_WIDTH", "800"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# One layer a kind, in drawing order
kinds = [
    ("die", "#f0f0f0"),
    ("cell", "#4a7fc1"),
    ("pad", "#8c8c8c"),
    ("sram", "#d9822b"),
    ("match", "#3a9b5c"),
]
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0) for index, (name, _) in enumerate(kinds)}

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        kind = "sram"
    elif name == "katun_match":
        kind = "match"
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif name.startswith(("sg13g2_fill", "sg13g2_decap", "VIA")):
        continue
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "picture"
for position, (name, color) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{position + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
