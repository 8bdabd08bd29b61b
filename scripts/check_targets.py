#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure"""

import argparse
import os
import re
import subprocess
import sys
import time

SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 12.0
TOP_LAYER = {"search_partition": "M6", "boomslang": "M7"}
SOUTH_GROUPS = ["recon_", "cur_", "result_"]
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
BLOCKS = re.compile(r"^(fakeram|search_partition$)")

failures = []


def judge(passed, item, detail):
    print(f"targets: {'pass' if passed else 'FAIL'}  {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def run(command, log, environment=None):
    """Run a command, keep its output in a log and return its exit code and text"""
    print(f"targets: running {' '.join(command)}", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=1800,
                                env={**os.environ, **(environment or {})})
    with open(log) as output:
        return result.returncode, output.read()


def def_sections(path, names):
    """Lines of the named sections of a DEF, and its units and die area"""
    sections = {name: [] for name in names}
    units = None
    die = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in sections:
                current = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current:
                sections[current].append(line)
    if units is None or die is None:
        sys.exit(f"targets: FAIL  no UNITS or DIEAREA in {path}")
    return sections, units, die


def statements(lines):
    """Join the lines of a DEF section into statements that begin with '-'"""
    text = " ".join(lines)
    return [statement.split() for statement in text.split(" - ")[1:]] if text.strip() else []


def check_slvt(level, components):
    cells = [words[1] for words in components if not PHYSICAL.match(words[1]) and not BLOCKS.match(words[1])]
    if not cells:
        judge(False, f"{level} SLVT share", "no standard cells in the layout")
        return
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    judge(share <= SLVT_LIMIT_PCT, f"{level} SLVT share",
          f"{share:.1f}% ({slvt} of {len(cells)} cells), at most {SLVT_LIMIT_PCT:.0f}%")


def lef_layers(path):
    """Routing layers in order, and the layers of each fixed via"""
    levels = {}
    vias = {}
    layer = None
    via = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and via is None:
                layer = words[1]
            elif words[:3] == ["TYPE", "ROUTING", ";"] and layer:
                levels[layer] = len(levels) + 1
            elif len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = []
            elif via and len(words) >= 2 and words[0] == "LAYER":
                vias[via].append(words[1])
            elif via and words[:2] == ["END", via]:
                via = None
    return levels, vias


def check_layers(level, sections, tech_lef):
    levels, vias = lef_layers(tech_lef)
    for words in statements(sections["VIAS"]):
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else \
            [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        vias[words[0]] = layers
    limit = levels[TOP_LAYER[level]]

    # Collect the layers of every wire and via of the signal nets
    used = {}
    wires = 0
    for words in statements(sections["NETS"]):
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                used[layer] = used.get(layer, 0) + 1
                wires += 1
            elif word in vias and index > 0 and words[index - 1] == ")":
                for layer in vias[word]:
                    if layer in levels:
                        used[layer] = used.get(layer, 0) + 1
    unknown = sorted(layer for layer in used if layer not in levels)
    if wires == 0 or unknown:
        unknown_text = f", unknown layers {unknown}" if unknown else ""
        judge(False, f"{level} signal layers", f"{wires} signal wires{unknown_text}; the layout is not routed")
        return
    above = {layer: count for layer, count in used.items() if levels[layer] > limit}
    highest = max(used, key=lambda layer: levels[layer])
    judge(not above, f"{level} signal layers", f"{wires} wires up to {highest}, none above {TOP_LAYER[level]}"
          if not above else f"{sum(above.values())} shapes above {TOP_LAYER[level]} on {sorted(above)}")

    # A partition keeps its supply wires within its layers too
    if level == "search_partition":
        supply = set()
        for words in statements(sections["SPECIALNETS"]):
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
                    supply.add(words[index + 1])
                elif word in vias:
                    supply.update(layer for layer in vias[word] if layer in levels)
        high = sorted(layer for layer in supply if layer in levels and levels[layer] > limit)
        highest = max(supply & set(levels), key=lambda layer: levels[layer], default="none")
        judge(not high, f"{level} supply layers", f"up to {highest}" if not high else f"wires on {high}")


def check_south_pins(sections, units, die):
    # Take each pin's first shape where it is placed: its centre in x, its lowest edge in y
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    pins = {}
    for words in statements(sections["PINS"]):
        name = words[0]
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not places or "LAYER" not in words:
            continue
        at = places[0]
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        shape = words.index("LAYER")
        corners = [(int(words[shape + 3]), int(words[shape + 4])), (int(words[shape + 7]), int(words[shape + 8]))]
        xx, xy, yx, yy = turns[orientation]
        placed = [(x + xx * dx + xy * dy, y + yx * dx + yy * dy) for dx, dy in corners]
        pins[name] = (sum(px for px, _ in placed) / 2, min(py for _, py in placed))
    groups = []
    problems = []
    for prefix in SOUTH_GROUPS:
        members = {name: place for name, place in pins.items() if name.startswith(prefix)}
        if not members:
            problems.append(f"no {prefix}* pins")
            groups.append([])
            continue
        off_edge = [name for name, (x, y) in members.items() if y != die[1]]
        if off_edge:
            problems.append(f"{len(off_edge)} {prefix}* pins off the south edge, such as {off_edge[0]}")

        # Each bus in ascending bit order from west to east
        buses = {}
        for name, (x, y) in members.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), x))
        for bus, bits in buses.items():
            xs = [x for _, x in sorted(bits)]
            if any(east <= west for west, east in zip(xs, xs[1:])):
                problems.append(f"{bus} not in ascending bit order west to east")
        groups.append(sorted(x for x, _ in members.values()))

    # Groups from west to east without overlap
    for (west, west_group), (east, east_group) in zip(zip(SOUTH_GROUPS, groups), zip(SOUTH_GROUPS[1:], groups[1:])):
        if west_group and east_group and west_group[-1] >= east_group[0]:
            problems.append(f"{west}* reaches east of the first {east}* pin")
    spans = ", ".join(f"{prefix}* {group[0] / units:.1f} to {group[-1] / units:.1f} um"
                      for prefix, group in zip(SOUTH_GROUPS, groups) if group)
    count = sum(len(group) for group in groups)
    judge(not problems, "south pin order", f"{count} pins, {spans}" if not problems else "; ".join(problems[:4]))


def check_utilization(floorplan_def, folder):
    code, text = run(["openroad", "-no_splash", "-exit", "-threads", "1", "-log", f"{folder}/check_floorplan.log",
                      "scripts/check_floorplan.tcl"], f"{folder}/check_floorplan.out",
                     {"LEVEL": "search_partition", "CHECK_STAGE": "floorplan", "CHECK_DEF": floorplan_def})
    match = re.search(r"^check: (pass|FAIL)\s+utilization \((.*)\)$", text, re.M)
    if not match:
        judge(False, "partition starting utilization", f"no utilization line from the floorplan check (exit {code})")
        return
    judge(match.group(1) == "pass", "partition starting utilization", match.group(2))


def check_channels(top_def, partition_lef, folder):
    code, text = run(["openroad", "-no_splash", "-exit", "-threads", "1", "-log", f"{folder}/check_channels.log",
                      "scripts/check_channels.tcl"], f"{folder}/check_channels.out",
                     {"LEVEL": "boomslang", "CHECK_DEF": top_def, "MACRO_LEFS": partition_lef})
    widths = [float(width) for width in re.findall(r"^channels: (?:pass|FAIL)\s+\S+ to \S+ ([0-9.]+) um$", text, re.M)]
    passed = code == 0 and "channels: all passed" in text and len(widths) == 6
    detail = f"{len(widths)} channels, widest {max(widths):.3f} um, at most {CHANNEL_LIMIT_UM:.0f} um" if widths \
        else f"no channel measured (exit {code})"
    judge(passed and max(widths) <= CHANNEL_LIMIT_UM, "top channel width", detail)


def check_latency(folder):
    code, text = run(["scripts/latency.sh"], f"{folder}/latency.out")
    figures = re.findall(r"^(reconstructed row at the pin to readable|window read address to accumulated row SAD): "
                         r"(\d+) cycles \(limit (\d+)\)$", text, re.M)
    passed = code == 0 and "LATENCY PASS" in text and len(figures) == 2
    detail = ", ".join(f"{name} {cycles} (limit {limit})" for name, cycles, limit in figures) or f"no figures (exit {code})"
    judge(passed, "latencies", detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True, help="the partition's final layout")
    parser.add_argument("--partition-floorplan-def", required=True, help="the partition's floorplan")
    parser.add_argument("--top-def", required=True, help="the top's latest layout")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract for the top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--folder", default="build/checks/targets")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    start = time.time()

    for path in (arguments.partition_def, arguments.partition_floorplan_def, arguments.top_def,
                 arguments.partition_lef, arguments.tech_lef):
        if not os.path.isfile(path):
            judge(False, "inputs", f"{path} is missing")
    if failures:
        sys.exit(1)

    # Cells and wiring of each level
    for level, path in (("search_partition", arguments.partition_def), ("boomslang", arguments.top_def)):
        print(f"targets: reading {path}", flush=True)
        sections, units, die = def_sections(path, ["COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS"])
        check_slvt(level, statements(sections["COMPONENTS"]))
        check_layers(level, sections, arguments.tech_lef)
        if level == "boomslang":
            check_south_pins(sections, units, die)

    # Floorplan, channels and latencies by the project's own scripts
    check_utilization(arguments.partition_floorplan_def, arguments.folder)
    check_channels(arguments.top_def, arguments.partition_lef, arguments.folder)
    check_latency(arguments.folder)

    print(f"targets: took {time.time() - start:.0f} s")
    if failures:
        print(f"targets: {len(failures)} FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("targets: all passed")


if __name__ == "__main__":
    main()
