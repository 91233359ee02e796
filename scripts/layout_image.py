# PIGNUT-TDE layout picture

# run: klayout -zz -r scripts/layout_image.py -rd boxes=BOXES.txt -rd out=PICTURE.png
import pya

# colours by unit
colours = {
    "die": 0x000000, "core": 0x808080, "macro": 0x4a4a8c, "pin": 0xd00000, "tap": 0xe8e8e8,
    "u_capture": 0xe6194b, "u_fifo": 0xf58231, "u_ring": 0x911eb4, "u_corr": 0x3cb44b,
    "u_dft": 0x4363d8, "u_fit": 0xf032e6, "u_seq": 0x9a6324, "u_regs": 0x469990,
    "u_clocks": 0x000075, "top": 0xa9a9a9,
}

# draw the boxes, one layer a kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pignut_tde")
layers = {}
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        box = pya.DBox(*map(float, numbers))
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 2.0))
        else:
            top.shapes(layers[kind]).insert(box)
print("read", boxes)

# show the layers, taps first so that the logic lies on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
order = ["tap", "core", "die", "macro", "top", "u_clocks", "u_capture", "u_fifo", "u_ring", "u_corr", "u_dft",
         "u_fit", "u_seq", "u_regs", "pin"]
for kind in order:
    if kind not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[kind] + 1}/0@{index + 1}"
    properties.source_layer_index = layers[kind]
    properties.source_cellview = index
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# write the picture
view.save_image(out, 1500, 1030)
print("wrote", out)
