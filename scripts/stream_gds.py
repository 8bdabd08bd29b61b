#!/usr/bin/env python3
"""GDS of a routed DEF with the cells' own layouts"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEF")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may stay abstracts, as a regular expression")
    arguments = parser.parse_args()

    # Read the DEF with the platform's layer map and the given LEF alone
    # The reader takes relative LEF paths from the DEF's folder, so they are
    # made absolute here.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"stream_gds: read {arguments.def_file}, top cell {top.name}, {top.child_instances()} instances")

    # Find the names of the cells that have a layout
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())

    # Check that every master of the DEF has a LEF view, and a layout unless allowed
    macros = set()
    for path in arguments.lef:
        with open(path) as lef:
            macros.update(words[1] for words in map(str.split, lef) if len(words) > 1 and words[0] == "MACRO")
    used = set()
    with open(arguments.def_file) as def_text:
        in_components = False
        for line in def_text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[:1] == ["-"]:
                used.add(words[2])
    unread = sorted(used - macros)
    if unread:
        sys.exit(f"stream_gds: {len(unread)} masters have no LEF view, such as {', '.join(unread[:5])}")
    missing = sorted(name for name in used if name not in drawn and not re.search(arguments.allow_empty, name))
    if missing:
        sys.exit(f"stream_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Empty the abstracts of drawn cells, then read the layouts into them
    for name in used & drawn:
        layout.cell(name).clear()
    for path in arguments.gds:
        layout.read(path)

    # Drop the cells of the libraries that the design does not use
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"stream_gds: {len(layout.top_cells())} top cells after the merge")

    # Write the merged layout
    layout.write(arguments.output)
    print(f"stream_gds: wrote {arguments.output}, {len(used & drawn)} drawn cells, "
          f"{len(used - drawn)} abstracts")


if __name__ == "__main__":
    main()
