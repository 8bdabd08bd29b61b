#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with paths into the copy."""

import argparse
import json
import sys
from pathlib import Path


def moved(path, tree):
    """Point a path of the copied folders into the copy, and leave the rest."""
    if path.split("/", 1)[0] in ("rtl", "tb"):
        copy = Path(tree) / path
        if not copy.is_file():
            sys.exit(f"eco-design: FAIL  {copy} is missing")
        return str(copy)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("tree")
    parser.add_argument("--period", type=float, help="core clock period in ns, for a speed grade")
    parser.add_argument("--sdc", nargs="+", help="the flow's constraints, for a speed grade")
    args = parser.parse_args()
    tree = args.tree
    design = json.load(open(args.design))
    design["files"] = [moved(path, tree) for path in design["files"]]
    design["bench"]["files"] = [moved(path, tree) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], tree)

    # Set the grade's core period and constraints
    if args.period is not None:
        core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(core) != 1:
            sys.exit(f"eco-design: FAIL  {args.design} has no single core_clk")
        core[0]["period_ns"] = args.period
        core[0]["target_ns"] = args.period
    if args.sdc:
        for path in args.sdc:
            if not Path(path).is_file():
                sys.exit(f"eco-design: FAIL  {path} is missing")
        design["flow"]["sdc"] = args.sdc
    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"eco-design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {tree}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
