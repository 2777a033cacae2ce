"""Check the hand-off views against the netlist and each other."""

import argparse
import pathlib
import re
import subprocess
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PROBED = ["llr_valid", "llr_data[*]"]
TOLERANCE, TOLERANCE_PS = 0.01, 2.0
TIMING_ROW = re.compile(r"^(\S+)(?: \(\w+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)", re.M)


def ports(netlist):
    text = netlist.read_text()
    names = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        bits = [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]
        for bit in bits:
            names[bit] = direction
    return names


def check_lef(lef, design, expected):
    text = lef.read_text()
    faults = []
    if not re.search(rf"^MACRO {design}\s*$", text, re.M) or "CLASS BLOCK" not in text:
        faults.append(f"no block named {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", body.count("RECT") + body.count("POLYGON"))
    for name, use in SUPPLIES.items():
        if pins.pop(name, ("", 0))[0] != use:
            faults.append(f"{name} is not a {use.lower()} pin")
    faults += [f"port {name} has no pin" for name in sorted(set(expected) - set(pins))]
    faults += [f"pin {name} is no port" for name in sorted(set(pins) - set(expected))]
    faults += [f"pin {name} has no shape" for name, (use, shapes) in sorted(pins.items()) if not shapes]
    return faults, len(pins)


def liberty_pins(lib):
    text = lib.read_text()
    return {name for name in re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M)}


def wrapper(path, design, expected):
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in expected})
    widths = {}
    for name in expected:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    lines = [f"module views_probe ({', '.join(names)});"]
    for name in names:
        direction = expected.get(name) or expected[f"{name}[0]"]
        lines.append(f"  {direction} {f'[{widths[name] - 1}:0] ' if name in widths else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {design} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def sta_report(lib, design, probe, log, period):
    """Clock-to-output of the probed ports through the Liberty model alone, in a fresh timer."""
    script = log.with_suffix(".tcl")
    targets = " ".join(PROBED)
    script.write_text(f"""read_liberty {lib}
read_verilog {probe}
link_design views_probe
puts "VIEWS-PINS [llength [get_lib_pins -of_objects [get_lib_cells {lib.stem}/{design}]]]"
create_clock -name clk_core -period {period} [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
set_output_delay 0 -clock clk_core [get_ports {{{targets}}}]
puts "VIEWS-MAX"
report_checks -path_delay max -to [get_ports {{{targets}}}] -format end -group_path_count 100 -endpoint_path_count 1 -digits 2
puts "VIEWS-MIN"
report_checks -path_delay min -to [get_ports {{{targets}}}] -format end -group_path_count 100 -endpoint_path_count 1 -digits 2
""")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    log.write_text(run.stdout + run.stderr)
    if run.returncode or "Error" in run.stdout + run.stderr:
        raise SystemExit(f"check_views: FAIL: OpenSTA could not read {lib}; see {log}")
    return int(re.search(r"^VIEWS-PINS (\d+)", run.stdout, re.M).group(1)), arrivals(run.stdout)


def arrivals(text):
    """Latest and earliest arrival of each endpoint, from -format end reports."""
    late, early = text.split("VIEWS-MIN") if "VIEWS-MIN" in text else (text, "")
    found = {}
    for side, part in (("max", late), ("min", early)):
        for endpoint, required, arrival, slack in TIMING_ROW.findall(part):
            found.setdefault(endpoint, {})[side] = float(arrival)
    return found


def flat_timing(views, design, corner, libs, mode, log):
    """Start flat timing of the netlist, SPEF and SDC views in a fresh timer."""
    script = log.with_suffix(".tcl")
    script.write_text(f"""suppress_msg 1212
foreach lib {{{' '.join(libs)}}} {{ read_liberty $lib }}
read_verilog {views / f"{design}.v"}
link_design {design}
read_spef {views / f"{design}_{corner}.spef"}
read_sdc {views / f"{design}.{mode}.sdc"}
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set loaded 0
foreach line [lrange [split $annotation \\n] 1 end] {{
    if {{[string match Found* $line]}} break
    if {{![regexp {{^ (\\S+/\\S+)$}} $line -> pin]}} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {{$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}} {{ incr loaded }}
}}
puts "[lindex [split $annotation \\n] 0] $loaded of them with loads"
puts [regexp -inline -line {{^Found \\d+ partially.*$}} $annotation]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
""")
    return subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            stdout=log.open("w"), stderr=subprocess.STDOUT)


def flat_result(log):
    text = log.read_text()
    slack = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+)", text, re.M))
    unannotated = re.search(r"Found \d+ unannotated drivers\. (\d+) of them with loads", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if unannotated and partial:
        unannotated = int(unannotated.group(1)) + int(partial.group(1))
    faults = re.findall(r"^(?:Error|Warning \d+: .*(?:not found|unknown|no such)).*$", text, re.M | re.I)
    return slack, unannotated if partial else None, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", default="pusch_rx")
    parser.add_argument("--corners", nargs=2, default=["SS", "FF"], metavar=("SLOW", "FAST"))
    parser.add_argument("--period", type=float, default=888.9)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILES",
                        help="the corner's libraries, for flat timing of the netlist, SPEF and SDC views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    logs = views / "logs"
    logs.mkdir(exist_ok=True)
    failed = []

    names = [f"{args.design}{end}" for end in (".v", ".lef", *(f".{mode}.sdc" for mode in args.modes))]
    names += [f"{args.design}_{corner}{end}" for corner in args.corners for end in (".lib", ".spef")]
    missing = [name for name in names if not (views / name).is_file()]
    if missing:
        raise SystemExit(f"check_views: FAIL: no {', '.join(missing)} in {views}")

    expected = ports(views / f"{args.design}.v")
    faults, count = check_lef(views / f"{args.design}.lef", args.design, expected)
    print(f"check_views: LEF {count} signal pins for {len(expected)} ports" + ("" if faults else ", all on shapes"))
    failed += [f"LEF: {fault}" for fault in faults]

    probe = logs / "views_probe.v"
    wrapper(probe, args.design, expected)
    timing = {}
    for corner in args.corners:
        lib = views / f"{args.design}_{corner}.lib"
        pins = liberty_pins(lib)
        missing, extra = sorted(set(expected) - pins), sorted(pins - set(expected))
        failed += [f"{corner} Liberty: port {name} has no pin" for name in missing]
        failed += [f"{corner} Liberty: pin {name} is no port" for name in extra]
        read = subprocess.run(["yosys", "-p", f"read_liberty -lib {lib}"], capture_output=True, text=True)
        if read.returncode or "Imported 1 cell types" not in read.stdout:
            failed.append(f"{corner} Liberty: Yosys could not read it")
        read_pins, timing[corner] = sta_report(lib, args.design, probe, logs / f"check_{corner}.log", args.period)
        layout = arrivals((logs / f"{args.design}_{corner}.llr.rpt").read_text())
        worst = 0.0
        for endpoint in sorted(layout):
            model = timing[corner].get(endpoint)
            if not model or set(model) != {"max", "min"}:
                failed.append(f"{corner} Liberty: no clock-to-output arc to {endpoint}")
                continue
            for side, flat in layout[endpoint].items():
                gap = model[side] - flat
                worst = max(worst, abs(gap))
                if abs(gap) > max(TOLERANCE_PS, TOLERANCE * flat):
                    failed.append(f"{corner} Liberty: clock to {endpoint} ({side}) is {gap:+.1f} ps off the layout's")
        if not timing[corner]:
            failed.append(f"{corner} Liberty: no clock-to-output arc to {', '.join(PROBED)}")
            continue
        late = max(timing[corner], key=lambda name: timing[corner][name].get("max", 0))
        model, flat = timing[corner][late], layout.get(late, {})
        print(f"check_views: {corner} Liberty read back with {read_pins} pins and buses; clock to {late} "
              f"{model.get('min', 0):.1f} to {model.get('max', 0):.1f} ps in the model, "
              f"{flat.get('min', 0):.1f} to {flat.get('max', 0):.1f} ps in the layout, "
              f"{len(layout)} outputs within {worst:.1f} ps")

    # The fast view must carry fast delays: a view written with the slow corner
    # loaded as well gives the slow clock-to-output at both.
    slow, fast = args.corners
    for endpoint in sorted(set(timing[slow]) & set(timing[fast])):
        for side in ("max", "min"):
            ratio = timing[fast][endpoint].get(side, 0) / max(timing[slow][endpoint].get(side, 0), 1e-9)
            if ratio > 0.8:
                failed.append(f"{fast} clock to {endpoint} ({side}) is {ratio:.2f} of {slow}'s")

    # Flat timing of each corner and mode from the views alone, two sessions at a time
    runs = [(corner, mode) for corner in args.corners for mode in args.modes]
    libraries = dict(entry.split("=", 1) for entry in args.lib)
    runs = [run for run in runs if run[0] in libraries]
    for start in range(0, len(runs), 2):
        sessions = [(corner, mode, logs / f"flat_{corner}_{mode}.log") for corner, mode in runs[start:start + 2]]
        jobs = [flat_timing(views, args.design, corner, libraries[corner].split(), mode, log) for corner, mode, log in sessions]
        for job, (corner, mode, log) in zip(jobs, sessions):
            job.wait()
            slack, unannotated, faults = flat_result(log)
            if job.returncode or set(slack) != {"max", "min"} or unannotated is None:
                failed.append(f"flat timing at {corner} in {mode} gave no slack; see {log}")
                continue
            print(f"check_views: flat timing at {corner} in {mode} from the netlist, SPEF and SDC: "
                  f"setup slack {slack['max']} ps, hold slack {slack['min']} ps")
            if unannotated:
                failed.append(f"flat timing at {corner} in {mode}: {unannotated} loaded nets lack some or all parasitics")
            if faults:
                failed.append(f"flat timing at {corner} in {mode}: {len(faults)} warnings such as '{faults[0]}'; see {log}")

    if failed:
        for fault in failed[:30]:
            print(f"check_views: FAIL: {fault}")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
