#!/usr/bin/env python3
"""Cell counts of a gate netlist"""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def read_instances(netlist):
    masters = []
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF for areas")
    parser.add_argument("--block", action="append", default=[], help="hardened block, counted apart")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Count by kind
    sizes = read_sizes(arguments.lef)
    masters = read_instances(arguments.netlist)
    if not masters:
        sys.exit(f"count_cells: no instances in {arguments.netlist}")
    macros = [m for m in masters if m.startswith("fake")]
    blocks = [m for m in masters if m in arguments.block]
    cells = [m for m in masters if m not in macros and m not in blocks and not m.startswith("TAPCELL")]
    flops = [m for m in cells if re.match(r"(DFF|SDF|ASYNC_DFF)", m)]
    gates = [m for m in cells if m.startswith("ICG")]
    slvt = [m for m in cells if m.endswith("_SL")]
    missing = sorted({m for m in cells if sizes and m not in sizes})
    if missing:
        sys.exit(f"count_cells: no LEF size for {', '.join(missing[:5])}")

    # Report
    label = f"{arguments.label} " if arguments.label else ""
    print(f"{label}cells {len(cells)}")
    print(f"{label}flops {len(flops)}")
    print(f"{label}clock_gates {len(gates)}")
    print(f"{label}macros {len(macros)}")
    if arguments.block:
        print(f"{label}blocks {len(blocks)}")
    print(f"{label}slvt_cells {len(slvt)}")
    print(f"{label}slvt_share_pct {100.0 * len(slvt) / len(cells):.1f}")
    if sizes:
        print(f"{label}cell_area_um2 {sum(sizes[m] for m in cells):.1f}")
        print(f"{label}macro_area_um2 {sum(sizes[m] for m in macros):.1f}")


if __name__ == "__main__":
    main()
