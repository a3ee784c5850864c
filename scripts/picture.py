# Layout picture for the run records:
#   klayout -zz -r scripts/picture.py -rd layout=PLACED.def -rd lefs="TECH.lef ..." -rd out=PICTURE.png
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

# The kit's cells come from LEF alone and are not drawn, so their outlines
# go into the top cell from the DEF's components: macros and standard cells
# on layers of their own
import re
sizes = {}
for name in lefs.split():
    text = open(name).read()
    for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
        sizes[master] = (float(width), float(height))
cellview = view.active_cellview()
design = cellview.layout()
top = cellview.cell
macro_layer = design.layer(pya.LayerInfo(1000, 0, "MACROS"))
cell_layer = design.layer(pya.LayerInfo(1001, 0, "CELLS"))
text = open(layout).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(
        r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    big = width > 50 and height > 50
    top.shapes(macro_layer if big else cell_layer).insert(box)
view.add_missing_layers()

# Cells and macros as outlines, the fence in orange, supply straps in colour,
# pins in black; routing and vias are left out
styles = {
    "MACROS": (0x404040, 0xc8c8c8, 0),
    "CELLS": (0x70a070, 0x70a070, 0),
    "REGIONS": (0xe08000, 0xe08000, 3),
    "Metal5": (0x2060c0, 0x2060c0, 0),
    "TopMetal1": (0xc04020, 0xc04020, 0),
    "Metal2.PIN": (0x000000, 0x000000, 0),
    "Metal3.PIN": (0x000000, 0x000000, 0),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split(" ")[0].split("@")[0]
    style = styles.get(name)
    node.visible = style is not None
    if style:
        node.frame_color, node.fill_color, node.dither_pattern = style
    layers.next()

view.zoom_fit()
view.save_image(out, 1000, 680)
