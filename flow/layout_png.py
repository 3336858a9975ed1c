# klayout -zz -rd gds=FILE -rd lyp=FILE -rd out=FILE -r flow/layout_png.py
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.active_cellview().layout().top_cell().bbox()
width = 800
height = int(width * box.height() / box.width()) + 20
view.save_image(out, width, height)
print(f"{out}: {width} x {height} pixels")
