# PIGNUT-TDE routed layout picture

# run: klayout -zz -r scripts/routed_image.py -rd gds=6_final.gds -rd out=PICTURE.png
import pya

# metal layers of the kit's GDS, lowest first
metals = [
    ("met1", 68, 20, 0x6a8fd0), ("met2", 69, 20, 0xd06a6a), ("met3", 70, 20, 0x6ad07a),
    ("met4", 71, 20, 0xc8a030), ("met5", 72, 20, 0x9a60c0),
]

# read the GDS
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
print("read", gds, "top", top.name)

# show the metals, each half transparent, with the outline of every SRAM
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for name, number, datatype, colour in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# write the picture
view.save_image(out, 1500, 1030)
print("wrote", out)
