# klayout -zz -r flow/picture.py -rd boxes=FILE -rd out=PNG -rd width=PIXELS [-rd labels="KIND ..."]
import klayout.db as kdb
import klayout.lay as lay

labels = globals().get("labels", "").split()

# drawing order, bottom first
colors = {
    "cell": 0x3a6fc4, "tap": 0x3a6fc4, "macro": 0xc98a2b, "strap": 0x2e9e5b,
    "M1": 0x909090, "M2": 0x3060ff, "M3": 0x20a020, "M4": 0xff4040, "M5": 0xb000b0,
    "M7": 0xe0309a, "M6": 0x0a7f8c, "macro_pin": 0x6b3a00, "pin": 0xd02020, "die": 0x000000,
}
names = {"cell": "cells", "macro": "macros", "strap": "power straps", "pin": "pins"}
wire_kinds = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# gcell load steps, upper bounds as a fraction of capacity, the last one overflow
load_steps = [(0.5, 0xd9e8f5), (0.6, 0x9ecae1), (0.7, 0x6baed6), (0.8, 0x74c476), (0.9, 0xfdd835),
              (0.95, 0xfd8d3c), (1.0, 0xe6550d), (float("inf"), 0x8b0000)]
load_names = ["<50%", "50-60%", "60-70%", "70-80%", "80-90%", "90-95%", "95-100%", ">100%"]
for i, (_, color) in enumerate(load_steps):
    colors["load%d" % i] = color
    names["load%d" % i] = load_names[i]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
texts = layout.layer(100, 0)
shapes = {}
area = None
with open(boxes) as handle:
    for line in handle:
        kind, *fields = line.split()
        box = kdb.DBox(*(float(n) for n in fields[:4]))
        if kind == "window":
            area = box
            continue
        if kind != "die" and area is not None:
            box = box & area
            if box.empty() or box.area() == 0:
                continue
        if kind == "gcell":
            load = float(fields[4])
            kind = "load%d" % next(i for i, (bound, _) in enumerate(load_steps) if load <= bound)
        if kind == "die" and area is None:
            area = box
        shapes.setdefault(kind, []).append(box)
        if kind in labels and len(fields) > 4:
            top.shapes(texts).insert(kdb.DText(fields[4], kdb.DTrans(kdb.DVector(box.center()))))

# Under wires, cells and macros are drawn in lighter colors so that the wires stay visible.
wires = [kind for kind in wire_kinds if kind in shapes]
if wires:
    colors["cell"] = colors["tap"] = 0x9db4dc
    colors["macro"] = 0xf2d7a8
    colors["strap"] = 0xc4dccb

# A gcell map draws its macros in grey over the loads, since the router has no free track there.
loads = ["load%d" % i for i in range(len(load_steps))]
if any(kind in shapes for kind in loads):
    colors["macro"] = 0x8c8c8c
    legend = loads + ["macro"]
else:
    legend = [kind for kind in ["cell", "macro", "strap"] + wires if kind in shapes]

# legend strip below the drawn area
step = area.width() / max(len(legend), 6)
height = 0.025 * area.width()
for i, kind in enumerate(legend):
    box = kdb.DBox(area.left + i * step, area.bottom - 2.5 * height, area.left + i * step + height * 1.5,
                   area.bottom - 1.5 * height)
    shapes.setdefault(kind, []).append(box)
    top.shapes(texts).insert(kdb.DText(names.get(kind, kind), kdb.DTrans(kdb.DVector(box.right + 0.2 * height,
                                                                                        box.bottom))))
area = kdb.DBox(area.left - 0.01 * area.width(), area.bottom - 3 * height, area.right + 0.01 * area.width(),
                area.top + 0.01 * area.width())

order = loads + list(colors)
layers = {}
for number, kind in enumerate(dict.fromkeys(order)):
    if kind in shapes:
        layers[kind] = layout.layer(number + 1, 0)
        for box in shapes[kind]:
            top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 2 if kind == "die" else 0
    if kind == "macro":
        node.frame_color = 0x5a4630
        node.width = 2
    view.insert_layer(view.end_layers(), node)
if not top.shapes(texts).is_empty():
    node = lay.LayerPropertiesNode()
    node.source = f"100/0@{index + 1}"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)

pixels = int(width)
view.save_image_with_options(out, pixels, int(pixels * area.height() / area.width()), 0, 0, 0, area, False)
