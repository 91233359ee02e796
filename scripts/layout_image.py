# PIGNUT-TDE layout picture

# run: klayout -zz -r scripts/layout_image.py -rd placed=PLACED.def -rd lefs="TECH.lef CELLS.lef ..." -rd out=PICTURE.png
import pya

# read the placed DEF with its LEF views
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(placed, options, True)
print("read", placed)

# show every level on a white ground
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# write the picture
view.save_image(out, 1600, 1080)
print("wrote", out)
