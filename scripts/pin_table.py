#!/usr/bin/env python3
"""Pin tables of a level by edge, for the integration notes"""

import argparse
import os
import re
import sys

EDGES = [("W", "West", 1), ("S", "South", 0), ("E", "East", 1), ("N", "North", 0)]
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
BIT = re.compile(r"^(.+)\[(\d+)\]$")

problems = []


def problem(message):
    print(f"pins: FAIL  {message}", flush=True)
    problems.append(message)


def stop(message):
    print(f"pins: FAIL  {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Design name, units, die box, declared pin count, pins and the pins that nets name"""
    print(f"pins: reading {path}", flush=True)
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    design = units = die = declared = None
    pin_text = []
    net_pins = set()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        stop(f"the die of {path} is not a rectangle")
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "PINS":
                    declared = int(words[1])
                    section = "PINS"
                elif words[0] == "NETS":
                    section = "NETS"
            elif words[:2] == ["END", section]:
                section = None
            elif section == "PINS":
                pin_text.append(line)
            elif section == "NETS":
                net_pins.update(re.findall(r"\(\s*PIN\s+(\S+)\s*\)", line))
    if None in (design, units, die, declared):
        stop(f"{path} has no DESIGN, UNITS, DIEAREA or PINS")
    pins = [parse_pin(statement.split(), units) for statement in " ".join(pin_text).split(" - ")[1:]]
    return design, units, die, declared, pins, net_pins


def parse_pin(words, units):
    """A pin's name, use, direction and placed shapes in DEF units"""
    name = words[0]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
    shapes = []
    layers = []

    # Each port has its shapes first and its placement last
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            numbers = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            pending.append((words[index + 1], numbers))
            index += 10
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            xx, xy, yx, yy = TURNS[orientation]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [(x + xx * dx + xy * dy, y + yx * dx + yy * dy) for dx, dy in ((x0, y0), (x1, y1))]
                shapes.append((layer, min(cx for cx, _ in corners), min(cy for _, cy in corners),
                               max(cx for cx, _ in corners), max(cy for _, cy in corners)))
                layers.append(layer)
            pending = []
            index += 6
        else:
            index += 1
    return {"name": name, "use": use, "direction": direction, "shapes": shapes}


def read_lefs(paths, design):
    """Routing layers of the technology, and the pins and layers of the design's own abstract"""
    routing = []
    abstract = None
    for path in paths:
        print(f"pins: reading {path}", flush=True)
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        layer = macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    if macro == design:
                        abstract = {}
                elif macro is None and words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif macro is None and words[:3] == ["TYPE", "ROUTING", ";"] and layer:
                    routing.append(layer)
                elif macro == design and words[0] == "PIN":
                    pin = words[1]
                    abstract[pin] = set()
                elif macro == design and pin and words[0] == "LAYER":
                    abstract[pin].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not routing:
        stop("no routing layers in the LEF files; give the technology LEF")
    return routing, abstract


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("W", x0 <= die[0]), ("S", y0 <= die[1]), ("E", x1 >= die[2]),
                                       ("N", y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def rows_of_edge(pins, along):
    """Merge pins in order along an edge into rows of consecutive bits of one bus"""
    rows = []
    for pin in pins:
        match = BIT.match(pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = rows[-1] if rows else None
        if last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"] and \
                last["bits"][-1] is not None and bit - last["bits"][-1] == last["step"] and last["step"] != 0:
            last["bits"].append(bit)
            last["positions"].append(pin[along])
        elif last and bit is not None and last["bus"] == bus and last["layer"] == pin["layer"] and \
                len(last["bits"]) == 1 and last["bits"][0] is not None and abs(bit - last["bits"][0]) == 1:
            last["step"] = bit - last["bits"][0]
            last["bits"].append(bit)
            last["positions"].append(pin[along])
        else:
            rows.append({"bus": bus, "bits": [bit], "step": 0, "layer": pin["layer"], "positions": [pin[along]]})
    return rows


def row_name(row):
    if row["bits"][0] is None:
        return row["bus"]
    if len(row["bits"]) == 1:
        return f"{row['bus']}[{row['bits'][0]}]"
    return f"{row['bus']}[{row['bits'][0]}:{row['bits'][-1]}]"


def span(values, units):
    low, high = min(values) / units, max(values) / units
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def list_table(title, header, widths, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, and the level's own abstract where it has one")
    parser.add_argument("--south-order", nargs="+", default=[], metavar="PREFIX",
                        help="bus prefixes that must stand on the south edge in this order from west to east")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, units, die, declared, pins, net_pins = read_def(arguments.def_file)
    routing, abstract = read_lefs(arguments.lef, design)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    print(f"pins: {design} has {len(signals)} signal and {len(supplies)} supply pins", flush=True)

    # Check the pins against the DEF's own count, its nets and the abstract
    if len(pins) != declared:
        problem(f"the DEF declares {declared} pins and lists {len(pins)}")
    listed = {pin["name"] for pin in pins}
    unlisted = sorted(net_pins - listed)
    if unlisted:
        problem(f"{len(unlisted)} pins that nets connect have no pin shape, such as {unlisted[0]}")
    if abstract is not None:
        missing = sorted(set(abstract) - listed)
        extra = sorted(listed - set(abstract))
        if missing or extra:
            problem(f"the abstract and the DEF differ: {len(missing)} pins only in the abstract "
                    f"{missing[:3]}, {len(extra)} only in the DEF {extra[:3]}")

    # Place each signal pin on its edge
    by_edge = {edge: [] for edge, _, _ in EDGES}
    for pin in signals:
        if not pin["shapes"]:
            problem(f"{pin['name']} is not placed")
            continue
        if len(pin["shapes"]) > 1:
            problem(f"{pin['name']} has {len(pin['shapes'])} shapes, the table takes one")
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        if layer not in routing:
            problem(f"{pin['name']} is on {layer}, which is no routing layer")
        if abstract is not None and pin["name"] in abstract and abstract[pin["name"]] != {layer}:
            problem(f"{pin['name']} is on {layer} in the DEF and on {sorted(abstract[pin['name']])} in the abstract")
        edge = edge_of(shape, die)
        if edge is None:
            problem(f"{pin['name']} is on no single edge")
            continue
        pin.update(layer=layer, x=(x0 + x1) / 2, y=(y0 + y1) / 2)
        by_edge[edge].append(pin)

    # Write one table for each edge
    lines = []
    edge_rows = {}
    for edge, title, vertical in EDGES:
        along = "y" if vertical else "x"
        members = sorted(by_edge[edge], key=lambda pin: pin[along])
        rows = rows_of_edge(members, along)
        edge_rows[edge] = rows
        print(f"pins: {title.lower()} edge holds {len(members)} pins in {len(rows)} rows", flush=True)
        if not rows:
            continue
        table = [[str(order), f"``{row_name(row)}``", row["layer"], span(row["positions"], units)]
                 for order, row in enumerate(rows, start=1)]
        direction = "south to north" if vertical else "west to east"
        lines += list_table(f"{title} edge of ``{design}``, {direction}",
                            ["order", "pin", "layer", f"{along} (um)"], [8, 46, 10, 36], table)

    # Check that every bus is whole and in one order along its edge
    buses = {}
    for pin in signals:
        match = BIT.match(pin["name"])
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
    for bus, bits in sorted(buses.items()):
        gaps = sorted(set(range(max(bits) + 1)) - bits)
        if gaps:
            problem(f"{bus} has no pin for bit {gaps[0]} of {max(bits) + 1}" +
                    (f" and {len(gaps) - 1} more" if len(gaps) > 1 else ""))
    for bus in sorted({row["bus"] for row in edge_rows["S"] if row["bits"][0] is not None}):
        runs = [row for row in edge_rows["S"] if row["bus"] == bus]
        if bus.startswith(tuple(arguments.south_order)) and len(runs) > 1:
            problem(f"{bus} is split into {len(runs)} runs on the south edge")

    # Order of the south-edge buses from west to east
    south = [row for row in edge_rows["S"] if row["bits"][0] is not None and len(row["bits"]) > 1]
    table = [[str(order), f"``{row_name(row)}``", span(row["positions"], units)]
             for order, row in enumerate(south, start=1)]
    if table:
        lines += list_table(f"Buses on the south edge of ``{design}``, west to east", ["order", "bus", "x (um)"],
                            [8, 46, 46], table)
    for order, row in enumerate(south, start=1):
        print(f"pins: south bus {order} {row_name(row)} at x {span(row['positions'], units)} um", flush=True)
    if arguments.south_order:
        groups = []
        for prefix in arguments.south_order:
            members = [pin for pin in by_edge["S"] if pin["name"].startswith(prefix)]
            elsewhere = [pin["name"] for edge in "WEN" for pin in by_edge[edge] if pin["name"].startswith(prefix)]
            if elsewhere:
                problem(f"{len(elsewhere)} {prefix}* pins stand off the south edge, such as {elsewhere[0]}")
            if not members:
                problem(f"no {prefix}* pins on the south edge")
                continue
            groups.append((prefix, min(pin["x"] for pin in members), max(pin["x"] for pin in members)))
        for (west, _, west_end), (east, east_start, _) in zip(groups, groups[1:]):
            if west_end >= east_start:
                problem(f"{west}* reaches east of the first {east}* pin")
        for row in south:
            if row["step"] < 0:
                problem(f"{row_name(row)} runs in descending bit order from west to east")
        print("pins: south groups " + ", ".join(f"{prefix}* {low / units:.3f} to {high / units:.3f} um"
                                                for prefix, low, high in groups), flush=True)

    # List the supply pins apart
    if supplies:
        table = [[f"``{pin['name']}``", pin["use"].lower(), ", ".join(sorted({shape[0] for shape in pin["shapes"]})),
                  str(len(pin["shapes"]))] for pin in supplies]
        lines += list_table(f"Supply pins of ``{design}``", ["pin", "use", "layer", "shapes"], [30, 20, 20, 30], table)

    header = [f".. Generated by scripts/pin_table.py from the final DEF of {design}; do not edit by hand.", ""]
    with open(arguments.out, "w") as output:
        output.write("\n".join(header + lines))
    print(f"pins: wrote {arguments.out}")
    if problems:
        print(f"pins: {len(problems)} FAILED")
        sys.exit(1)
    print("pins: passed")


if __name__ == "__main__":
    main()
