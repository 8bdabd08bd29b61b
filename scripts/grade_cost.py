#!/usr/bin/env python3
"""Cost of one build of a level against another, from their sign-off runs and layouts."""

import argparse
import json
import math
import os
import re
import subprocess
import sys

PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
BLOCKS = re.compile(r"^(fakeram|search_partition)")
ROW_HEIGHT_UM = 0.27


def fail(message):
    print(f"grade-cost: FAIL  {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def standard_cells(def_path):
    """Instance names and masters of the standard cells, as the targets check counts them"""
    text = read(def_path)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {def_path}")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)
    cells = [(name, master) for name, master in components if not PHYSICAL.match(master) and not BLOCKS.match(master)]
    if not cells:
        fail(f"no standard cells in {def_path}")
    return cells


def slvt_share(cells):
    return 100.0 * sum(1 for name, master in cells if master.endswith("_SL")) / len(cells)


def count_named(cells, pattern):
    return sum(1 for name, master in cells if re.match(pattern, name))


def count_masters(cells, pattern):
    return sum(1 for name, master in cells if re.match(pattern, master))


def rail_drop(run, rail):
    match = re.search(r"^Percentage drop\s*:\s*([\d.]+)\s*%", read(f"{run}/ir/{rail}.log"), re.M)
    if not match:
        fail(f"no percentage drop in {run}/ir/{rail}.log")
    return float(match.group(1))


def overflow(log):
    lines = re.findall(r"Overflow: (\d+) tracks on \d+ gcell edges, (\d+) edges short of tracks", read(log))
    if not lines:
        fail(f"no overflow line in {log}")
    return lines[-1]


def planned_area(layout):
    """Starting utilization and the area that it counts, from the partition's check or the top's floorplan"""
    if os.path.isfile(f"{layout}/check_floorplan.log"):
        match = re.search(r"^check: pass  utilization \(([\d.]+)% of ([\d.]+) um2", read(f"{layout}/check_floorplan.log"), re.M)
    else:
        match = re.search(r"^floorplan: .* in ([\d.]+) um2 of rows, ([\d.]+)%$", read(f"{layout}/1_floorplan.log"), re.M)
        match = match and re.match(r"(.*) (.*)", f"{match.group(2)} {match.group(1)}")
    if not match:
        fail(f"no starting utilization for {layout}")
    return float(match.group(1)), float(match.group(2))


def level_setting(level, name):
    setting = subprocess.run(["tclsh", "scripts/level_setting.tcl", name], capture_output=True, text=True,
                             env={**os.environ, "LEVEL": level, "GRADE": ""})
    if setting.returncode != 0:
        fail(f"no setting {name} of {level}: {setting.stderr.strip()}")
    return float(setting.stdout)


def core_area(def_path, level):
    """Die less the level's core margin, as the floorplan snaps it to the row height and the partition grid"""
    text = read(def_path)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not die or not units:
        fail(f"no die area or units in {def_path}")
    width, height = ((int(die.group(3)) - int(die.group(1))) / int(units.group(1)),
                     (int(die.group(4)) - int(die.group(2))) / int(units.group(1)))
    margin = level_setting(level, "core_margin")
    margin_x, margin_y = margin, margin
    if level == "boomslang":
        margin_x = math.ceil(margin / level_setting(level, "partition_grid") - 1e-9) * level_setting(level, "partition_grid")
        margin_y = math.ceil(margin / ROW_HEIGHT_UM - 1e-9) * ROW_HEIGHT_UM
    return (width - 2 * margin_x) * (height - 2 * margin_y)


def figures(run, layout, level):
    report = json.loads(read(f"{run}/report.json"))
    values = report["figures"]
    for key in ("die_area_um2", "wire_length_um", "drc_violations", "placed_cells", "cell_area_um2", "power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "macro_power_mw", "leakage_power_mw", "setup_slack_ns", "hold_slack_ns",
                "clock_latency_ns", "clock_skew_ns"):
        if key not in values:
            fail(f"{run}/report.json has no figure {key}")
    tracks, short = overflow(f"{layout}/7_global_route.log")
    starting, free = planned_area(layout)
    cells = standard_cells(f"{run}/layout/final.def")
    return {
        "verdict": report["verdict"],
        "die area, um2": f"{values['die_area_um2']:,.0f}",
        "core area, um2": f"{core_area(f'{run}/layout/final.def', level):,.0f}",
        "starting utilization": f"{starting:.1f}%",
        "final utilization (cell area over the same area)": f"{100 * values['cell_area_um2'] / free:.1f}%",
        "placed standard cells": f"{values['placed_cells']:,}",
        "cell area, um2": f"{values['cell_area_um2']:,.0f}",
        "hold buffers": f"{count_named(cells, r'hold'):,}",
        "clock tree buffers": f"{count_named(cells, r'(clkbuf|sram_clock_buffer)'):,}",
        "clock gates": f"{count_masters(cells, r'ICG'):,}",
        "SLVT share of cells": f"{slvt_share(cells):.1f}%",
        "power on the workload, mW (estimate)": f"{values['power_mw']:.1f}",
        "clock power, mW": f"{values['clock_power_mw']:.2f}",
        "sequential power, mW": f"{values['sequential_power_mw']:.2f}",
        "combinational power, mW": f"{values['combinational_power_mw']:.2f}",
        "macro power, mW": f"{values['macro_power_mw']:.2f}",
        "of which leakage, mW": f"{values['leakage_power_mw']:.2f}",
        "static drop VDD (estimate)": f"{rail_drop(run, 'VDD'):.2f}%",
        "static drop VSS (estimate)": f"{rail_drop(run, 'VSS'):.2f}%",
        "setup slack at SS, ps": f"{1000 * values['setup_slack_ns']:+.1f}",
        "hold slack, ps": f"{1000 * values['hold_slack_ns']:+.1f}",
        "core clock insertion at SS, ps": f"{1000 * values['clock_latency_ns']:.1f}",
        "core clock skew at SS, ps": f"{1000 * values['clock_skew_ns']:.1f}",
        "global-route overflow, tracks (edges short)": f"{int(tracks):,} ({short})",
        "routed wirelength, um": f"{values['wire_length_um']:,.0f}",
        "DRC violations": f"{values['drc_violations']:,}",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=5, required=True,
                        metavar=("NAME", "BASE_RUN", "BASE_LAYOUT", "GRADE_RUN", "GRADE_LAYOUT"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", nargs=2, default=("base", "grade"), metavar=("FIRST", "SECOND"))
    parser.add_argument("--caption", default="0.909 ns base against 0.800 ns grade")
    args = parser.parse_args()

    lines = []
    for name, base_run, base_layout, grade_run, grade_layout in args.level:
        print(f"grade-cost: {name} from {base_run} and {grade_run}")
        base = figures(base_run, base_layout, name)
        grade = figures(grade_run, grade_layout, name)
        lines += [f".. list-table:: {name}, {args.caption}", "   :header-rows: 1",
                  "   :widths: 40 30 30", "", "   * - figure", f"     - {args.columns[0]}", f"     - {args.columns[1]}"]
        for key in base:
            lines += [f"   * - {key}", f"     - {base[key]}", f"     - {grade[key]}"]
        lines.append("")
    open(args.out, "w").write("\n".join(lines))
    print("\n".join(lines))
    print(f"grade-cost: wrote {args.out}")


if __name__ == "__main__":
    main()
