# klayout -zz -r flow/picture.py -rd boxes=FILE -rd out=PNG -rd width=PIXELS
import klayout.db as kdb
import klayout.lay as lay

colors = {"die": 0x000000, "cell": 0x3a6fc4, "tap": 0x3a6fc4, "macro": 0xc98a2b, "strap": 0x2e9e5b, "pin": 0xd02020}
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(n) for n in numbers)
        top.shapes(layers[kind]).insert(kdb.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, color in colors.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = {"die": 1, "macro": 0, "strap": 0, "pin": 0}.get(kind, 0)
    node.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
outline = top.dbbox()
pixels = int(width)
view.save_image_with_options(out, pixels, int(pixels * outline.height() / outline.width()), 0, 0, 0,
                             outline.enlarged(1.0, 1.0), False)
