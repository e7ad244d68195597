# klayout -zz -r flow/zoom.py -rd gds=FILE -rd out=PNG -rd window="X1 Y1 X2 Y2" -rd width=PIXELS
# M2 blue, M3 green, M4 red, M5 purple
import klayout.db as kdb
import klayout.lay as lay

x1, y1, x2, y2 = (float(value) for value in window.split())
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for layer, color in ((20, 0x3060ff), (30, 0x20a020), (40, 0xff4040), (50, 0xb000b0)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
pixels = int(width)
view.save_image_with_options(out, pixels, int(pixels * (y2 - y1) / (x2 - x1)), 0, 0, 0, kdb.DBox(x1, y1, x2, y2), False)
