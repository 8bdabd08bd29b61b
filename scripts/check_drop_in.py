#!/usr/bin/env python3
"""Compare a grade's top with the base's: outline, port order, pin shapes and supply bumps."""

import argparse
import re
import sys


def fail(message):
    print(f"drop-in: FAIL  {message}")
    sys.exit(1)


def read_def(path):
    """Return the outline, the pins in the file's order, and the units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    outline = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not outline or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    pins = []
    for entry in re.split(r"\n(?=\s*- )", section.group(2).strip()):
        entry = " ".join(entry.split())
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            fail(f"{path}: pin entry not understood: {entry[:80]}")
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or len(place) != 1:
                fail(f"{path}: pin {head.group(1)} has a port without one layer shape and one placement")
            shapes.append((tuple(layer), place[0]))
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins.append({
            "name": head.group(1),
            "net": head.group(2),
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        })
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins and holds {len(pins)}")
    return outline.group(1), pins, int(units.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("grade", help="the grade's final DEF")
    args = parser.parse_args()

    print(f"drop-in: {args.grade} against {args.base}")
    base_outline, base_pins, base_units = read_def(args.base)
    grade_outline, grade_pins, grade_units = read_def(args.grade)
    problems = []
    if base_units != grade_units:
        problems.append(f"units {grade_units} against {base_units}")
    if base_outline != grade_outline:
        problems.append(f"outline {grade_outline} against {base_outline}")

    # Compare the port order along each edge, then every pin's shapes
    base_signal = [pin["name"] for pin in base_pins if pin["use"] not in ("POWER", "GROUND")]
    grade_signal = [pin["name"] for pin in grade_pins if pin["use"] not in ("POWER", "GROUND")]
    if sorted(base_signal) != sorted(grade_signal):
        missing = sorted(set(base_signal) - set(grade_signal))
        extra = sorted(set(grade_signal) - set(base_signal))
        problems.append(f"ports differ: missing {missing[:5]}, extra {extra[:5]}")
    grade_by_name = {pin["name"]: pin for pin in grade_pins}
    supply_shapes = 0
    for pin in base_pins:
        other = grade_by_name.get(pin["name"])
        if other is None:
            continue
        for key in ("net", "direction", "use"):
            if pin[key] != other[key]:
                problems.append(f"pin {pin['name']}: {key} {other[key]} against {pin[key]}")
        if pin["shapes"] != other["shapes"]:
            moved = [shape for shape in other["shapes"] if shape not in pin["shapes"]]
            problems.append(f"pin {pin['name']}: {len(moved)} of {len(other['shapes'])} shapes moved, "
                            f"first {moved[0] if moved else 'none'}")
        if pin["use"] in ("POWER", "GROUND"):
            supply_shapes += len(pin["shapes"])

    for problem in problems:
        print(f"drop-in: {problem}")
    if problems:
        fail(f"{len(problems)} differences")
    print(f"drop-in: outline {grade_outline}, {len(grade_signal)} ports in the same places, "
          f"{supply_shapes} supply bump shapes the same")
    print("drop-in: passed")


if __name__ == "__main__":
    main()
