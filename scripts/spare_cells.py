#!/usr/bin/env python3
"""Spare cells by role in each stage's layout, and the ones in use."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+?)(?:_\d+)?$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NOT_STANDARD = re.compile(r"^(TAPCELL|DECAP|FILLER|fakeram|search_partition)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"spare-cells: FAIL  {message}")
    sys.exit(1)


def read_def(path):
    """Return the spare cells by name with their master, and the pins on each net."""
    if not path.is_file():
        fail(f"{path} is missing")
    spares = {}
    standard = 0
    section = None
    nets = {}
    statement = []
    with path.open() as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if not NOT_STANDARD.match(match.group(2)):
                        standard += 1
                    if name.startswith("spare_"):
                        spares[name] = match.group(2)
            elif section == "nets":
                statement.append(line.strip())
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if not text.startswith("- "):
                        fail(f"{path}: net statement not understood: {text[:80]}")
                    name = text.split()[1].replace("\\", "")
                    connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
                    nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in PIN.findall(connections)]
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    return spares, nets, standard


def roles(spares, path):
    counts = Counter()
    for name in spares:
        match = SPARE.match(name)
        if not match:
            fail(f"{path}: cell {name} is named as a spare but has no role")
        counts[match.group(2)] += 1
    return counts


def in_use(spares, nets):
    """A gate is in use when its output is on a net; a flop when its data input leaves its tie."""
    used = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst not in spares:
                continue
            match = SPARE.match(inst)
            role = match.group(2)
            tie = f"spare_{match.group(1)}_tie_low"
            if role in ("tie", "flop"):
                if role == "flop" and pin == "D" and net != tie:
                    used[inst] = role
            elif pin == "Y":
                used[inst] = role
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--groups", type=int, help="spare groups that the level's settings plan")
    parser.add_argument("layouts", nargs="+", type=Path, help="DEF of each stage, in flow order, the first with spares")
    arguments = parser.parse_args()

    print(f"spare-cells: {arguments.level}, {len(arguments.layouts)} layouts")
    first = None
    lost = []
    for path in arguments.layouts:
        spares, nets, standard = read_def(path)
        counts = roles(spares, path)
        if first is None:
            if not counts:
                fail(f"{path} holds no spare cell")
            first = counts
            print("spare-cells: " + " ".join(f"{role} {first[role]}" for role in sorted(first)))
        short = [f"{role} {counts[role]} of {first[role]}" for role in sorted(first) if counts[role] < first[role]]
        print(f"spare-cells: {path}: {sum(counts.values())} cells" + (f", lost {', '.join(short)}" if short else ""))
        if short:
            lost.append(path)

    groups = first["tie"]
    if arguments.groups is not None and groups != arguments.groups:
        fail(f"{arguments.layouts[0]} holds {groups} spare groups, {arguments.groups} planned")
    used = in_use(spares, nets)
    used_roles = Counter(used.values())
    total = sum(first.values())
    print(f"spare-cells: {groups} groups, {total} cells, {100.0 * total / standard:.2f}% of "
          f"{standard} standard cells")
    print("spare-cells: in use in the last layout: "
          + (", ".join(f"{role} {used_roles[role]}" for role in sorted(used_roles)) or "none"))
    print("spare-cells: left: " + ", ".join(f"{role} {first[role] - used_roles[role]}" for role in sorted(first)
                                            if role != "tie"))
    if lost:
        fail(f"{len(lost)} layouts lost spare cells")
    print(f"spare-cells: PASS  {arguments.level} keeps every spare through {len(arguments.layouts)} layouts")


if __name__ == "__main__":
    main()
