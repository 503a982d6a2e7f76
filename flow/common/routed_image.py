import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("boxes", help="kind and box of each placed object, from placement_boxes.tcl")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# LAYER COLOURS
# GDS numbers of the platform's layer map, lower metals first so that the
# upper ones are drawn over them
metals = {
    (20, 0): 0x4f8fd0,
    (30, 0): 0x3cb371,
    (40, 0): 0xd0a030,
    (50, 0): 0xc05050,
    (60, 0): 0x8a5cc0,
}
memory_layer = (200, 0)

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# The memories are black boxes in the GDS, so their outlines come from the
# database. They are drawn last, as frames.
memories = layout.layer(*memory_layer)
with open(args.boxes) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind == "memory":
            x1, y1, x2, y2 = (float(value) for value in corners)
            top.shapes(memories).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for (number, datatype), colour in list(metals.items()) + [(memory_layer, 0x202020)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.width = 2 if (number, datatype) == memory_layer else 0
    node.dither_pattern = 1 if (number, datatype) == memory_layer else 0
    node.transparent = (number, datatype) != memory_layer
    view.insert_layer(view.end_layers(), node)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

box = top.dbbox()
view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
