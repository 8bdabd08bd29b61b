#!/usr/bin/env python3
"""Design description of a patched copy of the sources, with paths into the copy."""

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
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON TREE")
    design_file, tree = sys.argv[1:]
    design = json.load(open(design_file))
    design["files"] = [moved(path, tree) for path in design["files"]]
    design["bench"]["files"] = [moved(path, tree) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], tree)
    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"eco-design: {len(design['files'])} sources and {len(design['bench']['files'])} bench files in {tree}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
