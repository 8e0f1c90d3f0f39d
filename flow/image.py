import pya

colors = {
    "logic": 0x909090,
    "buffer": 0x40a040,
    "flop": 0xd08020,
    "macro": 0x3050c0,
    "keepout": 0xc03030,
    "strap": 0xa040c0,
    "pin": 0xff3030,
    "die": 0xffffff,
}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(colors)}
with open(shapes) as listing:
    for line in listing:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    kind = list(colors)[properties.source_layer - 1]
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("die", "strap") else 0
    node.next()
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()

box = canvas.dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(image, width, height)
