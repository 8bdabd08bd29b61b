#!/usr/bin/env python3
"""Hand-off checks of the layouts, abstracts and manifest"""

import argparse
import hashlib
import os
import re
import sys

PARTITION = "search_partition"
WITHDRAWN = "fakeram_256x128"


def fail(message):
    print(f"check-handoff: FAIL  {message}")
    sys.exit(1)


def size_text(width, height):
    return f"{width:.3f} x {height:.3f}"


def gds(arguments):
    """Open a layout and check its top cell, the partition cell and the die"""
    import klayout.db as db

    if not os.path.isfile(arguments.file) or os.path.getsize(arguments.file) == 0:
        fail(f"missing or empty {arguments.file}")
    layout = db.Layout()
    try:
        layout.read(arguments.file)
    except RuntimeError as error:
        fail(f"{arguments.file} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.file} has top cells {tops}, expected {arguments.top}")
    names = [layout.cell(index).name for index in range(layout.cells())]
    if any(WITHDRAWN in name for name in names):
        fail(f"{arguments.file} holds the withdrawn {WITHDRAWN}")

    # Check each cell's die on the DIEAREA layer, and that nothing lies outside it
    die_layer = layout.find_layer(235, 0)
    if die_layer is None:
        fail(f"{arguments.file} has no DIEAREA layer 235/0")
    cells = {arguments.top: arguments.size, PARTITION: arguments.partition_size}
    for name, expected in cells.items():
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.file} has no cell {name}")
        boxes = [shape.dbox for shape in cell.shapes(die_layer).each()]
        if len(boxes) != 1:
            fail(f"cell {name} of {arguments.file} has {len(boxes)} die boxes")
        die = boxes[0]
        found = size_text(die.width(), die.height())
        if found != size_text(*expected) or die.left != 0 or die.bottom != 0:
            fail(f"cell {name} of {arguments.file} has the die {die}, expected 0,0 to {size_text(*expected)} um")
        if cell.dbbox() != die:
            fail(f"cell {name} of {arguments.file} reaches {cell.dbbox()}, outside its die {die}")
        print(f"check-handoff: {arguments.file} cell {name} die {found} um")

    # Count the partitions placed in the top, each within the die
    if arguments.top != PARTITION:
        top = layout.cell(arguments.top)
        placed = [instance for instance in top.each_inst() if instance.cell.name == PARTITION]
        if len(placed) != arguments.instances:
            fail(f"{arguments.file} places {len(placed)} of {PARTITION}, expected {arguments.instances}")
        outside = [instance.dbbox() for instance in placed if not instance.dbbox().inside(top.dbbox())]
        if outside:
            fail(f"{arguments.file} has partitions outside its die: {outside}")
        print(f"check-handoff: {arguments.file} places {len(placed)} of {PARTITION}")


def read_shapes(path, text, macro):
    """Collect the pin shapes and obstructions of a macro, as (layer, x0, y0, x1, y1) in um"""
    pins = {}
    obstructions = []
    pin = None
    shapes = None
    layer = None
    inside = False
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
            continue
        if not inside:
            continue
        if shapes is not None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                try:
                    shapes.append((layer, *(float(word) for word in words[1:])))
                except ValueError:
                    fail(f"{path} line {number} is not understood: {line.strip()}")
            elif words == ["END"]:
                shapes = None
                layer = None
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = []
        elif words[0] == "PORT" and pin is not None:
            shapes = pins[pin]
        elif words == ["OBS"]:
            shapes = obstructions
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:2] == ["END", macro]:
            break
    return pins, obstructions


def check_covered(path, obstructions, layer, width, height):
    """Fail unless the obstructions on a layer cover the die"""
    boxes = [box[1:] for box in obstructions if box[0] == layer]
    xs = sorted({0.0, width} | {min(max(x, 0.0), width) for box in boxes for x in (box[0], box[2])})
    ys = sorted({0.0, height} | {min(max(y, 0.0), height) for box in boxes for y in (box[1], box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                fail(f"{path} has no {layer} obstruction at ({x:.3f}, {y:.3f}) of its {width:.3f} x {height:.3f} um die")


def supply_shapes(path, pins, rail, layer):
    """Return a rail's pin shapes, failing on a missing rail or a shape off the layer"""
    shapes = pins.get(rail, [])
    if not shapes:
        fail(f"{path} has no {rail} pin shapes")
    other = sorted({shape[0] for shape in shapes} - {layer})
    if other:
        fail(f"{path} has {rail} pin shapes on {other}, expected {layer} alone")
    return [tuple(round(value, 3) for value in shape[1:]) for shape in shapes]


def check_pin_pattern(arguments, pins):
    """Check that each rail's pins repeat one pattern of columns on every stripe"""
    patterns = {}
    for rail in ("VSS", "VDD"):
        shapes = supply_shapes(arguments.file, pins, rail, arguments.pin_layer)
        sizes = sorted({(round(x1 - x0, 3), round(y1 - y0, 3)) for x0, y0, x1, y1 in shapes})
        if len(sizes) != 1:
            fail(f"{rail} pin shapes of {arguments.file} come in {len(sizes)} sizes: {sizes[:5]}")

        # Group the shapes by stripe and compare each stripe's columns with the first
        stripes = {}
        for x0, y0, x1, y1 in shapes:
            stripes.setdefault((y0, y1), []).append(x0)
        first = None
        for (y0, y1), columns in sorted(stripes.items()):
            columns.sort()
            if len(columns) != arguments.pins_per_stripe:
                fail(f"{rail} stripe at y = {y0:.3f} um of {arguments.file} has {len(columns)} pin shapes, "
                     f"expected {arguments.pins_per_stripe}")
            if first is None:
                first = (y0, columns)
            elif columns != first[1]:
                fail(f"{rail} stripe at y = {y0:.3f} um of {arguments.file} has pins at x = {columns}, "
                     f"the one at y = {first[0]:.3f} um at x = {first[1]}")
        columns = first[1]
        steps = sorted({round(right - left, 3) for left, right in zip(columns, columns[1:])})
        if len(steps) > 1:
            fail(f"{rail} pin columns of {arguments.file} are {steps} um apart, not at one pitch")
        pitch = steps[0] if steps else 0.0
        width, height = sizes[0]
        patterns[rail] = (sizes[0], pitch)
        print(f"check-handoff: {arguments.file} {rail} {len(shapes)} pin shapes of {width:.3f} x {height:.3f} um "
              f"on {arguments.pin_layer}, {len(stripes)} stripes of {len(columns)} at {pitch:.3f} um pitch "
              f"from x = {columns[0]:.3f} um")
    if patterns["VSS"] != patterns["VDD"]:
        fail(f"VSS and VDD pins of {arguments.file} differ in size or pitch: {patterns}")


def read_feed_map(path):
    """Read the bumps of a feed map as (net, x, y, pad) in um"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    bumps = []
    with open(path) as source:
        lines = [(number, line.strip()) for number, line in enumerate(source, start=1)]
    rows = [(number, line) for number, line in lines if line and not line.startswith("#")]
    if not rows or rows[0][1] != "net,x_um,y_um,pad_um":
        fail(f"{path} does not begin with the header net,x_um,y_um,pad_um")
    for number, line in rows[1:]:
        fields = line.split(",")
        try:
            net, x, y, pad = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            fail(f"{path} line {number} is not understood: {line}")
        if len(fields) != 4 or net not in ("VDD", "VSS"):
            fail(f"{path} line {number} is not understood: {line}")
        bumps.append((net, x, y, pad))
    if not bumps:
        fail(f"{path} lists no bumps")
    return bumps


def check_bump_pins(arguments, pins):
    """Check that the pins are the bumps' footprints on their straps, one to one"""
    bumps = read_feed_map(arguments.feed_map)
    for rail in ("VDD", "VSS"):
        shapes = supply_shapes(arguments.file, pins, rail, arguments.pin_layer)
        rail_bumps = [bump for bump in bumps if bump[0] == rail]
        wrong = [shape for shape in shapes if abs(shape[2] - shape[0] - arguments.strap_width) > 0.0005]
        if wrong:
            fail(f"{len(wrong)} {rail} pin shapes of {arguments.file} are not {arguments.strap_width:.3f} um wide, "
                 f"first {wrong[0]}")

        # Match each shape with the bumps that it holds, then demand one each way
        matches = {shape: [] for shape in shapes}
        for _, x, y, pad in rail_bumps:
            for shape in shapes:
                x0, y0, x1, y1 = shape
                if x0 - 0.0005 <= x <= x1 + 0.0005 and abs(y0 - (y - pad / 2)) <= 0.0005 \
                        and abs(y1 - (y + pad / 2)) <= 0.0005:
                    matches[shape].append((x, y))
        matched = [bump for found in matches.values() for bump in found]
        unmatched = [(x, y) for _, x, y, _ in rail_bumps if (x, y) not in matched]
        lone = [shape for shape, found in matches.items() if not found]
        shared = [shape for shape, found in matches.items() if len(found) > 1]
        twice = sorted({bump for bump in matched if matched.count(bump) > 1})
        if len(shapes) != len(set(shapes)):
            fail(f"{arguments.file} repeats {rail} pin shapes")
        if unmatched or lone or shared or twice:
            fail(f"{rail} pins of {arguments.file} and bumps of {arguments.feed_map} differ: "
                 f"{len(lone)} of {len(shapes)} pin shapes with no bump (first {lone[:2]}), "
                 f"{len(unmatched)} of {len(rail_bumps)} bumps with no pin shape (first {unmatched[:2]}), "
                 f"{len(shared) + len(twice)} matched more than once")
        height = shapes[0][3] - shapes[0][1]
        print(f"check-handoff: {arguments.file} {rail} {len(shapes)} pin shapes of {arguments.strap_width:.3f} x "
              f"{height:.3f} um on {arguments.pin_layer}, one on each {rail} bump of {arguments.feed_map}")


def abstract(arguments):
    """Check the macro, its size and the supply pins of an abstract"""
    if not os.path.isfile(arguments.file) or os.path.getsize(arguments.file) == 0:
        fail(f"missing or empty {arguments.file}")
    with open(arguments.file) as source:
        text = source.read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    if macros != [arguments.macro]:
        fail(f"{arguments.file} defines macros {macros}, expected {arguments.macro}")
    if not re.search(rf"^END\s+{re.escape(arguments.macro)}\s*$", text, re.MULTILINE) \
            or not re.search(r"^END LIBRARY", text, re.MULTILINE):
        fail(f"{arguments.file} ends before END {arguments.macro} and END LIBRARY")
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{arguments.file} has no SIZE")
    found = size_text(float(match.group(1)), float(match.group(2)))
    if found != size_text(*arguments.size):
        fail(f"{arguments.file} gives {arguments.macro} the size {found}, expected {size_text(*arguments.size)}")
    if (arguments.pins_per_stripe or arguments.feed_map) and not arguments.pin_layer:
        fail("the supply pin checks need --pin-layer")
    pins, obstructions = read_shapes(arguments.file, text, arguments.macro)
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"{arguments.file} has no {supply} pin")
    print(f"check-handoff: {arguments.file} {arguments.macro} {found} um, {len(pins)} pins with VDD and VSS")

    # Check the supply pins against their plan, under an obstruction of the whole die
    if arguments.pins_per_stripe:
        check_pin_pattern(arguments, pins)
    if arguments.feed_map:
        check_bump_pins(arguments, pins)
    if arguments.pin_layer:
        check_covered(arguments.file, obstructions, arguments.pin_layer, *arguments.size)
        print(f"check-handoff: {arguments.file} {arguments.pin_layer} obstruction covers the die")


def manifest(arguments):
    """Compare the manifest with the files, both ways"""
    root = arguments.folder
    listing = os.path.join(root, "MANIFEST.txt")
    if not os.path.isfile(listing):
        fail(f"missing {listing}")
    listed = {}
    with open(listing) as source:
        for number, line in enumerate(source, start=1):
            match = re.fullmatch(r"([0-9a-f]{64})  +(\d+)  (\S.*)\n?", line)
            if not match:
                fail(f"{listing} line {number} is not understood: {line.rstrip()}")
            listed[match.group(3)] = (int(match.group(2)), match.group(1))
    if not listed:
        fail(f"{listing} lists no files")
    present = set()
    for folder, _, names in os.walk(root):
        for name in names:
            present.add(os.path.relpath(os.path.join(folder, name), root))
    present.discard("MANIFEST.txt")
    unlisted = sorted(present - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} files are not in the manifest: {unlisted[:5]}")
    for relative, (size, digest) in sorted(listed.items()):
        path = os.path.join(root, relative)
        if not os.path.isfile(path):
            fail(f"{relative} is listed but missing")
        if os.path.getsize(path) != size:
            fail(f"{relative} has {os.path.getsize(path)} bytes, the manifest {size}")
        hasher = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            fail(f"{relative} does not match its checksum in the manifest")
    print(f"check-handoff: manifest matches all {len(listed)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("gds")
    command.add_argument("file")
    command.add_argument("--top", required=True)
    command.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    command.add_argument("--partition-size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    command.add_argument("--instances", type=int, default=8)
    command.set_defaults(action=gds)
    command = commands.add_parser("abstract")
    command.add_argument("file")
    command.add_argument("--macro", required=True)
    command.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    command.add_argument("--pin-layer")
    command.add_argument("--pins-per-stripe", type=int)
    command.add_argument("--feed-map")
    command.add_argument("--strap-width", type=float, default=2.0)
    command.set_defaults(action=abstract)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.set_defaults(action=manifest)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
