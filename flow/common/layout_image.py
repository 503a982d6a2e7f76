import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes", help="kind and box of each placed object, from placement_boxes.tcl")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# KIND COLOURS
colours = {
    "die": 0x202020,
    "memory": 0x9a9a9a,
    "logic": 0x2e8b57,
    "buffer": 0xe0a020,
    "flop": 0x3060d0,
    "pin": 0xd02020,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, 1)}

with open(args.boxes) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "pin":
            # Pins are a few tracks long, so they are drawn 2 um deep to show.
            x2 = max(x2, x1 + 2.0)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.show_layout(layout, False)
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

box = top.dbbox()
view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
