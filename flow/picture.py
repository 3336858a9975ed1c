import pya

colours = {
    "die": 0x808080, "core": 0x404040, "macro": 0x3060c0, "blockage": 0xc03030, "fence": 0xffffff, "pin": 0xffff00,
    "u_ctrl": 0xe08030, "u_meta": 0xd040d0, "u_stage": 0x40c040, "u_bank": 0xff2020, "u_sched": 0x30d0d0,
    "u_xbar": 0xe0e040, "u_opnd": 0x9070ff, "u_core": 0xffffff, "u_axi": 0xffffff, "other": 0xa0a0a0,
}
# klayout -zz -r flow/picture.py -rd build=FOLDER
folder = build + "/reports"
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ogu")
indices = {}
with open(folder + "/5_place_shapes.txt") as shapes:
    for line in shapes:
        name, x1, y1, x2, y2 = line.split()
        if name not in indices:
            indices[name] = layout.layer(len(indices) + 1, 0, name)
        top.shapes(indices[name]).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, index in indices.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    colour = colours.get(name, 0xa0a0a0)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "core", "fence") else 0
    properties.width = 2 if name == "fence" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.bbox()
width = 800
height = int(width * box.height() / box.width()) + 10
view.save_image(folder + "/5_place.png", width, height)
