#!/usr/bin/env python3
"""Summary lines in the project's terms from the logs of gatesyn and eqcheck."""

import json
import re
import sys
from pathlib import Path

# Exit codes of eqcheck
EQUIVALENCE_ENDS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
}


def fail(line):
    print(line)
    sys.exit(1)


def synthesis(log):
    try:
        text = Path(log).read_text(errors="replace")
    except OSError as error:
        fail(f"synthesis: FAIL: no log: {error}")

    # FLOW-040 closes every run that writes a netlist
    note = re.search(r"\[FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); (.*)", text)
    if not note:
        fail(f"synthesis: FAIL: no summary of cells and slack in {log}")
    cells, registers, area, timing = note.groups()

    missed = re.search(r"is missed by ([\d.]+) ps", timing)
    met = re.search(r"is met with ([\d.]+) ps to spare", timing)
    if missed:
        slack = f"estimated slack -{missed.group(1)} ps"
    elif met:
        slack = f"estimated slack +{met.group(1)} ps"
    elif "no timed path" in timing:
        slack = "no timed path"
    else:
        fail(f"synthesis: FAIL: slack not understood in {log}: {timing}")

    print(f"synthesis: {cells} cells, {registers} registers, area {float(area):.1f} um2, {slack}")


def equivalence(folder, status, proof):
    status = int(status)
    end = EQUIVALENCE_ENDS.get(status, f"exit {status}")
    if status == 0:
        report = Path(folder) / "report.json"
        try:
            verdict = json.loads(report.read_text())["verdict"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"equivalence: FAIL, {proof}: no verdict in {report}: {error}")
        if verdict != "EQUIVALENT":
            fail(f"equivalence: FAIL, {proof}: exit 0 but verdict {verdict}")
        return
    fail(f"equivalence: FAIL, {proof}: {end}, see {folder}/equivalence.log")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "synthesis":
        synthesis(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "equivalence":
        equivalence(*sys.argv[2:])
    else:
        fail("usage: log_summary.py synthesis LOG | equivalence FOLDER STATUS PROOF")
