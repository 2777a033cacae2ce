#!/usr/bin/env python3
"""Prepare the scan flush simulation of a stitched netlist.

The chains are traced from each scan_out port back to its scan_in port, so the
bench expects the length and inversion that the netlist itself gives. Cell
models are written from the Liberty functions of the cells that the netlist uses.
"""

import argparse
import gzip
import os
import re
import sys


class Unreadable(Exception):
    pass


# Liberty functions

def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", token):
            raise Unreadable(f"unexpected {token!r} in function {text!r}")
    return tokens


def parse_function(text):
    """Liberty expression to a tree of ('var', name), ('const', bit), ('not', x) and
    (operator, left, right), with ! and ' above ^, above AND, above OR."""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Unreadable(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", token):
            node = ("var", token)
        else:
            raise Unreadable(f"unparsed function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"unparsed function {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Liberty cells

def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise Unreadable("unbalanced braces")


def groups(body, kind):
    """(arguments, body) of each group of one kind directly inside body."""
    found = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        end = group_end(body, match.end() - 1)
        found.append((match.group(1).replace('"', "").strip(), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", body)
    return match.group(1).strip('"') if match else None


def read_cells(paths, wanted):
    cells = {}
    start = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read().replace("\\\n", " "), flags=re.S)
        for match in start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():group_end(text, match.end() - 1) - 1]
            # pins of the cell itself, without those inside bus groups
            pins = {}
            for bus_name, bus_body in groups(body, "bus"):
                direction = attribute(bus_body, "direction")
                for pin_name, _ in groups(bus_body, "pin"):
                    pins[pin_name] = (direction, None)
                pins[bus_name] = (direction, None)
                body = body.replace(bus_body, "")
            for pin_name, pin_body in groups(body, "pin"):
                pins[pin_name] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
            cell = {"pins": pins, "ff": None, "latch": None,
                    "statetable": bool(re.search(r"\bstatetable\s*\(", body))}
            for kind in ("ff", "latch"):
                for variables, group_body in groups(body, kind):
                    keys = ("clocked_on", "next_state", "clear", "preset", "enable", "data_in",
                            "clear_preset_var1", "clear_preset_var2")
                    cell[kind] = {"variables": [v.strip() for v in variables.split(",")]}
                    cell[kind].update({key: attribute(group_body, key) for key in keys})
            cells[name] = cell
    return cells


# Cell models

def model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, (direction, _) in pins.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin][0]} {pin};")
    sequential = cell["ff"] or cell["latch"]
    if sequential:
        first, second = sequential["variables"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
    if cell["ff"]:
        ff = cell["ff"]
        clock = parse_function(ff["clocked_on"])
        if clock[0] == "var":
            events = [f"posedge {clock[1]}"]
        elif clock[0] == "not" and clock[1][0] == "var":
            events = [f"negedge {clock[1][1]}"]
        else:
            raise Unreadable(f"{name}: clock {ff['clocked_on']!r}")
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if ff[key]:
                lines.append(f"  wire {key}_active = {verilog(parse_function(ff[key]))};")
                events.append(f"posedge {key}_active")
                branches.append((f"{key}_active", value))
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        if len(branches) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff["clear_preset_var1"] or "L", "1'bx")
            lines.append(f"    if (clear_active && preset_active) {first} <= {both};")
            keyword = "else if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {first} <= {value};")
            keyword = "else if"
        body = f"{first} <= {verilog(parse_function(ff['next_state']))};"
        lines.append(f"    else {body}" if branches else f"    {body}")
    if cell["latch"]:
        latch = cell["latch"]
        enable = verilog(parse_function(latch["enable"]))
        data = verilog(parse_function(latch["data_in"]))
        lines.append(f"  always @* if ({enable}) {first} = {data};")
    for pin in ports:
        direction, function = pins[pin]
        if direction == "output":
            if function is None:
                raise Unreadable(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?", text)
    if match:
        return match.group(1).lstrip("\\") + (match.group(2) or "")
    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", text):
        return text
    if text == "" or text.startswith("{"):
        return None
    raise Unreadable(f"unparsed connection {text!r}")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise Unreadable(f"{path} holds {len(modules)} modules, not one flat module")
    instances = {}
    aliases = {}
    declarations = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
    # statements end at a semicolon outside escaped names
    body = modules[0][1]
    tokens = re.findall(r"\\\S+\s|[^\\;]+|;", body)
    statements = []
    current = ""
    for token in tokens:
        if token == ";":
            statements.append(current.strip())
            current = ""
        else:
            current += token
    for statement in statements[1:]:
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in declarations:
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if not match:
                raise Unreadable(f"unparsed assignment {statement[:80]!r}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, re.S)
        if not match:
            raise Unreadable(f"unparsed statement {statement[:80]!r}")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = net_name(value) if not value.strip().startswith("{") else None
        instances[name.lstrip("\\").strip()] = (master, pins)
    return modules[0][0].lstrip("\\"), instances, aliases


# Chains

def trace_chains(instances, aliases, cells, count):
    drivers = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is not None and cell["pins"].get(pin, (None,))[0] == "output":
                if net in drivers:
                    raise Unreadable(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def relation(cell, output):
        """How the output follows the scan input: (inverted, is_latch)."""
        function = parse_function(cell["pins"][output][1])
        sequential = cell["ff"] or cell["latch"]
        first, second = sequential["variables"]
        results = []
        for bit in (0, 1):
            values = {pin: 0 for pin in cell["pins"]}
            if cell["ff"]:
                values.update({"SE": 1, "SI": bit})
                state = evaluate(parse_function(cell["ff"]["next_state"]), values)
            else:
                values.update({"D": bit})
                state = evaluate(parse_function(cell["latch"]["data_in"]), values)
            results.append(evaluate(function, {first: state, second: 1 - state}))
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        raise Unreadable("the output does not follow the scan input")

    chains = []
    for index in range(count):
        net = f"scan_out[{index}]"
        flops = 0
        latches = 0
        inverted = 0
        for _ in range(1000000):
            if net in aliases:
                net = aliases[net]
                continue
            if net == f"scan_in[{index}]":
                break
            if net.startswith("scan_in["):
                raise Unreadable(f"chain {index} starts at {net}")
            if net not in drivers:
                raise Unreadable(f"chain {index}: nothing drives {net}")
            name, pin = drivers[net]
            master = instances[name][0]
            cell = cells[master]
            if cell["ff"] and "SI" in cell["pins"]:
                flops += 1
                inverted ^= relation(cell, pin)
                net = instances[name][1].get("SI")
            elif cell["latch"]:
                latches += 1
                inverted ^= relation(cell, pin)
                net = instances[name][1].get("D")
            else:
                inputs = [p for p, (direction, _) in cell["pins"].items() if direction == "input"]
                function = cell["pins"][pin][1]
                if len(inputs) != 1 or function is None:
                    raise Unreadable(f"chain {index}: {name} ({master}) is neither a scan flop, a latch nor a buffer")
                tree = parse_function(function)
                if tree == ("var", inputs[0]):
                    pass
                elif tree == ("not", ("var", inputs[0])):
                    inverted ^= 1
                else:
                    raise Unreadable(f"chain {index}: {name} ({master}) is neither a scan flop, a latch nor a buffer")
                net = instances[name][1].get(inputs[0])
            if net is None:
                raise Unreadable(f"chain {index}: {name} has an open input")
        else:
            raise Unreadable(f"chain {index} does not end")
        chains.append((flops, latches, inverted))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for the models, the chain table and the file list")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--model", nargs="*", default=[], help="own models of cells that Liberty cannot give")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        top, instances, aliases = read_netlist(arguments.netlist)
        modelled = set()
        for path in arguments.model:
            with open(path) as handle:
                modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        masters = {master for master, _ in instances.values()}
        cells = read_cells(arguments.lib, masters)
        # Physical cells (taps) are in no Liberty and connect nothing.
        physical = {master for master in masters - set(cells) - modelled
                    if all(not pins for other, pins in instances.values() if other == master)}
        missing = sorted(masters - set(cells) - modelled - physical)
        if missing:
            raise Unreadable(f"no Liberty or model for {', '.join(missing)}")
        chains = trace_chains(instances, aliases, cells, arguments.chains)

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
            handle.write("`timescale 1ns/1ps\n")
            for master in sorted(physical):
                handle.write(f"module {master} ();\nendmodule\n")
            for master in sorted(masters - modelled - physical):
                cell = cells[master]
                if cell["statetable"]:
                    raise Unreadable(f"{master} needs an own model")
                handle.write(model(master, cell))
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"scan_flush: FAIL: {error}")
        return 1

    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        lengths = ", ".join(str(flops) for flops, _, _ in chains)
        inversions = ", ".join(str(inverted) for _, _, inverted in chains)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inversions}}};\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{arguments.out}\n")
        for path in [os.path.join(arguments.out, "cells.v"), *arguments.model, arguments.netlist, arguments.bench]:
            handle.write(path + "\n")

    print(f"scan_flush: {arguments.netlist}, top {top}, {len(instances)} instances")
    for index, (flops, latches, inverted) in enumerate(chains):
        print(f"scan_flush: chain {index:2d}  {flops} flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
