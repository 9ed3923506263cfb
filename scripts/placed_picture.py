import pya

kinds = ["die", "partition", "macro", "cell", "port0", "port1", "port2", "port3"]
colours = {"die": 0x000000, "partition": 0x4060c0, "macro": 0xe08020, "cell": 0x20a040,
           "port0": 0x3070d0, "port1": 0xc04060, "port2": 0x8050c0, "port3": 0x30a0a0}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placed")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.DBox(*map(float, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, kind in enumerate(kinds, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
