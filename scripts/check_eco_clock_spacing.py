#!/usr/bin/env python3
"""Spacing of an ECO's wires to the clock tree"""

import argparse
import math
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
BUCKET = 2000

start = time.time()


class InputError(Exception):
    pass


def say(text):
    print(f"eco-clock-spacing: {text}", flush=True)


def read_lef(path, units):
    """Routing layers with their width and extension, and the metal shapes of each fixed via"""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    skip = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if via is not None:
                if words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT":
                    values = [round(float(word) * units) for word in words[1:5]]
                    vias[via].append((via_layer, *values))
                elif words[0] in ("POLYGON", "VIARULE"):
                    raise InputError(f"{path}:{number}: via {via} has a {words[0]}, which is not read")
                continue
            if layer is not None:
                if words[0] == "END" and words[1:2] == [layer]:
                    layer = None
                elif words[0] == "TYPE" and words[1] == "ROUTING":
                    layers.setdefault(layer, {"width": None, "extension": None, "spacing": None})
                elif layer in layers and words[0] in ("WIDTH", "WIREEXTENSION", "SPACING") and words[2] == ";":
                    key = {"WIDTH": "width", "WIREEXTENSION": "extension", "SPACING": "spacing"}[words[0]]
                    if layers[layer][key] is None:
                        layers[layer][key] = round(float(words[1]) * units)
                continue
            if skip is not None:
                if words[0] == "END" and words[1:2] == [skip]:
                    skip = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) in (2, 3):
                via = words[1]
                vias[via] = []
            elif words[0] in ("VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                skip = words[1]
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                skip = words[0]
    for name, layer in layers.items():
        if layer["width"] is None:
            raise InputError(f"{path}: routing layer {name} has no WIDTH")
    if not layers or not vias:
        raise InputError(f"{path}: no routing layers or no vias")
    return layers, vias


class Tokens:
    """Words of a DEF section with their line numbers"""

    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise InputError("the DEF ends inside a statement")
        self.index += 1
        return self.items[self.index - 1][0]

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise InputError(f"line {self.line()}: '{word}' is not a number") from None


def read_sections(path, wanted):
    """The DEF's units and the words of the sections asked for"""
    sections = {}
    units = None
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in wanted and len(words) == 3 and words[1].isdigit():
                    current = words[0]
                    sections[current] = []
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            sections[current].extend((word, number) for word in words)
    if units is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    if current is not None:
        raise InputError(f"{path}: section {current} has no END")
    if "NETS" not in sections:
        raise InputError(f"{path} has no NETS section")
    return units, sections


def def_vias(tokens):
    """Metal shapes of the DEF's own vias, from rectangles or a via rule's parameters"""
    vias = {}
    while tokens.peek() is not None:
        if tokens.take() != "-":
            raise InputError(f"line {tokens.line()}: a via does not start with '-'")
        name = tokens.take()
        shapes = []
        rule = {}
        while (word := tokens.take()) != ";":
            if word != "+":
                raise InputError(f"line {tokens.line()}: '{word}' in via {name} is not understood")
            key = tokens.take()
            if key == "RECT":
                layer = tokens.take()
                values = [tokens.take() for _ in range(8)]
                shapes.append((layer, int(values[1]), int(values[2]), int(values[5]), int(values[6])))
            elif key == "VIARULE":
                rule["rule"] = tokens.take()
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                rule[key] = (tokens.number(), tokens.number())
            elif key == "LAYERS":
                rule[key] = (tokens.take(), tokens.take(), tokens.take())
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(tokens.number() for _ in range(4))
            elif key == "ROWCOL":
                rule[key] = (tokens.number(), tokens.number())
            elif key == "PATTERN":
                tokens.take()
            elif key == "MASK":
                tokens.take()
            else:
                raise InputError(f"line {tokens.line()}: '+ {key}' in via {name} is not understood")
        if rule:
            rows, columns = rule.get("ROWCOL", (1, 1))
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            offsets = rule.get("OFFSET", (0, 0, 0, 0))
            enclosure = rule["ENCLOSURE"]
            bottom, _, top = rule["LAYERS"]
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
                x = origin_x + offset_x
                y = origin_y + offset_y
                left = x - width // 2
                bottom_edge = y - height // 2
                shapes.append((layer, left - enclose_x, bottom_edge - enclose_y,
                               left + width + enclose_x, bottom_edge + height + enclose_y))
        vias[name] = shapes
    return vias


def def_rules(tokens):
    """Width, spacing and extension of each non-default rule, by layer"""
    rules = {}
    while tokens.peek() is not None:
        if tokens.take() != "-":
            raise InputError(f"line {tokens.line()}: a rule does not start with '-'")
        name = tokens.take()
        rules[name] = {}
        while (word := tokens.take()) != ";":
            if word != "+":
                raise InputError(f"line {tokens.line()}: '{word}' in rule {name} is not understood")
            key = tokens.take()
            if key == "LAYER":
                layer = tokens.take()
                entry = {}
                while tokens.peek() in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    key = tokens.take().lower()
                    entry[key] = tokens.number()
                rules[name][layer] = entry
            elif key in ("VIA", "VIARULE"):
                tokens.take()
            elif key == "MINCUTS":
                tokens.take()
                tokens.take()
            elif key == "HARDSPACING":
                pass
            elif key == "PROPERTY":
                tokens.take()
                tokens.take()
            else:
                raise InputError(f"line {tokens.line()}: '+ {key}' in rule {name} is not understood")
    return rules


def orient(shape, orientation):
    layer, x0, y0, x1, y1 = shape
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orientation]
    corners = [turn(x, y) for x, y in corners]
    return (layer, min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def wire_box(layer, first, second, width, extension):
    """Rectangle of a path segment, each end extended by its own value or the default"""
    (x0, y0, end0), (x1, y1, end1) = first, second
    end0 = extension if end0 is None else end0
    end1 = extension if end1 is None else end1
    half = width // 2
    if y0 == y1:
        if x0 > x1:
            x0, x1, end0, end1 = x1, x0, end1, end0
        return (layer, x0 - end0, y0 - half, x1 + end1, y0 + width - half, "wire")
    if x0 == x1:
        if y0 > y1:
            y0, y1, end0, end1 = y1, y0, end1, end0
        return (layer, x0 - half, y0 - end0, x0 + width - half, y1 + end1, "wire")
    raise InputError(f"a {layer} segment from ({x0} {y0}) to ({x1} {y1}) is not orthogonal")


class Net:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.rule = None
        self.paths = []


def read_nets(tokens):
    """Each net's use, rule and routing paths, as written"""
    nets = {}
    while tokens.peek() is not None:
        if tokens.take() != "-":
            raise InputError(f"line {tokens.line()}: a net does not start with '-'")
        net = Net(tokens.take())
        nets[net.name] = net
        while tokens.peek() == "(":
            while tokens.take() != ")":
                pass
        path = None
        while (word := tokens.take()) != ";":
            if word == "+":
                key = tokens.take()
                path = None
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    path = [tokens.line()]
                    net.paths.append(path)
                    path.append(tokens.take())
                elif key == "USE":
                    net.use = tokens.take()
                elif key == "NONDEFAULTRULE":
                    net.rule = tokens.take()
                elif key in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK",
                             "FREQUENCY"):
                    tokens.take()
                elif key == "PROPERTY":
                    tokens.take()
                    tokens.take()
                elif key == "FIXEDBUMP":
                    pass
                else:
                    raise InputError(f"line {tokens.line()}: '+ {key}' in net {net.name} is not understood")
            elif word == "NEW" and path is not None:
                path = [tokens.line()]
                net.paths.append(path)
                path.append(tokens.take())
            elif path is not None:
                path.append(word)
            else:
                raise InputError(f"line {tokens.line()}: '{word}' in net {net.name} is not understood")
    return nets


def path_shapes(path, net_rule, layers, vias, net_name):
    """Metal shapes of one routing path: segments, patches and via landings"""
    shapes = []
    words = path[1:]
    layer = words[0]
    index = 1
    taper = False
    taper_rule = None
    point = None
    while index < len(words):
        word = words[index]
        if word == "TAPER":
            taper = True
            index += 1
        elif word == "TAPERRULE":
            taper_rule = words[index + 1]
            index += 2
        elif word in ("STYLE", "MASK"):
            index += 2
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"line {path[0]}: point '( {' '.join(values)} )' of {net_name} is not understood")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            new_point = (x, y, extension)
            if point is not None:
                width, default_extension = wire_rule(layer, taper, taper_rule, net_rule, layers, net_name)
                shapes.append(wire_box(layer, point, new_point, width, default_extension))
            point = new_point
            index = end + 1
        elif word == "VIRTUAL":
            x = point[0] if words[index + 2] == "*" else int(words[index + 2])
            y = point[1] if words[index + 3] == "*" else int(words[index + 3])
            point = (x, y, None)
            index += 5
        elif word == "RECT":
            x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
            shapes.append((layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, "rect"))
            index += 7
        elif word in vias:
            orientation = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orientation = words[index + 1]
            metal = [orient(shape, orientation) for shape in vias[word] if shape[0] in layers]
            if point is None or len(metal) != 2:
                raise InputError(f"line {path[0]}: via {word} of {net_name} has no point or not two metals")
            for shape_layer, x0, y0, x1, y1 in metal:
                shapes.append((shape_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1, word))
            names = [shape[0] for shape in metal]
            if layer in names:
                layer = names[1] if layer == names[0] else names[0]
            index += 2 if words[index + 1:index + 2] and words[index + 1] in ORIENTS else 1
            point = (point[0], point[1], None)
        else:
            raise InputError(f"line {path[0]}: '{word}' in the wiring of {net_name} is not understood")
    if taper or taper_rule:
        shapes = [(*shape[:5], shape[5] + ",tapered") for shape in shapes]
    return shapes


def wire_rule(layer, taper, taper_rule, net_rule, layers, net_name):
    """Width and default extension of a wire on a layer, from the net's rule or the LEF"""
    if layer not in layers:
        raise InputError(f"net {net_name} has a wire on {layer}, which is no routing layer")
    width = layers[layer]["width"]
    extension = layers[layer]["extension"]
    rule = taper_rule if taper_rule else (None if taper else net_rule)
    if rule is not None and layer in rule:
        width = rule[layer].get("width", width)
        extension = rule[layer].get("wireext", extension)
    return width, width // 2 if extension is None else extension


def gap(a, b):
    """Edge-to-edge distance of two rectangles, 0 where they touch or overlap"""
    dx = max(0, a[1] - b[3], b[1] - a[3])
    dy = max(0, a[2] - b[4], b[2] - a[4])
    return math.hypot(dx, dy)


def buckets(shape, reach):
    for column in range((shape[1] - reach) // BUCKET, (shape[3] + reach) // BUCKET + 1):
        for row in range((shape[2] - reach) // BUCKET, (shape[4] + reach) // BUCKET + 1):
            yield (shape[0], column, row)


def find_close(patch_shapes, clock_index, spacing):
    """Patch shapes closer to a clock net than the rule, the nearest shape of each clock net"""
    found = []
    for net, shape in patch_shapes:
        if shape[0] not in spacing:
            continue
        nearest = {}
        for key in set(buckets(shape, 0)):
            for clock_net, clock_shape in clock_index.get(key, ()):
                if clock_net == net:
                    continue
                distance = gap(shape, clock_shape)
                if distance < spacing[shape[0]] and distance < nearest.get(clock_net, (math.inf,))[0]:
                    nearest[clock_net] = (distance, clock_shape)
        for clock_net, (distance, clock_shape) in nearest.items():
            found.append((distance, shape[0], net, shape, clock_net))
    return sorted(found, key=lambda item: (item[0], item[1], item[2], item[3][1:], item[4]))


def microns(value, units):
    return f"{value / units:.3f}"


def listing(item, clock_spacing, units):
    distance, layer, net, shape, clock_net = item
    return (f"CLOSE {layer} {microns(distance, units)} um < {microns(clock_spacing[layer], units)} patch {net} "
            f"{shape[5]} ( {microns(shape[1], units)} {microns(shape[2], units)} ) ( {microns(shape[3], units)} "
            f"{microns(shape[4], units)} ) clock {clock_net}")


def straight(words, first):
    """End points of a two-point path written as ( x y ) ( x y ), or None"""
    if words[first:first + 2] != ["(", words[first + 1]] or len(words) != first + 8:
        return None
    if words[first + 3] != ")" or words[first + 4] != "(" or words[first + 7] != ")":
        return None
    x0, y0 = int(words[first + 1]), int(words[first + 2])
    x1 = x0 if words[first + 5] == "*" else int(words[first + 5])
    y1 = y0 if words[first + 6] == "*" else int(words[first + 6])
    if (x0 == x1) == (y0 == y1):
        return None
    return x0, y0, x1, y1


def plant(def_path, output, nets, patch_names, clock_nets, clock_index, clock_spacing, layers, units):
    """Copy the DEF with one patch segment moved beside a clock wire at the LEF spacing"""
    lines = open(def_path).read().split("\n")
    for name in sorted(patch_names):
        for path in nets[name].paths:
            words = lines[path[0] - 1].split()
            segment = straight(words, 2) if words[:1] == ["NEW"] else None
            layer = words[1]
            if segment is None or layer not in clock_spacing or layers[layer]["spacing"] is None:
                continue
            width = layers[layer]["width"]
            lef_spacing = layers[layer]["spacing"]
            horizontal = segment[1] == segment[3]
            length = abs(segment[2] - segment[0]) + abs(segment[3] - segment[1])
            for clock_name in sorted(clock_nets):
                for clock_path in nets[clock_name].paths:
                    clock_segment = straight(clock_path, 2) if clock_path[1] == layer else None
                    if clock_segment is None or (clock_segment[1] == clock_segment[3]) != horizontal:
                        continue
                    x0, y0, x1, y1 = clock_segment
                    if abs(x1 - x0) + abs(y1 - y0) < length + 2 * width:
                        continue
                    clock_width = wire_rule(layer, False, None, clock_nets[clock_name], layers, clock_name)[0]
                    offset = clock_width - clock_width // 2 + lef_spacing + width // 2
                    for side in (1, -1):
                        if horizontal:
                            first = (min(x0, x1) + width, y0 + side * offset)
                            second = (first[0] + length, first[1])
                        else:
                            first = (x0 + side * offset, min(y0, y1) + width)
                            second = (first[0], first[1] + length)
                        shape = wire_box(layer, (*first, None), (*second, None), width, width // 2)
                        close = find_close([(name, shape)], clock_index, clock_spacing)
                        if len(close) != 1 or close[0][4] != clock_name or close[0][0] != lef_spacing:
                            continue
                        lines[path[0] - 1] = f"      NEW {layer} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"
                        with open(output, "w") as copy:
                            copy.write("\n".join(lines))
                        say(f"moved a {microns(length, units)} um segment of {name} on {layer} (line {path[0]}) to "
                            f"( {microns(first[0], units)} {microns(first[1], units)} ) ( {microns(second[0], units)} "
                            f"{microns(second[1], units)} ), {microns(lef_spacing, units)} um from clock net {clock_name}")
                        say(f"wrote {output}")
                        say(f"expect: {listing(close[0], clock_spacing, units)}")
                        return 0
    raise InputError("no patch segment could be moved beside a clock wire alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the routed ECO")
    parser.add_argument("--rerouted", required=True, help="nets that the ECO routed, the first word of each line")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and vias")
    parser.add_argument("--leaf-nets", action="store_true",
                        help="hold the clock nets without a rule, the tree's leaves, to the clock rule too")
    parser.add_argument("--tapered", action="store_true",
                        help="hold the clock nets' tapered paths, their stubs at the pins, to the clock rule too")
    parser.add_argument("--plant", metavar="DEF", help="write a copy with one patch segment beside a clock wire")
    arguments = parser.parse_args()

    # Read the layout, its rules and the patch's nets
    say(f"reading {arguments.def_file}")
    units, sections = read_sections(arguments.def_file, ("VIAS", "NONDEFAULTRULES", "NETS"))
    layers, vias = read_lef(arguments.lef, units)
    vias.update(def_vias(Tokens(sections.get("VIAS", []))))
    rules = def_rules(Tokens(sections.get("NONDEFAULTRULES", [])))
    nets = read_nets(Tokens(sections["NETS"]))
    with open(arguments.rerouted) as rerouted:
        patch_names = {line.split()[0] for line in rerouted if line.strip() and not line.startswith("#")}
    if not patch_names:
        raise InputError(f"{arguments.rerouted} lists no net")
    missing = sorted(patch_names - nets.keys())
    if missing:
        raise InputError(f"{len(missing)} listed nets are not in the DEF, first {missing[0]}")
    for net in nets.values():
        if net.rule is not None and net.rule not in rules:
            raise InputError(f"net {net.name} carries rule {net.rule}, which the DEF does not define")

    # Take the clock nets, the ones of the tree that carry a rule
    # The tree's leaf nets carry no rule, and the base routed them at the LEF's
    # spacing, so they are held to the clock rule only on request.
    clock_rules = sorted({net.rule for net in nets.values() if net.use == "CLOCK" and net.rule is not None})
    if len(clock_rules) != 1:
        raise InputError(f"the clock nets carry {len(clock_rules)} rules ({' '.join(clock_rules)}), not one")
    clock_rule = rules[clock_rules[0]]
    clock_spacing = {layer: entry["spacing"] for layer, entry in clock_rule.items()
                     if "spacing" in entry and layer in layers}
    leaves = [net for net in nets.values() if net.use == "CLOCK" and net.rule is None]
    clock_nets = {net.name: rules[net.rule] for net in nets.values() if net.use == "CLOCK" and net.rule is not None}
    if arguments.leaf_nets:
        clock_nets.update({net.name: None for net in leaves})
    say(f"{len(nets)} nets, {len(patch_names)} patch nets, {len(clock_nets)} clock nets held to {clock_rules[0]}"
        f" ({len(leaves)} leaf nets without a rule {'included' if arguments.leaf_nets else 'left out'})")
    say("clock rule spacing: " + ", ".join(f"{layer} {microns(value, units)}" for layer, value in clock_spacing.items()))

    # Collect the metal shapes of both sides
    patch_shapes = []
    for name in sorted(patch_names):
        for path in nets[name].paths:
            patch_shapes.extend((name, shape) for shape in
                                path_shapes(path, rules.get(nets[name].rule), layers, vias, name))
    patch_layers = {shape[0] for _, shape in patch_shapes}

    # Index the clock shapes, less the tapered ones
    # A tapered path, as the tree's stubs at its pins are, takes the default
    # rule by the DEF's own definition, so its shapes keep the LEF's spacing.
    clock_index = {}
    clock_count = 0
    tapered = 0
    for name, rule in clock_nets.items():
        for path in nets[name].paths:
            shapes = path_shapes(path, rule, layers, vias, name)
            if rule is not None and path[2] in ("TAPER", "TAPERRULE") and not arguments.tapered:
                tapered += len(shapes)
                continue
            for shape in shapes:
                if shape[0] in patch_layers and shape[0] in clock_spacing:
                    clock_count += 1
                    for key in set(buckets(shape, clock_spacing[shape[0]])):
                        clock_index.setdefault(key, []).append((name, shape))
    layer_list = " ".join(layer for layer in layers if layer in patch_layers)
    say(f"{len(patch_shapes)} patch shapes on {layer_list}, {clock_count} clock shapes on those layers, "
        f"{tapered} tapered clock shapes left out")

    # Write the bad copy, if asked
    if arguments.plant:
        return plant(arguments.def_file, arguments.plant, nets, patch_names, clock_nets, clock_index, clock_spacing,
                     layers, units)

    # List every patch shape too close to a clock wire
    close = find_close(patch_shapes, clock_index, clock_spacing)
    for item in close:
        say(listing(item, clock_spacing, units))
    for layer in layers:
        on_layer = [item for item in close if item[1] == layer]
        if on_layer:
            say(f"{layer}: {len(on_layer)} too close, nearest {microns(on_layer[0][0], units)} um, "
                f"rule {microns(clock_spacing[layer], units)} um, {len({item[2] for item in on_layer})} patch nets")
    say(f"done in {time.time() - start:.0f} s")
    if close:
        say(f"FAIL {len(close)} patch shapes of {len({item[2] for item in close})} nets stand closer to "
            f"{len({item[4] for item in close})} clock nets than {clock_rules[0]} allows")
        return 1
    say(f"PASS every patch shape keeps {clock_rules[0]}'s spacing from the clock nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, IndexError, KeyError, TypeError, ValueError) as error:
        say(f"FAIL {'input' if isinstance(error, InputError) else type(error).__name__}: {error}")
        sys.exit(1)
