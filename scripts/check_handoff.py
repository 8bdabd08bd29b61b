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
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE)
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            fail(f"{arguments.file} has no {supply} pin")
    print(f"check-handoff: {arguments.file} {arguments.macro} {found} um, {len(pins)} pins with VDD and VSS")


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
    command.set_defaults(action=abstract)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.set_defaults(action=manifest)
    arguments = parser.parse_args()
    arguments.action(arguments)


if __name__ == "__main__":
    main()
