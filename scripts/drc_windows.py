#!/usr/bin/env python3
"""Count the distinct die windows that several DRC draws of the sign-off
command have checked on one layout.

Usage: $PYTHON_EXE scripts/drc_windows.py [--map NXxNY] RUN_DIR [RUN_DIR ...]

Each RUN_DIR is the output folder of one ``signoff run ... --only drc`` (or of
a whole run): it holds report.json, layout/final.def and drc/window*.gds.
The sign-off command writes one GDS clip for each window it draws. A window is
identified by its geometry: for every layer, the bounding box and the number
of shapes in the clip. Two draws that pick the same window write the same
clip, and two different windows cannot give the same boxes on every layer.

The script reads only what the command wrote; it judges no rule. It prints
each draw's window count, its verdict and the DEF it read, and then the number
of distinct windows over all draws against the die's window count taken from
the command's note. It exits 1 when a folder lacks a report, a DEF or window
clips, when a draw did not pass, when the draws read different layouts, or
when a note it needs can't be parsed.

With --map NXxNY it also prints an approximate map of the drawn windows: the
die cut into NX by NY equal cells, '#' where the centre of some clip falls
and '.' where none does, north at the top. The clips don't name their window:
a clip's centre is the median of the centres of its layers whose extent is
under 12.5 um both ways (layers that keep whole wires reach further), so the
map shows where draws fell, not exactly which windows the command drew.
"""
import glob
import hashlib
import json
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("drc_windows: FAIL: the klayout module is missing (run with $PYTHON_EXE)")


def fail(msg):
    print(f"drc_windows: FAIL: {msg}")
    sys.exit(1)


def md5(path):
    h = hashlib.md5()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def window_centre(ly, top):
    xs, ys = [], []
    for li in ly.layer_indexes():
        region = db.Region(top.begin_shapes_rec(li))
        if region.is_empty():
            continue
        b = region.bbox().to_dtype(ly.dbu)
        if b.width() < 12.5 and b.height() < 12.5:
            xs.append(b.center().x)
            ys.append(b.center().y)
    if not xs:
        return None
    xs.sort()
    ys.sort()
    return xs[len(xs) // 2], ys[len(ys) // 2]


def window_key(path, centres=None):
    ly = db.Layout()
    ly.read(path)
    tops = ly.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    key = []
    for li in ly.layer_indexes():
        info = ly.get_info(li)
        region = db.Region(top.begin_shapes_rec(li))
        n = region.count()
        box = region.bbox()
        if n:
            key.append((info.layer, info.datatype, box.left, box.bottom,
                        box.right, box.top, n))
    if not key:
        fail(f"{path}: no shapes")
    if centres is not None:
        centres.append((window_centre(ly, top), top.dbbox()))
    return tuple(sorted(key))


def main(args):
    grid = None
    if args[:1] == ["--map"]:
        m = re.fullmatch(r"(\d+)x(\d+)", args[1] if len(args) > 1 else "")
        if not m:
            fail("--map takes NXxNY, such as 52x11")
        grid = (int(m.group(1)), int(m.group(2)))
        args = args[2:]
    dirs = args
    centres = [] if grid else None
    if not dirs:
        fail("no run folder given")
    union = set()
    defs = set()
    die_windows = set()
    for d in dirs:
        rep = os.path.join(d, "report.json")
        dfile = os.path.join(d, "layout", "final.def")
        wins = sorted(glob.glob(os.path.join(d, "drc", "window*.gds")))
        if not os.path.isfile(rep):
            fail(f"{d}: no report.json")
        if not os.path.isfile(dfile):
            fail(f"{d}: no layout/final.def")
        if not wins:
            fail(f"{d}: no drc/window*.gds")
        with open(rep) as f:
            report = json.load(f)
        drc = report.get("checks", {}).get("drc")
        if drc is None:
            fail(f"{d}: the report has no drc check")
        status = drc.get("status")
        drawn = None
        for note in drc.get("notes", []):
            m = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
            if m:
                drawn, total = int(m.group(1)), int(m.group(2))
        if drawn is None:
            fail(f"{d}: no note on drawn windows in the drc check")
        if drawn != len(wins):
            fail(f"{d}: the note names {drawn} windows, the folder holds {len(wins)}")
        die_windows.add(total)
        keys = {window_key(w, centres) for w in wins}
        if len(keys) != len(wins):
            fail(f"{d}: {len(wins)} clips but {len(keys)} distinct windows")
        h = md5(dfile)
        defs.add(h)
        new = len(keys - union)
        union |= keys
        print(f"{d}: drc {status}, {len(keys)} windows, {new} not in the folders "
              f"before, DEF md5 {h}")
        if status != "pass":
            fail(f"{d}: the drc check did not pass ({status})")
    if len(defs) != 1:
        fail(f"the draws read {len(defs)} different layouts")
    if len(die_windows) != 1:
        fail(f"the draws name different window counts: {sorted(die_windows)}")
    total = die_windows.pop()
    if grid:
        nx, ny = grid
        hit = set()
        for c, die in centres:
            if c is None:
                fail("a clip has no layer small enough to place it on the map")
            hit.add((min(nx - 1, int((c[0] - die.left) * nx / die.width())),
                     min(ny - 1, int((c[1] - die.bottom) * ny / die.height()))))
        print(f"approximate map, {nx} x {ny} cells, {len(hit)} with a clip centre:")
        for y in range(ny - 1, -1, -1):
            print("".join("#" if (x, y) in hit else "." for x in range(nx)))
    print(f"drc_windows: {len(dirs)} passing draws checked {len(union)} distinct "
          f"windows of the die's {total} ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main(sys.argv[1:])
