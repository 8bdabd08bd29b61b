#!/usr/bin/env python3
"""Cells of each unit in a netlist synthesized with its hierarchy kept"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def fail(message):
    print(f"units: FAIL  {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_modules(path):
    """Instances of every module, as master and name"""
    modules = {}
    current = None
    with open(path) as source:
        for line in source:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2)))
    if not modules:
        fail(f"no module in {path}")
    return modules


def totals(modules, name, memo):
    """Leaf cells and registers below one module"""
    if name in memo:
        return memo[name]
    cells = 0
    registers = 0
    for master, _ in modules[name]:
        if master in modules:
            below = totals(modules, master, memo)
            cells += below[0]
            registers += below[1]
        elif not master.startswith("fakeram"):
            cells += 1
            registers += 1 if REGISTER.match(master) else 0
    memo[name] = (cells, registers)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    memo = {}
    own_cells = 0
    own_registers = 0
    rows = []
    for master, name in modules[arguments.top]:
        if master in modules:
            cells, registers = totals(modules, master, memo)
            rows.append((name, master, cells, registers))
        elif not master.startswith("fakeram"):
            own_cells += 1
            own_registers += 1 if REGISTER.match(master) else 0
    if not rows:
        fail(f"{arguments.top} holds no kept unit; was the hierarchy kept?")

    # Print the units, largest first
    all_cells, all_registers = totals(modules, arguments.top, {})
    print(f"{'instance':34} {'module':28} {'cells':>7} {'registers':>9} {'share':>6}")
    for name, master, cells, registers in sorted(rows, key=lambda row: -row[2]):
        print(f"{name:34} {master[:28]:28} {cells:>7} {registers:>9} {100.0 * cells / all_cells:>5.1f}%")
    print(f"{'(own glue)':34} {arguments.top[:28]:28} {own_cells:>7} {own_registers:>9} "
          f"{100.0 * own_cells / all_cells:>5.1f}%")
    print(f"{'total':34} {'':28} {all_cells:>7} {all_registers:>9}")


if __name__ == "__main__":
    main()
