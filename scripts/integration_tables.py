#!/usr/bin/env python3
"""Write the tables of the integration notes from the hand-off views and the sign-off report."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_timing  # noqa: E402
import scan_flush  # noqa: E402
from port_timing import Unreadable  # noqa: E402

EDGE_TOLERANCE = 0.5


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    for row in cells:
        if not row[0]:
            raise Unreadable("a table row with an empty first cell")
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def section(name, body):
    return f".. begin {name}\n\n{body.rstrip()}\n\n.. end {name}\n"


def ps(value):
    return f"{value:.1f}"


# Port timing

def port_sections(views, design, slew):
    models = [(corner, os.path.join(views, f"{design}_{corner}.lib")) for corner in ("SS", "FF")]
    measured, failures = port_timing.measure(models, os.path.join(views, f"{design}.func.sdc"),
                                             os.path.join(views, f"{design}.shift.sdc"), slew)
    if failures:
        raise Unreadable("; ".join(failures))

    loads = sorted(set(port_timing.read_sdc(os.path.join(views, f"{design}.func.sdc"))["load"].values()))
    arcs = [f"Read at {slew:g} ps of transition on the clock and data pins and at the outputs' load in the "
            f"functional constraints ({', '.join(f'{load:g}' for load in loads)} fF).\n"]
    for corner, (results, _, _) in measured.items():
        rows = []
        for result in results:
            def figure(key):
                return f"{ps(result[key][0])} ({result[key][1]})" if result[key] else "none"
            rows.append([result["interface"], result["clock"], figure("setup"), figure("hold"),
                         figure("early"), figure("late")])
        arcs.append(f"At {corner}:\n\n" + table(
            ["Interface", "Clock", "Setup (ps)", "Hold (ps)", "Clock to output, min (ps)", "max (ps)"], rows))
    static = sorted({pin for results, _, _ in measured.values() for result in results for pin in result["static"]})
    if static:
        arcs.append(f"The models carry no arc on {', '.join(f'``{pin}``' for pin in static)}, which the "
                    "functional constraints hold constant.\n")

    rows = []
    ss_rows = measured["SS"][2]
    ff_rows = measured["FF"][2]
    for ss, ff in zip(ss_rows, ff_rows):
        if (ss["interface"], ss["direction"], ss["clock"]) != (ff["interface"], ff["direction"], ff["clock"]):
            raise Unreadable("the SS and FF models give different interfaces or clocks")
        rows.append([ss["interface"], ss["direction"], ss["clock"], ss["mode"], ps(ss["period"]), ps(ss["budget"]),
                     f"{ps(ss['share'])} ({ss['pin']})", ps(ss["left"]), ps(ff["left"]),
                     ps(min(ss["hold_left"], ff["hold_left"]))])
    budget = table(["Interface", "Dir", "Clock", "Mode", "Period", "Budget", "Block at SS", "Left at SS",
                    "Left at FF", "Hold left, worse corner"], rows)

    insertion = {corner: values[1] for corner, values in measured.items()}
    return "\n".join(arcs), budget, insertion


def insertion_section(insertion, report, slew):
    figures = report.get("figures", {})
    rows = []
    for clock in port_timing.CLOCKS:
        for corner in ("SS", "FF"):
            low, high = insertion[corner][(clock, "min")], insertion[corner][(clock, "max")]
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise Unreadable(f"the sign-off report has no figure {key}")
            rows.append([clock, corner, ps(low), ps(high), ps((low + high) / 2), ps(figures[key] * 1000)])
    return (f"Rising edge at the clock pin, with {slew:g} ps of transition there. The last column is the sign-off "
            "mean arrival at the port registers, which also counts the SDC's driving cell at the clock pin.\n\n"
            + table(["Clock", "Corner", "Min tree path (ps)", "Max tree path (ps)", "Midpoint (ps)",
                     "Sign-off mean (ps)"], rows))


# Abstract

def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes(body, f"pin {name}"))
    obstructions = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if not pins or not obstructions:
        raise Unreadable(f"{path}: no pins or no OBS")
    return width, height, pins, shapes(obstructions.group(1), "OBS")


def shapes(body, what):
    found = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if match := re.match(r"LAYER (\S+) ;", line):
            layer = match.group(1)
        elif line.startswith("RECT"):
            values = re.findall(r"-?[\d.]+", line)
            if layer is None or len(values) != 4:
                raise Unreadable(f"{what}: unparsed line {line!r}")
            found.append((layer, *map(float, values)))
        elif line.startswith(("POLYGON", "VIA")):
            raise Unreadable(f"{what}: {line.split()[0]} shapes are not read")
    return found


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    raise Unreadable(f"a pin shape at ({x0}, {y0}) lies on no edge")


def pin_section(width, height, pins):
    groups = [(name, inputs + outputs) for name, inputs, outputs in port_timing.INTERFACES]
    groups += [("Clocks", port_timing.CLOCKS), ("Resets", port_timing.RESETS)]
    placed = {}
    for name, (use, rects) in pins.items():
        if use != "SIGNAL":
            continue
        group = next((label for label, ports in groups if port_timing.base(name) in ports), None)
        if group is None:
            raise Unreadable(f"pin {name} belongs to no interface")
        if not rects:
            raise Unreadable(f"pin {name} has no shape")
        for rect in rects:
            edge, position = edge_of(rect, width, height)
            entry = placed.setdefault((group, edge), {"pins": set(), "layers": set(), "positions": []})
            entry["pins"].add(name)
            entry["layers"].add(rect[0])
            entry["positions"].append(position)
    rows = []
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    for label, _ in groups:
        edges = sorted((edge for group, edge in placed if group == label), key=order.get)
        if not edges:
            raise Unreadable(f"{label} has no pin in the abstract")
        for edge in edges:
            entry = placed[(label, edge)]
            rows.append([label, edge, len(entry["pins"]), ", ".join(sorted(entry["layers"])),
                         f"{min(entry['positions']):.2f} to {max(entry['positions']):.2f}"])
    return (f"The outline is {width:g} x {height:g} um. Spans are pin centres, measured from the west end of the "
            "north and south edges and from the south end of the west and east edges.\n\n"
            + table(["Interface", "Edge", "Pins", "Layers", "Span (um)"], rows))


def supply_section(width, height, pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise Unreadable(f"the abstract has no supply pin {name}")
        use, rects = pins[name]
        if use not in ("POWER", "GROUND"):
            raise Unreadable(f"{name} is a {use} pin, not a supply")
        for layer in sorted({rect[0] for rect in rects}):
            on_layer = sorted(rect for rect in rects if rect[0] == layer)
            widths = {round(rect[3] - rect[1], 3) for rect in on_layer}
            vertical = all(rect[4] - rect[2] > rect[3] - rect[1] for rect in on_layer)
            starts = sorted(rect[1] if vertical else rect[2] for rect in on_layer)
            pitches = {round(second - first, 3) for first, second in zip(starts, starts[1:])}
            if len(widths) != 1 or len(pitches) > 1:
                raise Unreadable(f"{name} on {layer}: straps of several widths or pitches")
            spans = {(rect[2], rect[4]) if vertical else (rect[1], rect[3]) for rect in on_layer}
            rows.append([name, use.lower(), layer, "north-south" if vertical else "east-west", len(on_layer),
                         f"{widths.pop():g}", f"{pitches.pop():g}" if pitches else "one strap",
                         f"{starts[0]:g} to {starts[-1]:g}",
                         ", ".join(f"{low:g} to {high:g}" for low, high in sorted(spans))])
    return table(["Pin", "Use", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "First to last (um)",
                  "Extent (um)"], rows)


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[2], rect[4]) for rect in rects if rect[1] <= left and rect[3] >= right)
        covered = 0.0
        low = high = None
        for start, end in spans:
            if high is None or start > high:
                covered += (high - low) if high is not None else 0.0
                low, high = start, end
            else:
                high = max(high, end)
        covered += (high - low) if high is not None else 0.0
        area += covered * (right - left)
    return area


def obstruction_section(width, height, obstructions):
    rows = []
    outline = width * height
    layers = []
    for rect in obstructions:
        if rect[0] not in layers:
            layers.append(rect[0])
    for layer in layers:
        rects = [rect for rect in obstructions if rect[0] == layer]
        whole = any(rect[1] <= 0 and rect[2] <= 0 and rect[3] >= width and rect[4] >= height for rect in rects)
        share = 100.0 if whole else 100.0 * union_area(rects) / outline
        rows.append([layer, len(rects), "whole outline" if whole else f"{share:.1f}%"])
    return table(["Layer", "Shapes", "Blocked"], rows)


# Sign-off report

def report_items(report, check):
    entry = report.get("checks", {}).get(check)
    if not entry:
        raise Unreadable(f"the sign-off report has no check {check}")
    if entry.get("status") != "pass":
        raise Unreadable(f"the sign-off report's {check} check is {entry.get('status')}")
    return entry


def supply_figures(report):
    power = report_items(report, "power")
    drop = report_items(report, "ir")
    figures = report.get("figures", {})
    names = [("power_mw", "total"), ("clock_power_mw", "clock network"), ("sequential_power_mw", "registers"),
             ("combinational_power_mw", "logic"), ("macro_power_mw", "SRAMs")]
    rows = []
    for key, label in names:
        if key not in figures:
            raise Unreadable(f"the sign-off report has no figure {key}")
        rows.append([f"power, {label}", f"{figures[key]:.2f} mW"])
    parts = sum(figures[key] for key, _ in names[1:])
    if abs(parts - figures["power_mw"]) > 0.01:
        raise Unreadable(f"the power groups add up to {parts:.2f} mW, not the total of {figures['power_mw']:.2f} mW")
    source = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if source is None:
        raise Unreadable("the sign-off report's power check has no total")
    for rail in ("VDD", "VSS"):
        item = next((item for item in drop["items"] if item["name"] == f"drop/{rail}"), None)
        if item is None:
            raise Unreadable(f"the sign-off report has no drop of {rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d., ]+)\)", item["text"])
        if not match:
            raise Unreadable(f"unparsed drop of {rail}: {item['text']!r}")
        percent, limit, millivolts, instance, place = match.groups()
        rows.append([f"static drop, {rail}", f"{float(percent):.2f}% ({millivolts} mV, limit {limit}%) "
                     f"at {instance}, ({place}) um"])
    notes = power.get("notes", []) + drop.get("notes", [])
    text = (f"Power is that of the sign-off run's workload ({source.split(' on ', 1)[-1]}). The sign-off "
            "command notes:\n\n" + "".join(f"* {note}\n" for note in notes) + "\n")
    return text + table(["Figure", "Value"], rows)


def caveats(report):
    rows = []
    for check in ("drc", "lvs", "rtl", "equiv"):
        for note in report_items(report, check).get("notes", []):
            rows.append([check, re.sub(r" \([^()]* and \d+ more\)$", "", note)])
    if not rows:
        raise Unreadable("the sign-off report has no notes on drc, lvs, rtl or equiv")
    return table(["Check", "Note of the sign-off report"], rows)


# Scan chains

def scan_section(netlist, cell_libraries, chains):
    try:
        _, instances, aliases = scan_flush.read_netlist(netlist)
        masters = {master for master, _ in instances.values()}
        cells = scan_flush.read_cells(cell_libraries, masters)
        traced = scan_flush.trace_chains(instances, aliases, cells, chains)
    except (OSError, UnicodeDecodeError, scan_flush.Unreadable) as error:
        raise Unreadable(f"{netlist}: {error}")
    lengths = [flops for flops, _, _ in traced]
    rows = [[f"``scan_in[{index}]``", f"``scan_out[{index}]``", flops, latches, "yes" if inverted else "no"]
            for index, (flops, latches, inverted) in enumerate(traced)]
    nonscan = [name for name, (master, _) in instances.items()
               if cells.get(master) and cells[master]["ff"] and "SI" not in cells[master]["pins"]]
    spread = f"{min(lengths)} each" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)} a chain"
    latches = sum(latches for _, latches, _ in traced)
    text = (f"Traced in the netlist view, the {len(traced)} chains hold {sum(lengths)} scan flops ({spread}) and "
            f"{latches} lockup {'latch' if latches == 1 else 'latches'}, and {len(nonscan)} flops are on no chain.\n\n")
    return text + table(["Input", "Output", "Flops", "Lockup latches", "Inverting"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the folder of the hand-off views")
    parser.add_argument("--report", required=True, help="the sign-off report.json of the same build")
    parser.add_argument("--label", required=True, help="the build or run that made the views, as the file names it")
    parser.add_argument("--cell-lib", nargs="+", required=True, help="Liberty files of the netlist's cells")
    parser.add_argument("--design", default="pusch_rx")
    parser.add_argument("--slew", type=float, default=20.0, help="transition at clock and data pins, ps")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    design = arguments.design
    views = arguments.views
    try:
        if not arguments.label.strip():
            raise Unreadable("the label is empty")
        try:
            with open(arguments.report) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Unreadable(f"{arguments.report}: {error}")
        if report.get("top") != design or report.get("verdict") != "PASS":
            raise Unreadable(f"{arguments.report} is not a passing report of {design}")

        arcs, budget, insertion = port_sections(views, design, arguments.slew)
        width, height, pins, obstructions = read_lef(os.path.join(views, f"{design}.lef"))
        parts = [
            section("port timing", arcs),
            section("port budgets", budget),
            section("clock insertion", insertion_section(insertion, report, arguments.slew)),
            section("pins", pin_section(width, height, pins)),
            section("supply pins", supply_section(width, height, pins)),
            section("blockages", obstruction_section(width, height, obstructions)),
            section("supply figures", supply_figures(report)),
            section("sign-off notes", caveats(report)),
            section("scan chains", scan_section(os.path.join(views, f"{design}.v"), arguments.cell_lib,
                                                arguments.chains)),
        ]
    except Unreadable as error:
        print(f"integration_tables: FAIL: {error}")
        return 1

    sources = [f"{design}{suffix}" for suffix in ("_SS.lib", "_FF.lib", ".func.sdc", ".shift.sdc", ".lef", ".v")]
    final_def = next((digest for path, digest in report.get("inputs", {}).items()
                      if path.endswith(f"final/{design}.def")), "not recorded")
    header = (f".. Generated by scripts/integration_tables.py; do not edit. Made from the views\n"
              f"   {', '.join(sources)}\n"
              f"   and the sign-off report.json of {arguments.label}\n"
              f"   (final DEF sha256 {final_def}).\n\n")
    kind = "release" if report.get("release") else "sign-off"
    source = section("source", f"The tables are generated from the views and the {kind} report of {arguments.label}.")
    text = header + "\n".join([source] + parts)
    temporary = arguments.output + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.output)
    print(f"integration_tables: wrote {arguments.output} for {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
