#!/usr/bin/env python3
"""Flat supply view of the top"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
ROUTING = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+(.*)$")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)(.*);$")

# Orientation of a child seen through a mirrored (FS) parent
THROUGH_FS = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}

PROBE_SIZE = 64


def fail(message):
    print(f"flat_ir_merge: FAIL  {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def note(message):
    print(f"flat_ir_merge: {message}", flush=True)


def sections(path):
    """Statements of each DEF section, each statement joined onto one line"""
    found = {}
    header = []
    name = None
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if name is None:
                if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "GROUPS",
                                "REGIONS", "NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS",
                                "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"):
                    name = words[0]
                    found[name] = []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    break
                else:
                    header.append(line.strip())
                continue
            if words[0] == "END" and words[1:] == [name]:
                if statement:
                    fail(f"{path}:{number}: statement left open at END {name}")
                name = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                found[name].append(" ".join(statement))
                statement = []
    if name is not None:
        fail(f"{path}: section {name} is not closed")
    return header, found


def header_value(header, keyword, path):
    for line in header:
        words = line.rstrip(" ;").split()
        if words and words[0] == keyword:
            return words[1:]
    fail(f"{path}: no {keyword} line")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        fail("no MACRO SIZE in the LEF files")
    return sizes


def read_lef_vias(lef_files):
    """Fixed vias of the LEF files, each checked to be symmetric"""
    vias = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    name, layer, shapes = words[1], None, set()
                elif name and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif name and words[:1] == ["RECT"]:
                    shapes.add((layer, *(round(float(v) * 10000) for v in words[1:5])))
                elif name and words == ["END", name]:
                    mirrored = {(l, a, -d, c, -b) for l, a, b, c, d in shapes}
                    if shapes != mirrored:
                        fail(f"{path}: via {name} is not symmetric about its centre row")
                    cuts = {l for l, *_ in shapes if l.startswith("V")}
                    vias[name] = (name, f"+ LAYERS x {cuts.pop() if len(cuts) == 1 else '?'} x")
                    name = None
    return vias


def read_power(path):
    power = {}
    with open(path) as text:
        columns = text.readline().rstrip("\n").split("\t")
        if "instance" not in columns or "total_w" not in columns:
            fail(f"{path}: no instance and total_w columns")
        name_column = columns.index("instance")
        total_column = columns.index("total_w")
        cell_column = columns.index("cell")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            try:
                watts = float(fields[total_column])
            except ValueError:
                fail(f"{path}:{number}: power '{fields[total_column]}' is not a number")
            power[fields[name_column]] = (fields[cell_column], watts)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_vias(statements, prefix, path):
    """Via definitions, renamed with a prefix, each checked to be symmetric"""
    vias = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            fail(f"{path}: via statement not understood: {statement[:80]}")
        name = words[1]
        if "+ VIARULE" in statement:
            if "+ ORIGIN" in statement or "+ OFFSET" in statement:
                fail(f"{path}: via {name} has an offset and would mirror wrongly")
        else:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rects or statement.count("+ RECT") != len(rects) or "+ POLYGON" in statement:
                fail(f"{path}: via {name} not understood")
            shapes = {(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in rects}
            mirrored = {(layer, a, -d, c, -b) for layer, a, b, c, d in shapes}
            if shapes != mirrored:
                fail(f"{path}: via {name} is not symmetric about its centre row")
        words[1] = prefix + name
        vias[name] = (prefix + name, " ".join(words))
    return vias


def cut_layer(definition):
    found = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
    if found:
        return found.group(1)
    cuts = {layer for layer in re.findall(r"\+ RECT (\S+)", definition) if layer.startswith("V")}
    return cuts.pop() if len(cuts) == 1 else None


def parse_routing(statement, path):
    """Net name and routing elements of one special net statement"""
    match = re.match(r"^-\s+(\S+)\s+(.*)$", statement)
    if not match:
        fail(f"{path}: special net not understood: {statement[:80]}")
    name = match.group(1)
    body = match.group(2).rstrip(" ;")
    parts = re.split(r"\s+(?=\+ ROUTED|NEW )", body)
    head = parts[0]
    elements = []
    for part in parts[1:]:
        found = ROUTING.match(part.strip())
        if not found:
            fail(f"{path}: net {name}: routing not understood: {part[:80]}")
        layer, width, shape, rest = found.groups()
        points = []
        for x, y, extension in POINT.findall(rest):
            points.append((x, y, extension))
        via = POINT.sub("", rest).split()
        if len(via) > 1 or not points or (via and len(points) != 1) or (not via and len(points) < 2):
            fail(f"{path}: net {name}: routing not understood: {part[:80]}")
        elements.append((layer, int(width), shape, points, via[0] if via else None))
    return name, head, elements


def transform_points(points, origin, height, mirrored):
    result = []
    for x, y, extension in points:
        if x != "*":
            x = str(int(x) + origin[0])
        if y != "*":
            y = str(origin[1] + (height - int(y) if mirrored else int(y)))
        result.append((x, y, extension))
    return result


def format_element(element, first):
    layer, width, shape, points, via = element
    text = " ".join(f"( {x} {y} {e} )" if e else f"( {x} {y} )" for x, y, e in points)
    if via:
        text += f" {via}"
    return f"      {'+ ROUTED' if first else 'NEW'} {layer} {width} + SHAPE {shape} {text}"


def pin_boxes(statements, rail, layer, path):
    """Absolute boxes of a rail's pin on one layer"""
    for statement in statements:
        words = statement.split()
        if words[:2] != ["-", rail]:
            continue
        boxes = []
        for port in statement.split("+ PORT")[1:] or [statement]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed or placed.group(3) != "N":
                fail(f"{path}: pin {rail} has no placement in N")
            x0, y0 = int(placed.group(1)), int(placed.group(2))
            for found in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if found.group(1) == layer:
                    a, b, c, d = (int(v) for v in found.groups()[1:])
                    boxes.append((x0 + a, y0 + b, x0 + c, y0 + d))
        if not boxes:
            fail(f"{path}: pin {rail} has no {layer} shapes")
        return boxes
    fail(f"{path}: no pin {rail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--sources", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--macro-power", required=True, help="partition limits, with any [power] macro_mw table")
    parser.add_argument("--sram-mw", nargs="+", required=True, help="specified power of each SRAM cell, CELL=MW")
    parser.add_argument("--source-size", type=float, default=2.0, help="side of each source box in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.top_def, arguments.partition_def, arguments.top_power, arguments.partition_power,
                 arguments.sources, arguments.macro_power, *arguments.lef]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read both layouts
    note(f"reading {arguments.top_def}")
    top_header, top = sections(arguments.top_def)
    note(f"reading {arguments.partition_def}")
    partition_header, partition = sections(arguments.partition_def)
    for name, found in (("top", top), ("partition", partition)):
        for section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
            if section not in found:
                fail(f"{name} DEF has no {section} section")
    units = header_value(top_header, "UNITS", arguments.top_def)[-1]
    if header_value(partition_header, "UNITS", arguments.partition_def)[-1] != units:
        fail("the two layouts use different DEF units")
    scale = int(units)
    partition_design = header_value(partition_header, "DESIGN", arguments.partition_def)[0]
    die = [int(v) for v in re.findall(r"-?\d+", " ".join(header_value(partition_header, "DIEAREA",
                                                                        arguments.partition_def)))]
    if len(die) != 4 or die[0] != 0 or die[1] != 0:
        fail(f"partition die area {die} does not start at the origin")
    partition_width, partition_height = die[2], die[3]

    # Check the abstract against the partition's die
    sizes = read_sizes(arguments.lef)
    if partition_design in sizes:
        lef_size = tuple(round(v * scale) for v in sizes[partition_design])
        if lef_size != (partition_width, partition_height):
            fail(f"{partition_design} abstract is {lef_size}, its layout {partition_width} x {partition_height}")

    # Power of every instance, with any SRAM share that the limits add, as sign-off does
    top_power = read_power(arguments.top_power)
    partition_power = read_power(arguments.partition_power)
    with open(arguments.macro_power, "rb") as text:
        macro_mw = tomllib.load(text).get("power", {}).get("macro_mw", {})
    specified = {}
    for entry in arguments.sram_mw:
        cell, _, figure = entry.partition("=")
        try:
            specified[cell] = float(figure)
        except ValueError:
            fail(f"--sram-mw {entry} is not CELL=MW")
    sram_watts = {}
    for name, (cell, watts) in partition_power.items():
        if cell in specified:
            partition_power[name] = (cell, watts + macro_mw.get(cell, 0.0) / 1000)
            sram_watts[name] = partition_power[name]
    if len(sram_watts) != 6:
        fail(f"expected 6 SRAMs in the partition, found {len(sram_watts)}")
    for name, (cell, watts) in sorted(sram_watts.items()):
        note(f"SRAM {name} ({cell}) carries {watts * 1000:.3f} mW, {macro_mw.get(cell, 0.0)} mW of it added "
             f"by the limits, against the specification's {specified[cell]} mW")
        if watts * 1000 < specified[cell]:
            fail(f"SRAM {name} carries less than the specification's {specified[cell]} mW")

    # Partition placements in the top
    placements = {}
    top_components = []
    for statement in top["COMPONENTS"]:
        found = PLACEMENT.match(statement)
        if not found:
            fail(f"{arguments.top_def}: component not understood: {statement[:80]}")
        name, cell, _, x, y, orient, _ = found.groups()
        if cell == partition_design:
            if orient not in ("N", "FS"):
                fail(f"{name} is placed {orient}; only N and FS are handled")
            placements[name] = (int(x), int(y), orient == "FS")
        else:
            top_components.append(found.groups())
    if not placements:
        fail(f"no {partition_design} instance in the top")
    note(f"{len(placements)} partitions: " + ", ".join(
        f"{name} at ({x / scale:.3f}, {y / scale:.3f}) {'FS' if flip else 'N'}"
        for name, (x, y, flip) in sorted(placements.items())))

    power_file = open(out / "power.tsv", "w")
    power_file.write("instance\twatts\n")
    total_watts = 0.0

    # Components of the top, less the partitions
    components = []
    seen = set()
    for name, cell, status, x, y, orient, _ in top_components:
        plain = name.replace("\\", "")
        if plain not in top_power:
            fail(f"top instance {plain} has no power in {arguments.top_power}")
        seen.add(plain)
        components.append(f"    - {name} {cell} + FIXED ( {x} {y} ) {orient} ;")
        power_file.write(f"{name}\t{top_power[plain][1]!r}\n")
        total_watts += top_power[plain][1]
    missing = set(top_power) - seen - set(placements)
    if missing:
        fail(f"{len(missing)} powered top instances are not in the layout, such as {sorted(missing)[0]}")

    # Components of each partition, placed in the top
    partition_components = []
    seen = set()
    for statement in partition["COMPONENTS"]:
        found = PLACEMENT.match(statement)
        if not found:
            fail(f"{arguments.partition_def}: component not understood: {statement[:80]}")
        name, cell, _, x, y, orient, _ = found.groups()
        if orient not in THROUGH_FS:
            fail(f"{arguments.partition_def}: {name} is placed {orient}, not handled")
        if cell not in sizes:
            fail(f"no LEF size for {cell}")
        plain = name.replace("\\", "")
        if plain not in partition_power:
            fail(f"partition instance {plain} has no power in {arguments.partition_power}")
        seen.add(plain)
        partition_components.append((name, cell, int(x), int(y), orient, partition_power[plain][1]))
    missing = set(partition_power) - seen
    if missing:
        fail(f"{len(missing)} partition instances are not in the layout, such as {sorted(missing)[0]}")
    for instance, (x0, y0, flip) in sorted(placements.items()):
        for name, cell, x, y, orient, watts in partition_components:
            flat = f"{instance}/{name}"
            if flip:
                height = round(sizes[cell][1] * scale)
                components.append(f"    - {flat} {cell} + FIXED ( {x0 + x} {y0 + partition_height - y - height} ) "
                                  f"{THROUGH_FS[orient]} ;")
            else:
                components.append(f"    - {flat} {cell} + FIXED ( {x0 + x} {y0 + y} ) {orient} ;")
            power_file.write(f"{flat}\t{watts!r}\n")
            total_watts += watts
    power_file.close()
    note(f"{len(components)} cells and macros, {total_watts * 1000:.2f} mW in all")

    # Vias of both levels
    lef_vias = read_lef_vias(arguments.lef)
    top_vias = read_vias(top["VIAS"], "", arguments.top_def)
    partition_vias = read_vias(partition["VIAS"], partition_design + "_", arguments.partition_def)

    # Supply wiring of the top
    wiring = {rail: [] for rail in RAILS}
    landing_vias = []
    for statement in top["SPECIALNETS"]:
        net, head, elements = parse_routing(statement, arguments.top_def)
        if net not in RAILS:
            fail(f"{arguments.top_def}: special net {net} is not a rail")
        for element in elements:
            if element[4] and element[4] not in top_vias and element[4] not in lef_vias:
                fail(f"{arguments.top_def}: net {net} uses undefined via {element[4]}")
            if element[4] and cut_layer({**lef_vias, **top_vias}[element[4]][1]) == "V6":
                x, y, _ = element[3][0]
                landing_vias.append((net, int(x), int(y)))
        wiring[net].extend(elements)
    note("top wiring: " + ", ".join(f"{rail} {len(wiring[rail])} shapes" for rail in RAILS))

    # Supply wiring of each partition, placed in the top
    partition_wiring = {}
    for statement in partition["SPECIALNETS"]:
        net, head, elements = parse_routing(statement, arguments.partition_def)
        if net not in RAILS:
            fail(f"{arguments.partition_def}: special net {net} is not a rail")
        partition_wiring.setdefault(net, []).extend(elements)
    for instance, (x0, y0, flip) in sorted(placements.items()):
        for net, elements in partition_wiring.items():
            for layer, width, shape, points, via in elements:
                if via and via not in partition_vias and via not in lef_vias:
                    fail(f"{arguments.partition_def}: net {net} uses undefined via {via}")
                if via in partition_vias:
                    via = partition_vias[via][0]
                wiring[net].append((layer, width, shape, transform_points(points, (x0, y0), partition_height, flip),
                                    via))
    note("flat wiring: " + ", ".join(f"{rail} {len(wiring[rail])} shapes" for rail in RAILS))

    # Landing points of the top's M6 to M7 arrays on the partitions' M6 pins
    probes = []
    for rail in RAILS:
        boxes = pin_boxes(partition["PINS"], rail, "M6", arguments.partition_def)
        for instance, (x0, y0, flip) in sorted(placements.items()):
            placed = []
            for a, b, c, d in boxes:
                if flip:
                    b, d = partition_height - d, partition_height - b
                placed.append((x0 + a, y0 + b, x0 + c, y0 + d))
            count = 0
            for net, x, y in landing_vias:
                if net == rail and any(a <= x <= c and b <= y <= d for a, b, c, d in placed):
                    probes.append((f"flat_ir_probe_{rail}_{instance}_{count}", rail, instance, x, y))
                    count += 1
            if count == 0:
                fail(f"no {rail} array of the top lands on the M6 pins of {instance}")
            note(f"{instance} {rail}: {count} arrays land on {len(placed)} M6 pins")
    for name, rail, instance, x, y in probes:
        components.append(f"    - {name} flat_ir_probe_{rail} + FIXED ( {x - PROBE_SIZE // 2} {y - PROBE_SIZE // 2} ) N ;")
    with open(out / "landings.tsv", "w") as text:
        text.write("probe\trail\tpartition\tx_um\ty_um\n")
        for name, rail, instance, x, y in probes:
            text.write(f"{name}\t{rail}\t{instance}\t{x / scale:.4f}\t{y / scale:.4f}\n")

    # Probe cells, one M6 pin each and no current
    with open(out / "probe.lef", "w") as lef:
        side = PROBE_SIZE / scale
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        for rail in RAILS:
            lef.write(f"MACRO flat_ir_probe_{rail}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {side} BY {side} ;\n"
                      f"  PIN {rail}\n    DIRECTION INOUT ;\n    USE {'POWER' if rail == 'VDD' else 'GROUND'} ;\n"
                      f"    PORT\n      LAYER M6 ;\n        RECT 0 0 {side} {side} ;\n    END\n  END {rail}\n"
                      f"END flat_ir_probe_{rail}\n\n")
        lef.write("END LIBRARY\n")

    # Supply sources on M9, one box a point
    with open(arguments.sources, "rb") as text:
        sources = tomllib.load(text).get("power", {}).get("sources")
    if not sources or set(sources) != set(RAILS):
        fail(f"{arguments.sources}: [power] sources must list exactly {', '.join(RAILS)}")
    half = round(arguments.source_size * scale / 2)
    pins = []
    for rail in RAILS:
        straps = [e for e in wiring[rail] if e[0] == "M9" and not e[4]]
        boxes = []
        for layer, x, y in sources[rail]:
            if layer != "M9":
                fail(f"source {layer} ({x}, {y}) of {rail} is not on M9")
            cx, cy = round(x * scale), round(y * scale)
            on_strap = False
            for _, width, _, points, _ in straps:
                (xa, ya, _), (xb, yb, _) = points[0], points[-1]
                xb = xa if xb == "*" else xb
                yb = ya if yb == "*" else yb
                xa, ya, xb, yb = int(xa), int(ya), int(xb), int(yb)
                if xa == xb and abs(cx - xa) * 2 <= width and min(ya, yb) <= cy <= max(ya, yb):
                    on_strap = True
                if ya == yb and abs(cy - ya) * 2 <= width and min(xa, xb) <= cx <= max(xa, xb):
                    on_strap = True
            if not on_strap:
                fail(f"source M9 ({x}, {y}) of {rail} is on no M9 strap of {rail}")
            boxes.append((cx - half, cy - half, cx + half, cy + half))
        use = "POWER" if rail == "VDD" else "GROUND"
        lines = [f"    - {rail} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
        lines += [f"        + LAYER M9 ( {a} {b} ) ( {c} {d} )" for a, b, c, d in boxes]
        lines.append("        + FIXED ( 0 0 ) N ;")
        pins.append("\n".join(lines))
        note(f"{rail}: {len(boxes)} source boxes of {arguments.source_size} um on M9")

    # Write the flat layout
    flat = out / "flat.def"
    with open(flat, "w") as text:
        text.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        text.write(f"DESIGN {header_value(top_header, 'DESIGN', arguments.top_def)[0]} ;\n")
        text.write(f"UNITS DISTANCE MICRONS {units} ;\n")
        text.write(f"DIEAREA {' '.join(header_value(top_header, 'DIEAREA', arguments.top_def))} ;\n")
        text.write(f"VIAS {len(top_vias) + len(partition_vias)} ;\n")
        for _, definition in list(top_vias.values()) + list(partition_vias.values()):
            text.write(f"    {definition}\n")
        text.write("END VIAS\n")
        text.write(f"COMPONENTS {len(components)} ;\n")
        text.write("\n".join(components))
        text.write("\nEND COMPONENTS\n")
        text.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        text.write(f"SPECIALNETS {len(RAILS)} ;\n")
        for rail in RAILS:
            use = "POWER" if rail == "VDD" else "GROUND"
            text.write(f"    - {rail} ( PIN {rail} ) ( * {rail} ) + USE {use}\n")
            text.write("\n".join(format_element(e, i == 0) for i, e in enumerate(wiring[rail])))
            text.write(" ;\n")
        text.write("END SPECIALNETS\nEND DESIGN\n")
    note(f"wrote {flat}, {len(probes)} probes")


if __name__ == "__main__":
    main()
