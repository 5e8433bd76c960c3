# Layout picture of a placed block from its DEF, for runs/
# Usage: klayout -zz -rd layout=X.def -rd lefs="a.lef b.lef" -rd png=X.png -rd width=600 -r picture.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
box = view.box()
pixels = int(width)
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
