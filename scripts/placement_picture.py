"""Small PNG of a placed chip, cells coloured by region (klayout -zz -r, or $PYTHON_EXE).

Reads the boxes that placement_groups.py writes: bank logic red, the east
logic green, other named units blue, unnamed gates grey, reset tree black."""

import os

import pya

kinds = [
    ("die", "#ffffff"),
    ("macro", "#d9822b"),
    ("pad", "#8c8c8c"),
    ("other", "#c0c0c0"),
    ("unit", "#4a7fc1"),
    ("bank", "#c02020"),
    ("east", "#20a040"),
    ("reset", "#000000"),
]
size = int(os.environ.get("KATUN_WIDTH", "600"))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(kinds)}
with open(os.environ["KATUN_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for index, (name, color) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["KATUN_PNG"], size, size)
