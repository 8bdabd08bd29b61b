#!/usr/bin/env python3
"""Wiring of a metal-only ECO against its base"""

import argparse
import sys
import time

WIRE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
LISTED = 20

start = time.time()


class InputError(Exception):
    pass


def say(text):
    print(f"eco-wiring: {text}", flush=True)


def bottom_first(layers):
    return sorted(layers, key=lambda layer: LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER))


def read_lef_vias(paths):
    """Layers of each fixed via of the technology LEF, bottom first"""
    vias = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = []
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].append(words[1])
                elif name and words[:1] == ["END"]:
                    vias[name] = bottom_first(vias[name])
                    name = None
    return vias


def read_def(path):
    """The DEF's sections as lists of entries, each entry its own text"""
    sections = {}
    current = None
    entry = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if current is None:
                if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    current = words[0]
                    sections[current] = []
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                entry = None
            elif words[0] == "-":
                entry = [line]
                sections[current].append(entry)
            elif entry is not None:
                entry.append(line)
            else:
                raise InputError(f"{path}: '{line.strip()}' stands outside an entry of {current}")
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in sections:
            raise InputError(f"{path} has no {name} section")
    return sections


def def_vias(entries):
    vias = {}
    for entry in entries:
        words = "".join(entry).split()
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
                break
            if word == "RECT" and words[index + 1] not in layers:
                layers.append(words[index + 1])
        vias[words[1]] = bottom_first(layers)
    return vias


def by_name(entries):
    named = {}
    for entry in entries:
        named[entry[0].split()[1]] = "".join(entry)
    return named


def wiring(text, vias):
    """A net's wires, vias and patches as comparable items"""
    words = text.replace(";", " ; ").split()
    items = set()
    index = 0
    while index < len(words):
        if words[index] != "NEW" and (words[index] not in WIRE_STARTS or words[index - 1] != "+"):
            index += 1
            continue
        index += 1
        layer = words[index]
        index += 1
        point = None
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                if word == "VIRTUAL":
                    point = (int(words[index + 1]), int(words[index + 2]))
                    index += 4
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else ""
                if point is not None:
                    ends = sorted([point, (x, y)])
                    items.add(("wire", layer, *ends[0], *ends[1], extension))
                point = (x, y)
                index = end + 1
            elif word == "RECT":
                x0, y0, x1, y1 = (int(value) for value in words[index + 2:index + 6])
                items.add(("patch", layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                index += 7
            elif word in vias:
                items.add(("via", word, *point))
                layers = vias[word]
                layer = layers[-1] if layer == layers[0] else layers[0]
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise InputError(f"'{word}' in the wiring of {words[1]} is not understood")
    return items


def item_layers(item, vias):
    return vias[item[1]] if item[0] == "via" else [item[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the routed base")
    parser.add_argument("result", help="DEF after the ECO")
    parser.add_argument("--rerouted", required=True, help="nets that the ECO routed anew, the first word of each line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for its vias")
    parser.add_argument("--top-layer", required=True, choices=LAYER_ORDER, help="highest layer that may get new wiring")
    parser.add_argument("--layers", help="file that gets the layers whose wiring differs")
    arguments = parser.parse_args()

    # Read both layouts and the list of nets the ECO routed
    vias = read_lef_vias(arguments.lef)
    base = read_def(arguments.base)
    result = read_def(arguments.result)
    vias.update(def_vias(base.get("VIAS", [])))
    vias.update(def_vias(result.get("VIAS", [])))
    if not vias:
        raise InputError("no via definitions were read")
    with open(arguments.rerouted) as listing:
        rerouted = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
    base_nets = by_name(base["NETS"])
    result_nets = by_name(result["NETS"])
    say(f"{len(base_nets)} nets in the base, {len(result_nets)} after the ECO, {len(rerouted)} listed as rerouted")
    failures = []

    # Every other net keeps its entry exactly
    held = [name for name in base_nets if name not in rerouted]
    moved = [name for name in held if result_nets.get(name) != base_nets[name]]
    unlisted = sorted(name for name in result_nets if name not in base_nets and name not in rerouted)
    say(f"{len(held) - len(moved)} of {len(held)} held nets identical")
    for name in moved[:LISTED]:
        say(f"held net {name} {'is missing' if name not in result_nets else 'differs'}")
    if moved:
        failures.append(f"{len(moved)} held nets differ")
    for name in unlisted[:LISTED]:
        say(f"net {name} is new but not listed as rerouted")
    if unlisted:
        failures.append(f"{len(unlisted)} new nets not listed")

    # The supply wiring stays as it was
    if by_name(base["SPECIALNETS"]) != by_name(result["SPECIALNETS"]):
        failures.append("special nets differ")
        say("special nets differ")
    else:
        say(f"{len(base['SPECIALNETS'])} special nets identical")

    # Cells added, removed or moved
    base_cells = by_name(base["COMPONENTS"])
    result_cells = by_name(result["COMPONENTS"])
    added = len(result_cells.keys() - base_cells.keys())
    removed = len(base_cells.keys() - result_cells.keys())
    changed = sum(1 for name in base_cells.keys() & result_cells.keys() if base_cells[name] != result_cells[name])
    say(f"cells: {added} added, {removed} removed, {changed} moved or changed")

    # Layers on which the rerouted nets' wiring differs
    layers = {}
    for name in sorted(rerouted):
        old = wiring(base_nets[name], vias) if name in base_nets else set()
        new = wiring(result_nets[name], vias) if name in result_nets else set()
        for side, items in (("removed", old - new), ("added", new - old)):
            for item in items:
                for layer in item_layers(item, vias):
                    layers.setdefault(layer, {"removed": 0, "added": 0})[side] += 1
        kept = len(old & new)
        if old or new:
            say(f"rerouted {name}: {len(old)} items before, {len(new)} after, {kept} kept")
    names = bottom_first(layers)
    for layer in names:
        say(f"layer {layer}: {layers[layer]['added']} items added, {layers[layer]['removed']} removed")
    say(f"layers that differ: {' '.join(names) if names else 'none'}")
    top = LAYER_ORDER.index(arguments.top_layer)
    above = [layer for layer in names if layers[layer]["added"] and LAYER_ORDER.index(layer) > top]
    if above:
        failures.append(f"new wiring above {arguments.top_layer} on {' '.join(above)}")
    if arguments.layers:
        with open(arguments.layers, "w") as output:
            output.write(" ".join(names) + "\n")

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
