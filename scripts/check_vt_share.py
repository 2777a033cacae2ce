#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist or DEF, held to the specification's limit."""

import argparse
import gzip
import re
import sys

# ASAP7 threshold flavours by the last part of the cell name
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")

# Physical-only cells carry no logic, so they are counted out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(SL|L|R)$")


class Unreadable(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_masters(text):
    """Instance counts by master, flattened from the top module (the last one defined)."""
    modules = {}
    order = []
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", strip_comments(text), re.S):
        name = match.group(1)
        modules[name] = match.group(2)
        order.append(name)
    if not order:
        raise Unreadable("no module found")

    declarations = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1",
                    "tri", "parameter", "localparam", "specify", "endspecify")
    instance = re.compile(r"^(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(.*\)$", re.S)

    def count(name, stack):
        if name in stack:
            raise Unreadable(f"module {name} instantiates itself")
        counts = {}
        body = modules[name]
        # module header up to its first semicolon
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in declarations:
                continue
            found = instance.match(statement)
            if not found:
                raise Unreadable(f"unparsed statement in {name}: {statement[:80]!r}")
            master = found.group(1)
            if master in modules:
                for inner, number in count(master, stack + [name]).items():
                    counts[inner] = counts.get(inner, 0) + number
            else:
                counts[master] = counts.get(master, 0) + 1
        return counts

    return count(order[-1], [])


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    counts = {}
    read = 0
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"unparsed component: {statement[:80]!r}")
        counts[fields[2]] = counts.get(fields[2], 0) + 1
        read += 1
    if read != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and holds {read}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="fakeram_256x128",
                        help="comma-separated masters that are macros, not standard cells")
    arguments = parser.parse_args()

    try:
        text = open_text(arguments.design)
        if re.search(r"\.def(\.gz)?$", arguments.design):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"check_vt_share: FAIL: cannot read {arguments.design}: {error}")
        return 1

    macros = set(filter(None, arguments.macros.split(",")))
    totals = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    macro_count = 0
    unknown = {}
    for master, number in masters.items():
        if master in macros:
            macro_count += number
        elif PHYSICAL.match(master):
            physical += number
        elif CELL_NAME.match(master):
            totals[FLAVOURS[CELL_NAME.match(master).group(1)]] += number
        else:
            unknown[master] = number
    if unknown:
        for master, number in sorted(unknown.items()):
            print(f"check_vt_share: FAIL: {number} instances of {master}, which is neither a kit cell nor a listed macro")
        return 1

    cells = sum(totals.values())
    if cells == 0:
        print(f"check_vt_share: FAIL: no standard cells in {arguments.design}")
        return 1
    share = 100.0 * totals["SLVT"] / cells
    print(f"check_vt_share: {arguments.design}")
    print(f"  standard cells  {cells}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"  {flavour:<15} {totals[flavour]:>6}  {100.0 * totals[flavour] / cells:5.1f}%")
    print(f"  counted out     {physical} tap, fill and decap cells, {macro_count} macros")
    if share > arguments.limit:
        print(f"check_vt_share: FAIL: SLVT share {share:.1f}% is over {arguments.limit:g}%")
        return 1
    print(f"check_vt_share: PASS: SLVT share {share:.1f}% is within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
