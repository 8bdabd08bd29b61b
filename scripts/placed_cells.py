#!/usr/bin/env python3
"""Placed cells of the final layouts by class"""

import argparse
import re
import sys

# Instance classes, first match wins
MACRO = re.compile(r"^(fakeram|search_partition$)")
PHYSICAL = [
    ("taps", re.compile(r"^TAPCELL")),
    ("fillers", re.compile(r"^FILLER")),
    ("decaps", re.compile(r"^DECAP")),
]
ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|sram_clock_buffer|clkload)")),
    ("repair buffers", re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_length|place)\d+$")),
    ("tie cells", re.compile(r".*_\d+$")),
]
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def fail(message):
    print(f"cells: FAIL  {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_components(path):
    """Instance and master of every component of a DEF"""
    components = []
    inside = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components.append((words[1], words[2]))
    if not components:
        fail(f"no components in {path}")
    return components


def classify(instance, master):
    if MACRO.match(master):
        return "macros"
    for name, pattern in PHYSICAL:
        if pattern.match(master):
            return name
    if REGISTER.match(master):
        return "registers and clock gates"
    for name, pattern in ADDED:
        if name == "tie cells":
            if master.startswith("TIE"):
                return name
            continue
        if pattern.match(instance):
            return name
    return "synthesized logic"


def count(path):
    counts = {}
    for instance, master in read_components(path):
        kind = classify(instance, master)
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="DEF of the partition")
    parser.add_argument("--top", required=True, help="DEF of the top level")
    parser.add_argument("--copies", type=int, default=8, help="partition instances in the top")
    arguments = parser.parse_args()

    levels = {"search_partition": count(arguments.partition), "boomslang": count(arguments.top)}
    blocks = sum(1 for _, master in read_components(arguments.top) if master == "search_partition")
    if blocks != arguments.copies:
        fail(f"the top holds {blocks} partitions, not {arguments.copies}")
    kinds = ["registers and clock gates", "synthesized logic", "clock tree", "hold buffers",
             "repair buffers", "tie cells", "taps", "decaps", "fillers", "macros"]
    unknown = set(levels["search_partition"]) | set(levels["boomslang"])
    if unknown - set(kinds):
        fail(f"unclassified kinds {sorted(unknown - set(kinds))}")

    # Print each level and the block
    print(f"{'class':28} {'partition':>10} {'8 partitions':>13} {'top':>8} {'block':>9}")
    totals = {}
    for kind in kinds:
        one = levels["search_partition"].get(kind, 0)
        top = levels["boomslang"].get(kind, 0)
        if kind == "macros":
            top -= blocks
        block = arguments.copies * one + top
        totals[kind] = (one, arguments.copies * one, top, block)
        print(f"{kind:28} {one:>10} {arguments.copies * one:>13} {top:>8} {block:>9}")
    standard = [kind for kind in kinds[:6]]
    physical = ["taps", "decaps", "fillers"]
    for label, group in (("standard cells", standard), ("with taps, decaps, fillers", standard + physical)):
        sums = [sum(totals[kind][column] for kind in group) for column in range(4)]
        print(f"{label:28} {sums[0]:>10} {sums[1]:>13} {sums[2]:>8} {sums[3]:>9}")
    print(f"{'SRAMs':28} {totals['macros'][0]:>10} {totals['macros'][1]:>13} {totals['macros'][2]:>8} "
          f"{totals['macros'][3]:>9}")
    print(f"cells: counted {arguments.partition} and {arguments.top} ({blocks} partitions)")


if __name__ == "__main__":
    main()
