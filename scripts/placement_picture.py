#!/usr/bin/env python3
"""Picture of the placed design: standard cells by unit, the SRAMs and the centre column."""

import argparse
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

COLOURS = {
    "elem_align": 0xf58231,
    "chan_est": 0x3cb44b,
    "combiner": 0x4363d8,
    "drain": 0xe6194b,
    "slot_mem": 0x911eb4,
    "ctx_port": 0x00a0b0,
    "cfg": 0xf032e6,
    "wrappers": 0x000000,
    "ports": 0x9a6324,
    "clock_tree": 0x000075,
    "repair": 0x9e9e9e,
    "hold": 0xe0c000,
}
# Taps, fill and decap cover the free rows and would hide the units.
HIDDEN = {"taps", "fill"}
SRAM_MASTER = "fakeram_256x128"


def read_components(path):
    """Placed components of a DEF as (name, master, x, y, orientation) in um, the die box and
    the core's bottom and top."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise unit_map.AttributionError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise unit_map.AttributionError(f"{path}: no units, die area or components")
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(2), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise unit_map.AttributionError(f"{path}: {name} is not placed")
        components.append((name.replace("\\", ""), master, int(place.group(2)) / scale,
                           int(place.group(3)) / scale, place.group(4)))
    if len(components) != int(section.group(1)):
        raise unit_map.AttributionError(f"{path}: {section.group(1)} components declared, {len(components)} read")
    box = [int(value) / scale for value in die.groups()]
    rows = sorted({int(y) / scale for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)})
    if len(rows) < 2:
        raise unit_map.AttributionError(f"{path}: fewer than two rows")
    core = (rows[0], rows[-1] + rows[1] - rows[0])
    return components, box, core


def setting(path, name):
    try:
        with open(path) as handle:
            match = re.search(rf"^\s*set\s+{name}\s+([\d.]+)", handle.read(), re.M)
    except OSError as error:
        raise unit_map.AttributionError(f"cannot read {path}: {error.strerror}")
    if not match:
        raise unit_map.AttributionError(f"{path} sets no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the Verilog written with the DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    try:
        masters = unit_map.read_lef(arguments.lef)
        netlist = unit_map.Netlist(arguments.netlist)
        units = dict(zip(netlist.names, unit_map.attribute(netlist, masters)))
        components, die, core = read_components(arguments.def_file)
        channel = setting(arguments.settings, "sram_channel")
    except unit_map.AttributionError as error:
        print(f"placement_picture: FAIL: {error}")
        return 1

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {key: layout.layer(index + 1, 0) for index, (key, *_rest) in enumerate(unit_map.UNITS)}
    frame = layout.layer(100, 0)
    column = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    label = layout.layer(103, 0)

    # Cells by unit
    srams = []
    unplaced = []
    for name, master, x, y, orientation in components:
        if master not in masters:
            print(f"placement_picture: FAIL: {master} has no LEF size")
            return 1
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        if master == SRAM_MASTER:
            srams.append(box)
            top.shapes(frame).insert(box)
            kind = re.search(r"u_slot_(\d)\.u_(num|est)", name)
            tag = f"{kind.group(2)[0].upper()}{kind.group(1)}" if kind else "?"
            text = pya.DText(tag, pya.DTrans(box.center().x, box.center().y))
            text.halign = pya.Text.HAlignCenter
            text.valign = pya.Text.VAlignCenter
            top.shapes(label).insert(text)
            continue
        unit = units.get(name)
        if unit is None:
            unplaced.append(name)
            continue
        if unit not in HIDDEN:
            top.shapes(layers[unit]).insert(box)
    if unplaced:
        print(f"placement_picture: FAIL: {len(unplaced)} components not in the netlist, such as {unplaced[0]}")
        return 1
    if len(srams) != 8:
        print(f"placement_picture: FAIL: {len(srams)} SRAMs, not 8")
        return 1

    # Centre column, between the channels of the innermost SRAMs
    middle = (die[0] + die[2]) / 2.0
    west = max(box.right for box in srams if box.right <= middle)
    east = min(box.left for box in srams if box.left >= middle)
    column_box = pya.DBox(west + channel, core[0], east - channel, core[1])
    top.shapes(column).insert(column_box)
    top.shapes(outline).insert(pya.DBox(*die))
    print(f"placement_picture: centre column x {column_box.left:.2f} to {column_box.right:.2f} um")

    # Legend under the die
    entries = [(layers[key], name) for key, name, *_rest in unit_map.UNITS if key not in HIDDEN]
    entries += [(frame, "SRAM, E estimate, N numerator"), (column, "centre column")]
    swatch = 6.0
    per_row = 4
    step = (die[2] - die[0]) / per_row
    for index, (layer, name) in enumerate(entries):
        x = die[0] + (index % per_row) * step
        y = die[1] - 6.0 - (index // per_row + 1) * 9.0
        top.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
        text = pya.DText(name, pya.DTrans(x + swatch + 2.0, y + swatch / 2.0))
        text.valign = pya.Text.VAlignCenter
        top.shapes(label).insert(text)

    # Drawing
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()

    def add_layer(layer_index, fill, frame_colour, dither, width=1):
        properties = pya.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = fill
        properties.frame_color = frame_colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    for key, _name, *_rest in unit_map.UNITS:
        if key in HIDDEN:
            continue
        add_layer(layers[key], COLOURS[key], COLOURS[key], 0)
    add_layer(frame, 0x000000, 0x000000, 1, 2)
    add_layer(column, 0x000000, 0x000000, 1, 2)
    add_layer(outline, 0x000000, 0x606060, 1, 1)
    # a white frame hides the origin mark of each label
    add_layer(label, 0xffffff, 0xffffff, 1, 1)

    drawing = top.dbbox().enlarged(4.0, 2.0)
    height = round(arguments.width * drawing.height() / drawing.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, drawing, False)
    print(f"placement_picture: {arguments.png}, {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
