"""Layout picture from the boxes that picture_boxes.py wrote (klayout -zz)."""

import pya

boxes_file = globals()["boxes_file"]
png_file = globals()["png_file"]

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("fsync")
palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0x76b7b2, 0xedc948, 0xb07aa1, 0xff9da7, 0x9c755f, 0xbab0ac]
styles = {"die": 0x000000, "band": 0xe8e8e8, "macro": 0xe15759, "pin": 0x000000}
layers = {}

for text in open(boxes_file):
    kind, *numbers = text.split()
    if kind not in layers:
        layers[kind] = picture.layer(pya.LayerInfo(len(layers) + 1, 0))
        if kind not in styles:
            styles[kind] = palette[(len(styles) - 4) % len(palette)]
    box = pya.DBox(*map(float, numbers))
    if kind == "die":
        frame = pya.Region(box.to_itype(picture.dbu))
        frame -= pya.Region(box.enlarged(-0.3, -0.3).to_itype(picture.dbu))
        canvas.shapes(layers[kind]).insert(frame)
    else:
        canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
# bands first, so cells and macros are drawn over them
order = sorted(layers, key=lambda kind: (kind != "band", kind == "pin"))
for kind in order:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[kind]).layer}/0@{index + 1}"
    node.name = kind
    node.fill_color = styles[kind]
    node.frame_color = styles[kind]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1500, 1000)
print(f"picture: wrote {png_file} ({', '.join(k for k in layers if k.startswith('cell:'))})")
