"""Picture of clk_core's tree from the edges that clock_tree_edges.tcl writes.

Run as: klayout -zz -r scripts/clock_tree_picture.py -rd edges=FILE -rd png=FILE -rd width=PIXELS
Each edge is drawn straight from a clock cell to a load, so the picture shows
the tree's topology, not its routed wires: red for the first four levels from
the port, dark blue for the next four, light blue below, green into a clock
gate and grey into a register or SRAM.
"""
import os

import pya

# Classes of edges, drawn in this order with their colours and widths in um
styles = [
    ("outline", "#000000", 0.0),
    ("sink", "#c8c8c8", 0.15),
    ("gated", "#2ca02c", 0.6),
    ("lower", "#9ecae1", 0.4),
    ("middle", "#1f77b4", 0.8),
    ("upper", "#d62728", 1.4),
]

rows = []
with open(edges) as table:
    header = table.readline().split()
    if header != ["level", "kind", "x1", "y1", "x2", "y2"]:
        raise RuntimeError(f"clock_tree_picture: {edges} has no edge table")
    for line in table:
        fields = line.split()
        if len(fields) != 6:
            raise RuntimeError(f"clock_tree_picture: unparsed line in {edges}: {line!r}")
        rows.append((int(fields[0]), fields[1], *map(float, fields[2:])))
if not any(kind == "die" for _, kind, *_ in rows):
    raise RuntimeError(f"clock_tree_picture: {edges} gives no die")

# Levels from the port: the first four, the next four, and the rest

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("clock_tree")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}
widths = {name: width for name, _, width in styles}

def line(name, x1, y1, x2, y2):
    path = pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y2)], widths[name])
    cell.shapes(layers[name]).insert(path)

for level, kind, x1, y1, x2, y2 in rows:
    if kind in ("die", "macro"):
        box = pya.DBox(x1, y1, x2, y2)
        cell.shapes(layers["outline"]).insert(pya.DPath([box.p1, pya.DPoint(x2, y1), box.p2, pya.DPoint(x1, y2), box.p1], 0.4))
    elif kind in ("sink", "sram"):
        line("sink", x1, y1, x2, y2)
    elif kind == "gate":
        line("gated", x1, y1, x2, y2)
    elif level < 4:
        line("upper", x1, y1, x2, y2)
    elif level < 8:
        line("middle", x1, y1, x2, y2)
    else:
        line("lower", x1, y1, x2, y2)

drawing = png + ".gds"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
colours = {index + 1: colour for index, (_, colour, _) in enumerate(styles)}
shown = view.cellview(0).layout()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = shown.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    colour = colours.get(info.layer) if info is not None else None
    if colour is not None:
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        view.set_layer_properties(layer, props)
    layer.next()
box = shown.top_cell().dbbox()
pixels = int(width)
view.zoom_box(box.enlarged(2.0, 2.0))
view.save_image(png, pixels, max(1, round(pixels * box.height() / box.width())))
os.remove(drawing)
