"""Layout picture of a GDS, for the run records and the README.

Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS
Only M4, M6, M7 and the outlines are drawn: the cell layers would cover the
core in one colour, and the supply mesh on M8 and M9 would hide the rest.
"""
import pya

shown = {(40, 0), (60, 0), (70, 0), (235, 0)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layout = view.cellview(0).layout()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()
box = layout.top_cell().bbox()
pixels = int(width)
height = max(1, round(pixels * box.height() / box.width()))
view.zoom_box(pya.DBox(box) * layout.dbu)
view.save_image(png, pixels, height)
