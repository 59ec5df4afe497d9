import pya

palette = [0xe6194b, 0x3cb44b, 0xffa000, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a9a00,
           0x469990, 0xdcbeff, 0x9a6324, 0x800000, 0x808000, 0x000075, 0xa9a9a9, 0x5aaa5a, 0xff6060,
           0x00a0a0, 0x7070ff, 0xc0c000, 0x40c0ff, 0xa05050, 0x60e0a0, 0xb0b0ff]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dem")
layers = {}
with open(boxes) as text:
    for line in text:
        kind, *corners = line.split("\t")
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
units = sorted(kind for kind in layers if kind.startswith("cell:"))
styles = {"die": (0x000000, 1), "core": (0x808080, 1), "macro": (0x303030, 0), "pin": (0xd00000, 0)}
styles.update({unit: (palette[index % len(palette)], 0) for index, unit in enumerate(units)})
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = layout.get_info(properties.layer_index()).name
    color, pattern = styles[kind]
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.save_image(png, 3200, 900)

# the colour key beside the picture
with open(png.replace(".png", "_key.txt"), "w") as key:
    for unit in units:
        key.write("#%06x %s\n" % (styles[unit][0], unit[5:]))
