"""Picture of a routed GDS: signal metals M2 to M7 in colour, the die outline
in black (klayout -zz -rd gds_file=... -rd png_file=... [-rd width=1800])."""

import pya

gds_file = globals()["gds_file"]
png_file = globals()["png_file"]
width = int(globals().get("width", "1800"))

# ASAP7 stream numbers, from the platform's layer map
LAYERS = [
    ("M2", 20, "#4e79a7"),
    ("M3", 30, "#59a14f"),
    ("M4", 40, "#f28e2b"),
    ("M5", 50, "#b07aa1"),
    ("M6", 60, "#e15759"),
    ("M7", 70, "#76b7b2"),
]

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top is None:
    raise RuntimeError(f"{gds_file} has no single top cell")
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()
for name, number, rgb in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = int(rgb[1:], 16)
    node.frame_color = int(rgb[1:], 16)
    node.width = 0
    node.dither_pattern = 0
    node.transparent = True
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = f"235/0@{index + 1}"
outline.name = "die"
outline.frame_color = 0
outline.fill_color = 0
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, height)
print(f"gds picture: {png_file} ({width} x {height}) of {top.name}, {box.width():.3f} x {box.height():.3f} um")
