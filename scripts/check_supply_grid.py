#!/usr/bin/env python3
"""Supply grid between the top and its partitions"""

import argparse
import csv
import re
import sys
import time

SUPPLY_NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
CROSS_LAYER = "M8"
BUMP_LAYER = "M9"
LANDING_CUT = "V6"
CROSS_CUT = "V7"
LISTED = 20
BUCKET = 5000
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SKIPPED_SECTIONS = {"NETS", "GROUPS", "REGIONS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "SLOTS", "STYLES",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES"}

start = time.time()


class InputError(Exception):
    pass


def say(text):
    print(f"supply-grid: {text}", flush=True)


def other_net(net):
    return SUPPLY_NETS[1 - SUPPLY_NETS.index(net)]


def number(word, what):
    try:
        return float(word)
    except (TypeError, ValueError):
        raise InputError(f"{what}: '{word}' is not a number") from None


def turn(x, y, orient):
    """A point turned by a DEF orientation about the origin"""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def turn_rect(rect, orient):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=0.01):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def bounds(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


class Index:
    """Rectangles hashed into square buckets"""

    def __init__(self):
        self.buckets = {}

    def cells(self, rect):
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                yield (i, j)

    def add(self, rect, item):
        for cell in self.cells(rect):
            self.buckets.setdefault(cell, []).append(item)

    def near(self, rect):
        found = {}
        for cell in self.cells(rect):
            for item in self.buckets.get(cell, ()):
                found[id(item)] = item
        return list(found.values())


# Partition abstract

def read_lef(path):
    """Macros of a LEF: size, origin and supply pin shapes in um"""
    macros = {}
    with open(path) as text:
        words = text.read().replace(";", " ; ").split()
    macro = None
    pin = None
    layer = None
    obstruction = False
    i = 0
    while i < len(words):
        word = words[i]
        if macro is None:
            if word == "MACRO":
                macro = {"name": words[i + 1], "size": None, "origin": (0.0, 0.0),
                         "pins": {net: [] for net in SUPPLY_NETS}, "other": []}
                i += 2
                continue
        elif pin is None and not obstruction:
            if word == "SIZE":
                macro["size"] = (number(words[i + 1], "LEF SIZE"), number(words[i + 3], "LEF SIZE"))
                i += 4
                continue
            if word == "ORIGIN":
                macro["origin"] = (number(words[i + 1], "LEF ORIGIN"), number(words[i + 2], "LEF ORIGIN"))
                i += 3
                continue
            if word == "PIN":
                pin = words[i + 1]
                layer = None
                i += 2
                continue
            if word == "OBS":
                obstruction = True
            elif word == "END" and words[i + 1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
                i += 2
                continue
        elif obstruction:
            if word == "END":
                obstruction = False
        elif pin is not None:
            if word == "END" and i + 1 < len(words) and words[i + 1] == pin:
                pin = None
                i += 2
                continue
            if word == "LAYER":
                layer = words[i + 1]
                i += 2
                continue
            if word == "RECT" and pin in SUPPLY_NETS:
                j = i + 1
                if words[j] == "MASK":
                    j += 2
                values = [number(w, f"LEF RECT of pin {pin}") for w in words[j:j + 4]]
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if layer == PIN_LAYER:
                    macro["pins"][pin].append(rect)
                else:
                    macro["other"].append((pin, layer, rect))
                i = j + 4
                continue
            if word in ("POLYGON", "VIA") and pin in SUPPLY_NETS:
                raise InputError(f"LEF pin {pin} of {macro['name']} has a {word}, which this check does not read")
        i += 1
    if macro is not None or pin is not None:
        raise InputError(f"LEF {path} ends inside a MACRO or PIN")
    for macro in macros.values():
        if macro["size"] is None:
            raise InputError(f"LEF macro {macro['name']} has no SIZE")
    return macros


# Top DEF, streamed

def def_statements(path, wanted):
    """Units and the statements of the wanted sections, as word lists"""
    units = None
    found = set()
    statements = {name: [] for name in wanted}
    section = None
    skipped = None
    ended = False
    current = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if skipped:
                if words[0] == "END" and len(words) > 1 and words[1] == skipped:
                    skipped = None
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(number(words[3], "UNITS"))
                elif words[0] in wanted:
                    section = words[0]
                    found.add(section)
                    current = []
                elif words[0] in SKIPPED_SECTIONS:
                    skipped = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if current:
                    raise InputError(f"DEF section {section} ends inside a statement")
                section = None
                continue
            for word in words:
                if word.endswith(";"):
                    if word != ";":
                        current.append(word[:-1])
                    if current:
                        statements[section].append(current)
                    current = []
                else:
                    current.append(word)
    if units is None:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS line")
    missing = [name for name in wanted if name not in found]
    if missing:
        raise InputError(f"DEF {path} has no {', '.join(missing)} section")
    if section or skipped or not ended:
        raise InputError(f"DEF {path} ends inside its {section or skipped or 'design'}")
    return units, statements


def read_points(words, i, what):
    """Points from i on, as (x, y, extension), up to the first word that is not a point"""
    points = []
    while i < len(words) and words[i] == "(":
        closing = words.index(")", i)
        values = words[i + 1:closing]
        if len(values) not in (2, 3):
            raise InputError(f"{what}: point ( {' '.join(values)} ) not understood")
        x = points[-1][0] if values[0] == "*" else number(values[0], what)
        y = points[-1][1] if values[1] == "*" else number(values[1], what)
        extension = number(values[2], what) if len(values) == 3 else None
        points.append((x, y, extension))
        i = closing + 1
    return points, i


def read_vias(statements):
    """Cut rectangles of every via, about its origin, with its cut layer and pitch"""
    vias = {}
    for words in statements:
        name = words[1]
        rule = {}
        cuts = []
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            key = words[i + 1]
            if key == "RECT":
                layer = words[i + 2]
                points, i = read_points(words, i + 3, f"via {name}")
                if re.fullmatch(r"V\d+", layer):
                    (x0, y0, _), (x1, y1, _) = points
                    cuts.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            if key == "POLYGON":
                raise InputError(f"via {name} has a POLYGON, which this check does not read")
            if key == "PATTERN":
                raise InputError(f"via {name} has a cut PATTERN, which this check does not read")
            values = []
            j = i + 2
            while j < len(words) and words[j] != "+":
                values.append(words[j])
                j += 1
            rule[key] = values
            i = j
        if "CUTSIZE" in rule:
            width, height = (number(v, f"via {name} CUTSIZE") for v in rule["CUTSIZE"])
            space_x, space_y = (number(v, f"via {name} CUTSPACING") for v in rule["CUTSPACING"])
            rows, columns = (int(number(v, f"via {name} ROWCOL")) for v in rule.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (number(v, f"via {name} ORIGIN") for v in rule.get("ORIGIN", ["0", "0"]))
            layer = rule["LAYERS"][1]
            pitch = (width + space_x, height + space_y)
            array_x = columns * width + (columns - 1) * space_x
            array_y = rows * height + (rows - 1) * space_y
            for row in range(rows):
                for column in range(columns):
                    x0 = origin_x - array_x / 2 + column * pitch[0]
                    y0 = origin_y - array_y / 2 + row * pitch[1]
                    cuts.append((layer, (x0, y0, x0 + width, y0 + height)))
            vias[name] = {"layer": layer, "cuts": [c for _, c in cuts], "pitch": pitch}
        elif cuts:
            layers = {layer for layer, _ in cuts}
            if len(layers) != 1:
                raise InputError(f"via {name} has cuts on {', '.join(sorted(layers))}")
            rects = [rect for _, rect in cuts]
            pitch = []
            for axis in (0, 1):
                edges = sorted({rect[axis] for rect in rects})
                steps = [b - a for a, b in zip(edges, edges[1:])]
                pitch.append(min(steps) if steps else None)
            vias[name] = {"layer": layers.pop(), "cuts": rects, "pitch": tuple(pitch)}
        else:
            vias[name] = {"layer": None, "cuts": [], "pitch": (None, None)}

    # Take a lone V6 cut's pitch from a rule via of its layer
    rule_pitch = {}
    for via in vias.values():
        if via["layer"] and None not in via["pitch"]:
            rule_pitch.setdefault(via["layer"], via["pitch"])
    for name, via in vias.items():
        if via["layer"] == LANDING_CUT and None in via["pitch"]:
            known = rule_pitch.get(via["layer"])
            if known is None:
                raise InputError(f"via {name} has a single row or column of cuts and no via of "
                                 f"{via['layer']} gives its cut pitch")
            via["pitch"] = tuple(known[a] if via["pitch"][a] is None else via["pitch"][a] for a in (0, 1))
    return vias


def place_via(via, x, y, orient):
    """An array placed in the layout: cut layer, cut bounds and pitch"""
    cuts = [turn_rect(cut, orient) for cut in via["cuts"]]
    cuts = [(c[0] + x, c[1] + y, c[2] + x, c[3] + y) for c in cuts]
    pitch = via["pitch"][::-1] if orient in ROTATED else via["pitch"]
    return {"layer": via["layer"], "count": len(cuts), "box": bounds(cuts), "pitch": pitch, "at": (x, y)}


def segment_rect(first, second, width, what):
    """A wire segment as a rectangle; special wires have no extension unless given"""
    (x0, y0, e0), (x1, y1, e1) = first, second
    half = width / 2
    e0 = e0 or 0
    e1 = e1 or 0
    if x0 == x1:
        low, high = (e0, e1) if y0 <= y1 else (e1, e0)
        return (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
    if y0 == y1:
        low, high = (e0, e1) if x0 <= x1 else (e1, e0)
        return (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
    raise InputError(f"{what}: diagonal segment ({x0} {y0}) ({x1} {y1})")


def read_special_net(words, vias):
    """Wire rectangles by layer and placed via arrays of a special net"""
    net = words[1]
    wires = {}
    arrays = []
    what = f"special net {net}"
    i = 2
    while i < len(words):
        word = words[i]
        if word in WIRE_KEYWORDS and (word == "NEW" or words[i - 1] == "+"):
            i += 1
            if word == "SHIELD":
                i += 1
            layer = words[i]
            width = number(words[i + 1], what)
            i += 2
            last = None
            while i < len(words):
                if words[i] == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                elif words[i] == "MASK":
                    i += 2
                elif words[i] == "(":
                    points, i = read_points(words, i, what)
                    if last is not None:
                        points = [last] + points
                    for first, second in zip(points, points[1:]):
                        if width > 0:
                            wires.setdefault(layer, []).append(segment_rect(first, second, width, what))
                    last = points[-1]
                elif words[i] == "+" or words[i] == "NEW":
                    break
                else:
                    name = words[i]
                    if name not in vias:
                        raise InputError(f"{what}: via {name} is not defined in VIAS")
                    if last is None:
                        raise InputError(f"{what}: via {name} before any point")
                    i += 1
                    orient = "N"
                    if i < len(words) and words[i] in ORIENTS:
                        orient = words[i]
                        i += 1
                    steps = [(0, 0)]
                    if i < len(words) and words[i] == "DO":
                        count_x, count_y = int(words[i + 1]), int(words[i + 3])
                        step_x, step_y = number(words[i + 5], what), number(words[i + 6], what)
                        steps = [(a * step_x, b * step_y) for a in range(count_x) for b in range(count_y)]
                        i += 7
                    for dx, dy in steps:
                        if vias[name]["cuts"]:
                            arrays.append({**place_via(vias[name], last[0] + dx, last[1] + dy, orient),
                                           "net": net, "name": name})
            continue
        if word == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key == "RECT":
                layer = words[i + 2]
                points, i = read_points(words, i + 3, what)
                (x0, y0, _), (x1, y1, _) = points
                wires.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            if key == "VIA":
                name = words[i + 2]
                if name not in vias:
                    raise InputError(f"{what}: via {name} is not defined in VIAS")
                i += 3
                orient = "N"
                if words[i] in ORIENTS:
                    orient = words[i]
                    i += 1
                points, i = read_points(words, i, what)
                for x, y, _ in points:
                    if vias[name]["cuts"]:
                        arrays.append({**place_via(vias[name], x, y, orient), "net": net, "name": name})
                continue
            if key == "POLYGON":
                raise InputError(f"{what} has a POLYGON, which this check does not read")
        i += 1
    return wires, arrays


def read_pins(statements):
    """Supply pin shapes of the top, by net, as (layer, rect)"""
    shapes = {net: [] for net in SUPPLY_NETS}
    for words in statements:
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in SUPPLY_NETS:
            continue
        what = f"pin {words[1]}"
        ports = []
        port = None
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            key = words[i + 1]
            if key == "PORT" or port is None and key in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
                port = {"shapes": [], "at": None}
                ports.append(port)
                if key == "PORT":
                    i += 2
                    continue
            if key == "LAYER":
                layer = words[i + 2]
                j = i + 3
                while words[j] != "(":
                    j += 2
                points, i = read_points(words, j, what)
                (x0, y0, _), (x1, y1, _) = points
                port["shapes"].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                continue
            if key in ("POLYGON", "VIA"):
                raise InputError(f"{what} has a {key}, which this check does not read")
            if key in ("FIXED", "PLACED", "COVER"):
                points, i = read_points(words, i + 2, what)
                if words[i] not in ORIENTS:
                    raise InputError(f"{what}: orientation '{words[i]}' not understood")
                port["at"] = (points[0][0], points[0][1], words[i])
                continue
            i += 2
        for port in ports:
            if port["shapes"] and port["at"] is None:
                raise InputError(f"{what} has a port with shapes and no placement")
            for layer, rect in port["shapes"]:
                x, y, orient = port["at"]
                box = turn_rect(rect, orient)
                shapes[net].append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return shapes


# Feed map

def read_feed_map(path, scale):
    bumps = []
    with open(path) as text:
        lines = [line for line in text if line.strip() and not line.lstrip().startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or set(rows[0].keys()) != {"net", "x_um", "y_um", "pad_um"}:
        raise InputError(f"feed map {path} has no rows under the header net,x_um,y_um,pad_um")
    for line, row in enumerate(rows, 1):
        if row["net"] not in SUPPLY_NETS:
            raise InputError(f"feed map {path} row {line}: net '{row['net']}' not understood")
        bumps.append({"net": row["net"],
                      "x": number(row["x_um"], f"feed map row {line}") * scale,
                      "y": number(row["y_um"], f"feed map row {line}") * scale,
                      "pad": number(row["pad_um"], f"feed map row {line}") * scale})
    return bumps


# Checks

def um(value, scale):
    return f"{value / scale:.3f}"


def box_um(rect, scale):
    return f"({um(rect[0], scale)} {um(rect[1], scale)}) ({um(rect[2], scale)} {um(rect[3], scale)})"


def verdict(title, offending, summary, failures):
    say(summary)
    for item in offending[:LISTED]:
        say(f"  {item}")
    if len(offending) > LISTED:
        say(f"  ... and {len(offending) - LISTED} more")
    if offending:
        failures.append(f"{len(offending)} {title}")


def full_array(array, shape):
    """Whether an array lies in the shape and leaves no room for another row or column"""
    box = array["box"]
    if not inside(box, shape):
        return False
    spare_x = (box[0] - shape[0]) + (shape[2] - box[2])
    spare_y = (box[1] - shape[1]) + (shape[3] - box[3])
    return spare_x < array["pitch"][0] and spare_y < array["pitch"][1]


def check_landings(partitions, pin_shapes, landings, wires, scale, failures):
    say("check 1: every partition pin shape carries a full V6 array of its net under an M7 strap")
    index = Index()
    for array in landings:
        index.add(array["box"], array)
    offending = []
    full = 0
    for instance, net, shape in pin_shapes:
        near = [a for a in index.near(shape) if overlaps(a["box"], shape)]
        whole = [a for a in near if a["net"] == net and full_array(a, shape)]
        straps = wires[net].get(STRAP_LAYER, [])
        if any(inside(a["box"], strap) for a in whole for strap in straps):
            full += 1
            continue
        own = [a for a in near if a["net"] == net]
        if whole:
            detail = f"full V6 array at {box_um(whole[0]['box'], scale)} under no M7 strap of {net}"
        elif own:
            box = own[0]["box"]
            detail = (f"V6 array of {own[0]['count']} cuts at {box_um(box, scale)} is not full "
                      f"or not inside the shape")
        elif near:
            detail = f"only a V6 array of {near[0]['net']} on it"
        else:
            detail = "no V6 array on it"
        offending.append(f"{instance} {net} pin shape {box_um(shape, scale)} um: {detail}")
    verdict("pin shapes without a full V6 array", offending,
            f"{len(partitions)} partitions, {len(pin_shapes)} pin shapes, {full} full V6 arrays", failures)


def check_stray_arrays(partitions, pin_shapes, landings, scale, failures):
    say("check 2: every V6 array over a partition stands on a pin shape of its net")
    index = Index()
    for instance, net, shape in pin_shapes:
        index.add(shape, (instance, net, shape))
    offending = []
    over = 0
    for array in landings:
        box = array["box"]
        below = [name for name, outline in partitions.items() if overlaps(box, outline)]
        if not below:
            continue
        over += 1
        shapes = [s for s in index.near(box) if s[0] in below and inside(box, s[2])]
        if any(s[1] == array["net"] for s in shapes):
            continue
        where = f"on a {other_net(array['net'])} pin shape" if shapes else "on no pin shape"
        offending.append(f"{' '.join(below)} {array['net']} V6 array {array['name']} at "
                         f"({um(array['at'][0], scale)} {um(array['at'][1], scale)}) um: {where}")
    verdict("V6 arrays off their net's pin shapes", offending,
            f"{over} V6 arrays over partitions, {over - len(offending)} on a pin shape of their net",
            failures)


def check_straps(wires, arrays, scale, failures):
    say("check 3: every M7 strap crosses an M8 strap of its net with a V7 array there")
    offending = []
    straps = 0
    joined = 0
    crossings = 0
    for net in SUPPLY_NETS:
        if not wires[net].get(STRAP_LAYER):
            say(f"no M7 straps of {net} in the DEF")
            failures.append(f"no M7 straps of {net}")
        upper = wires[net].get(CROSS_LAYER, [])
        cuts = Index()
        for array in arrays[net]:
            if array["layer"] == CROSS_CUT:
                cuts.add(array["box"], array)
        for strap in wires[net].get(STRAP_LAYER, []):
            straps += 1
            crossed = [cross for cross in upper if overlaps(strap, cross)]
            if not crossed:
                offending.append(f"{net} M7 strap {box_um(strap, scale)} um: crosses no M8 strap of {net}")
                continue
            crossings += len(crossed)
            for cross in crossed:
                meet = (max(strap[0], cross[0]), max(strap[1], cross[1]),
                        min(strap[2], cross[2]), min(strap[3], cross[3]))
                if any(inside(a["box"], meet) for a in cuts.near(meet)):
                    joined += 1
                    break
            else:
                offending.append(f"{net} M7 strap {box_um(strap, scale)} um: no V7 array at any of "
                                 f"{len(crossed)} crossings with M8")
    verdict("M7 straps not joined to M8", offending,
            f"{straps} M7 straps, {crossings} crossings with M8, {joined} straps joined by V7", failures)


def check_bumps(bumps, wires, top_pins, scale, failures):
    say("check 4: the top's supply pins are exactly the bump footprints on M9 straps")
    offending = []
    expected = {net: [] for net in SUPPLY_NETS}
    for bump in bumps:
        net = bump["net"]
        x, y, half = bump["x"], bump["y"], bump["pad"] / 2
        where = f"{net} bump at ({um(x, scale)} {um(y, scale)}) um"
        wrong = [s for s in wires[other_net(net)].get(BUMP_LAYER, [])
                 if s[0] <= x <= s[2] and s[1] <= y <= s[3]]
        if wrong:
            offending.append(f"{where}: on a {other_net(net)} M9 strap {box_um(wrong[0], scale)}")
        own = [s for s in wires[net].get(BUMP_LAYER, [])
               if s[0] <= x <= s[2] and s[1] <= y - half and y + half <= s[3]]
        if not own:
            if not wrong:
                offending.append(f"{where}: on no M9 strap of {net}")
            continue
        strap = own[0]
        footprint = (strap[0], round(y - half), strap[2], round(y + half))
        expected[net].append((where, footprint))
    matched = 0
    for net in SUPPLY_NETS:
        shapes = list(top_pins[net])
        for where, footprint in expected[net]:
            hits = [s for s in shapes
                    if s[0] == BUMP_LAYER and all(abs(a - b) <= 1 for a, b in zip(s[1], footprint))]
            if hits:
                shapes.remove(hits[0])
                matched += 1
            else:
                offending.append(f"{where}: no {net} pin shape {box_um(footprint, scale)} on M9")
        for layer, rect in shapes:
            wrong = [s for s in wires[other_net(net)].get(BUMP_LAYER, [])
                     if layer == BUMP_LAYER and overlaps(rect, s)]
            where = f", on a {other_net(net)} M9 strap" if wrong else ""
            offending.append(f"{net} pin shape {box_um(rect, scale)} um on {layer}: no bump footprint{where}")
    pin_count = sum(len(top_pins[net]) for net in SUPPLY_NETS)
    verdict("bump pins wrong or missing", offending,
            f"{len(bumps)} bumps, {pin_count} top supply pin shapes, {matched} matched", failures)


def main():
    parser = argparse.ArgumentParser(description="Supply grid between the top and its partitions")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--feed-map", required=True)
    parser.add_argument("--shift-partitions", type=float, default=0.0, metavar="DX")
    options = parser.parse_args()
    failures = []

    # Read the inputs
    say(f"reading {options.partition_lef}")
    macros = read_lef(options.partition_lef)
    if not macros:
        raise InputError(f"LEF {options.partition_lef} has no MACRO")
    say(f"reading {options.def_path}")
    scale, sections = def_statements(options.def_path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
    vias = read_vias(sections["VIAS"])
    say(f"{len(vias)} vias defined, {scale} DEF units per um ({time.time() - start:.0f} s)")
    say(f"reading {options.feed_map}")
    bumps = read_feed_map(options.feed_map, scale)

    # Place the partitions and their pin shapes
    shift = round(options.shift_partitions * scale)
    if shift:
        say(f"moving every partition by {options.shift_partitions} um in x before checking")
    partitions = {}
    pin_shapes = []
    for words in sections["COMPONENTS"]:
        if len(words) < 3 or words[2] not in macros:
            continue
        instance, macro = words[1], macros[words[2]]
        placed = [k for k in ("FIXED", "PLACED", "COVER") if k in words]
        if not placed:
            failures.append(f"{instance} not placed")
            say(f"{instance} is not placed")
            continue
        k = words.index(placed[0])
        x = number(words[k + 2], f"component {instance}") + shift
        y = number(words[k + 3], f"component {instance}")
        orient = words[k + 5]
        width = round(macro["size"][0] * scale)
        height = round(macro["size"][1] * scale)
        partitions[instance] = (x, y, x + width, y + height)
        if orient not in ("N", "FS"):
            failures.append(f"{instance} in {orient}")
            say(f"{instance} stands in {orient}, and only N and FS are read")
            continue
        for net in SUPPLY_NETS:
            for rect in macro["pins"][net]:
                x0 = round((rect[0] + macro["origin"][0]) * scale)
                x1 = round((rect[2] + macro["origin"][0]) * scale)
                y0 = round((rect[1] + macro["origin"][1]) * scale)
                y1 = round((rect[3] + macro["origin"][1]) * scale)
                if orient == "FS":
                    y0, y1 = height - y1, height - y0
                pin_shapes.append((instance, net, (x + x0, y + y0, x + x1, y + y1)))
    if not partitions:
        raise InputError(f"no instance of {', '.join(sorted(macros))} in the DEF")
    for name, macro in macros.items():
        for net in SUPPLY_NETS:
            if not macro["pins"][net]:
                raise InputError(f"LEF macro {name} has no {PIN_LAYER} shapes on pin {net}")
        for pin, layer, rect in macro["other"]:
            say(f"{name} pin {pin} has a shape ({rect[0]} {rect[1]}) ({rect[2]} {rect[3]}) um on {layer}, "
                f"where only {PIN_LAYER} is joined")
            failures.append(f"{name} {pin} pin shape on {layer}")
    say(f"{len(partitions)} partitions placed, {len(pin_shapes)} supply pin shapes in top coordinates")

    # Read the supply nets and pins
    wires = {net: {} for net in SUPPLY_NETS}
    arrays = {net: [] for net in SUPPLY_NETS}
    for words in sections["SPECIALNETS"]:
        if words[1] in SUPPLY_NETS:
            wires[words[1]], arrays[words[1]] = read_special_net(words, vias)
    for net in SUPPLY_NETS:
        if not wires[net] and not arrays[net]:
            raise InputError(f"DEF has no special wiring of {net}")
        layers = ", ".join(f"{len(rects)} on {layer}" for layer, rects in sorted(wires[net].items()))
        say(f"{net}: wires {layers}; {len(arrays[net])} via arrays")
    top_pins = read_pins(sections["PINS"])
    landings = [a for net in SUPPLY_NETS for a in arrays[net] if a["layer"] == LANDING_CUT]

    # Run the four checks
    check_landings(partitions, pin_shapes, landings, wires, scale, failures)
    check_stray_arrays(partitions, pin_shapes, landings, scale, failures)
    check_straps(wires, arrays, scale, failures)
    check_bumps(bumps, wires, top_pins, scale, failures)

    say(f"done in {time.time() - start:.0f} s")
    if failures:
        say(f"FAIL {'; '.join(failures)}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, IndexError, KeyError, ValueError) as error:
        say(f"FAIL {type(error).__name__ if not isinstance(error, InputError) else 'input'}: {error}")
        sys.exit(1)
