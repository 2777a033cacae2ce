#!/usr/bin/env python3
"""Port timing of the block's Liberty models against the port budgets of its SDC."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


# Interfaces by port, inputs then outputs
INTERFACES = [
    ("Element stream", ["elem_valid", "elem_data", "elem_tag"], ["elem_ready"]),
    ("Context load", ["ctx_ld_valid", "ctx_ld_data", "ctx_ld_last"], ["ctx_ld_ready"]),
    ("Context store", ["ctx_st_ready"], ["ctx_st_valid", "ctx_st_data", "ctx_st_last"]),
    ("LLR output", [], ["llr_valid", "llr_data"]),
    ("Register port", ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"], ["cfg_ack", "cfg_rdata"]),
    ("Test", ["scan_en", "test_mode", "scan_in"], ["scan_out"]),
]
# Scan ports are budgeted in shift mode, where both clocks come from the tester.
SHIFT_INTERFACES = ["Test"]
CLOCKS = ["clk_core", "clk_cfg"]
RESETS = ["rst_core_n", "rst_cfg_n"]


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def get(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"unreadable text at offset {position}")
        token = match.group()
        if not token.isspace():
            tokens.append(token)
        position = match.end()
    return tokens


def parse_liberty(path):
    try:
        with open(path) as handle:
            tokens = tokenize(handle.read())
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: {expected!r} expected, {token!r} found")
        position += 1
        return token

    def arguments():
        found = []
        take("(")
        while tokens[position] != ")":
            token = take()
            if token != ",":
                found.append(token.strip('"'))
        take(")")
        return found

    def body(group):
        take("{")
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = take()
                take(";")
                group.attributes.setdefault(name, []).append(value.strip('"'))
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, []).append(values)
            else:
                raise Unreadable(f"{path}: unparsed statement at {name!r}")
        take("}")

    if not tokens or tokens[0] != "library":
        raise Unreadable(f"{path}: no library group")
    take("library")
    library = Group("library", arguments())
    body(library)
    return library


def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"unparsed numbers {text!r}")


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


class Table:
    """One lookup table, read at given values of its variables."""

    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        rows = group.get("values")
        if rows is None:
            raise Unreadable(f"table {group.kind} has no values")
        self.rows = [numbers(row) for row in rows]
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}") if template else None
            index = group.get(f"index_{number}") or (template.get(f"index_{number}") if template else None)
            if variable is None:
                break
            if index is None:
                raise Unreadable(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        if not self.variables and (len(self.rows) != 1 or len(self.rows[0]) != 1):
            raise Unreadable(f"table {group.kind} has values but no template")

    def at(self, values):
        for variable in self.variables:
            if variable not in values:
                raise Unreadable(f"no value given for {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            flat = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], flat, values[self.variables[0]])
        column = [interpolate(self.indices[1], row, values[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, values[self.variables[0]])


def read_model(path):
    """Pins of the one cell of a model: {pin: (direction, [timing groups])}, and its templates."""
    library = parse_liberty(path)
    unit = library.get("time_unit", "")
    if unit != "1ps":
        raise Unreadable(f"{path}: time unit {unit!r}, not 1ps")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    pins = {}

    def add(pin, direction):
        pins[pin.arguments[0]] = (pin.get("direction", direction), pin.children("timing"))

    for pin in cells[0].children("pin"):
        add(pin, None)
    for bus in cells[0].children("bus"):
        for pin in bus.children("pin"):
            add(pin, bus.get("direction"))
    if not pins:
        raise Unreadable(f"{path}: the cell has no pins")
    return pins, templates


# SDC as written by the views

def read_sdc(path):
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    sdc = {"period": {}, "input": {}, "output": {}, "load": {}, "case": {}}
    port = r"\[get_ports \{([^}]+)\}\]"
    for line in text.splitlines():
        if match := re.match(r"create_clock -name (\S+) -period ([\d.]+)", line):
            sdc["period"][match.group(1)] = float(match.group(2))
        elif match := re.match(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*)" + port, line):
            kind, value, clock, options, name = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            for side in sides:
                sdc[kind].setdefault(name, {})[side] = (float(value), clock)
        elif match := re.match(r"set_load -pin_load ([\d.]+) " + port, line):
            sdc["load"][match.group(2)] = float(match.group(1))
        elif match := re.match(r"set_case_analysis (\S+) " + port, line):
            sdc["case"][match.group(2)] = match.group(1)
    if not sdc["period"]:
        raise Unreadable(f"{path}: no clock")
    return sdc


# Arcs

def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def arc_values(timing, templates, kinds, values):
    found = []
    for kind in kinds:
        for group in timing.children(kind):
            found.append(Table(group, templates).at(values))
    return found


def pin_figures(path, pin, direction, timings, templates, sdc, slew):
    """(figure, value) of one pin against one clock: setup and hold, or early and late clock to output."""
    found = []
    if direction == "input":
        for check in ("setup", "hold"):
            arcs = [timing for timing in timings if timing.get("timing_type") == f"{check}_rising"]
            values = [value for timing in arcs for value in arc_values(
                timing, templates, ["rise_constraint", "fall_constraint"],
                {"related_pin_transition": slew, "constrained_pin_transition": slew})]
            if not values:
                raise Unreadable(f"{path}: {pin} has no {check} arc")
            found.append((check, max(values)))
        return found
    if pin not in sdc["load"]:
        raise Unreadable(f"{pin} has no set_load in the SDC")
    arcs = [timing for timing in timings if timing.get("timing_type") == "rising_edge"]
    if not arcs:
        raise Unreadable(f"{path}: {pin} has no clock to output arc")
    # The model keeps its early delays in the groups that carry an sdf_cond.
    early = [timing for timing in arcs if timing.get("sdf_cond") is not None] or arcs
    late = [timing for timing in arcs if timing.get("sdf_cond") is None] or arcs
    at = {"input_net_transition": slew, "total_output_net_capacitance": sdc["load"][pin]}
    for side, groups, pick in (("early", early, min), ("late", late, max)):
        values = [value for timing in groups for value in arc_values(timing, templates, ["cell_rise", "cell_fall"], at)]
        if not values:
            raise Unreadable(f"{path}: {pin} has no delay table")
        found.append((side, pick(values)))
    return found


def port_arcs(corner, path, sdc, slew):
    """Worst arcs by interface at one corner, and the clock insertion of the model."""
    pins, templates = read_model(path)
    known = {port for _, inputs, outputs in INTERFACES for port in inputs + outputs} | set(CLOCKS) | set(RESETS)
    stray = sorted(pin for pin in pins if base(pin) not in known)
    if stray:
        raise Unreadable(f"{path}: pins of no interface: {', '.join(stray[:5])}")

    insertion = {}
    for clock in CLOCKS:
        if clock not in pins:
            raise Unreadable(f"{path}: no clock pin {clock}")
        for side in ("min", "max"):
            groups = [timing for timing in pins[clock][1] if timing.get("timing_type") == f"{side}_clock_tree_path"]
            if len(groups) != 1:
                raise Unreadable(f"{path}: {clock} has {len(groups)} {side}_clock_tree_path arcs, not one")
            rise = arc_values(groups[0], templates, ["cell_rise"], {"input_net_transition": slew})
            if not rise:
                raise Unreadable(f"{path}: {clock} {side}_clock_tree_path has no cell_rise")
            insertion[(clock, side)] = rise[0]

    results = []
    for interface, inputs, outputs in INTERFACES:
        by_clock = {}
        static = []
        for direction, ports in (("input", inputs), ("output", outputs)):
            for port in ports:
                members = sorted(pin for pin in pins if base(pin) == port)
                if not members:
                    raise Unreadable(f"{path}: no pin for port {port} of {interface}")
                for pin in members:
                    if pins[pin][0] != direction:
                        raise Unreadable(f"{path}: {pin} is {pins[pin][0]}, not {direction}")
                    if pin in sdc["case"]:
                        if pins[pin][1]:
                            raise Unreadable(f"{path}: {pin} is held by case analysis but has arcs")
                        static.append(pin)
                        continue
                    if not pins[pin][1]:
                        raise Unreadable(f"{path}: {pin} of {interface} has no arc")
                    for clock in sorted({timing.get("related_pin") for timing in pins[pin][1]}):
                        timings = [timing for timing in pins[pin][1] if timing.get("related_pin") == clock]
                        figures = by_clock.setdefault(clock, {"setup": None, "hold": None, "early": None, "late": None})
                        for side, value in pin_figures(path, pin, direction, timings, templates, sdc, slew):
                            current = figures[side]
                            pick = min if side == "early" else max
                            if current is None or pick(value, current[0]) != current[0]:
                                figures[side] = (value, pin)
        if not by_clock:
            raise Unreadable(f"{path}: {interface} has no timed pin")
        for clock, figures in sorted(by_clock.items()):
            results.append({"interface": interface, "corner": corner, "clock": clock,
                            "static": static, **figures})
    return results, insertion


def budgets(results, insertion, modes):
    """Budget left by interface, clock and direction, and the failures: a negative budget or remainder."""
    # The models count from the clock pin and the budgets from the mean arrival at the
    # port registers, so each figure is moved by the midpoint of the clock tree paths.
    # Uncertainty is not taken off, since the top sets its own.
    rows = []
    failures = []
    for result in results:
        interface, clock = result["interface"], result["clock"]
        mode = "shift" if interface in SHIFT_INTERFACES else "func"
        sdc = modes[mode]
        ports = next((inputs, outputs) for name, inputs, outputs in INTERFACES if name == interface)
        for direction, kind, figure, early in (("in", "input", "setup", "hold"), ("out", "output", "late", "early")):
            if result[figure] is None:
                continue
            # A port held by case analysis has a nominal delay at most, and no budget.
            members = [pin for pin in sdc[kind]
                       if base(pin) in ports[0 if kind == "input" else 1] and pin not in sdc["case"]]
            delays = {sdc[kind][pin]["max"] for pin in members if "max" in sdc[kind][pin]}
            minimums = {sdc[kind][pin]["min"][0] for pin in members if "min" in sdc[kind][pin]}
            if len(delays) != 1 or len(minimums) != 1:
                raise Unreadable(f"{interface} has {len(delays)} {kind} budgets and {len(minimums)} "
                                 f"minimum delays in the {mode} SDC, not one of each")
            budget, reference_clock = delays.pop()
            minimum = minimums.pop()
            period = sdc["period"].get(clock)
            if period is None or sdc["period"].get(reference_clock) != period:
                raise Unreadable(f"{interface} is budgeted on {reference_clock} but timed on {clock}, "
                                 f"which the {mode} SDC does not clock alike")
            reference = (insertion[(reference_clock, "min")] + insertion[(reference_clock, "max")]) / 2
            value, pin = result[figure]
            share = value + reference if kind == "input" else value - reference
            left = period - budget - share
            early_value, early_pin = result[early]
            if kind == "input":
                hold_left = minimum - (early_value - reference)
            else:
                hold_left = early_value - reference + minimum
            if hold_left < 0:
                failures.append(f"{interface} {direction} at {result['corner']}: hold short by {-hold_left:.1f} ps "
                                f"at {early_pin}")
            if budget < 0:
                failures.append(f"{interface} {direction}: budget {budget:.1f} ps is negative")
            if left < 0:
                failures.append(f"{interface} {direction} at {result['corner']}: {left:.1f} ps left "
                                f"({pin}: period {period:.1f}, budget {budget:.1f}, block {share:.1f})")
            rows.append({"interface": interface, "direction": direction, "clock": clock, "mode": mode,
                         "period": period, "budget": budget, "share": share, "pin": pin, "left": left,
                         "corner": result["corner"], "hold_left": hold_left, "hold_pin": early_pin})
    return rows, failures


def measure(models, func_sdc, shift_sdc, slew):
    """Arcs, insertion and budgets at every corner, as {corner: (results, insertion, rows)}."""
    modes = {"func": read_sdc(func_sdc), "shift": read_sdc(shift_sdc)}
    measured = {}
    failures = []
    for corner, path in models:
        results, insertion = port_arcs(corner, path, modes["func"], slew)
        rows, failed = budgets(results, insertion, modes)
        failures += failed
        measured[corner] = (results, insertion, rows)
    return measured, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE",
                        help="a Liberty model and its corner, once for each corner")
    parser.add_argument("--sdc", required=True, help="the functional SDC written with the views")
    parser.add_argument("--shift-sdc", required=True, help="the shift mode SDC written with the views")
    parser.add_argument("--slew", type=float, default=20.0, help="transition at clock and data pins, ps")
    arguments = parser.parse_args()

    try:
        models = []
        for item in arguments.lib:
            corner, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"--lib {item}: CORNER=FILE expected")
            models.append((corner, path))
        measured, failures = measure(models, arguments.sdc, arguments.shift_sdc, arguments.slew)
    except Unreadable as error:
        print(f"port_timing: FAIL: {error}")
        return 1

    for corner, (results, insertion, rows) in measured.items():
        for clock in CLOCKS:
            print(f"port_timing: {corner} {clock} insertion {insertion[(clock, 'min')]:.1f} "
                  f"to {insertion[(clock, 'max')]:.1f} ps")
        for result in results:
            parts = [f"{key} {result[key][0]:.1f} ({result[key][1]})"
                     for key in ("setup", "hold", "early", "late") if result[key]]
            print(f"port_timing: {corner} {result['interface']}: {', '.join(parts)}")
        for row in rows:
            print(f"port_timing: {corner} {row['interface']} {row['direction']}: period {row['period']:.1f}, "
                  f"budget {row['budget']:.1f}, block {row['share']:.1f} ({row['pin']}), left {row['left']:.1f}, "
                  f"hold left {row['hold_left']:.1f} ({row['hold_pin']})")
    if failures:
        for failure in failures:
            print(f"port_timing: FAIL: {failure}")
        return 1
    print(f"port_timing: PASS: {len(measured)} corners, every interface within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
