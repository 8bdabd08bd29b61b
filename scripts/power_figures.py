#!/usr/bin/env python3
"""Power of each level on the workload, from the sign-off runs' instance tables"""

import argparse
import os
import re
import sys
import tomllib

PARTITIONS = [f"u_partition_{index}" for index in range(8)]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = re.compile(r"^fakeram")

figures = []


def figure(name, watts, unit="mW"):
    line = f"figure: {name} {watts * 1000.0:.2f} {unit}"
    print(line, flush=True)
    figures.append(line)


def stop(message):
    print(f"power: FAIL  {message}", flush=True)
    sys.exit(1)


def read_table(path):
    """Rows of a power table as (instance, cell, total in W)"""
    print(f"power: reading {path}", flush=True)
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            stop(f"{path} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                rows.append((fields[0], fields[1], float(fields[5])))
            except ValueError:
                stop(f"{path} line {number} is not understood: {line.strip()}")
    if not rows:
        stop(f"{path} has no instances")
    return rows


def macro_adders(path):
    """Power that sign-off adds to each instance of a macro, in W"""
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path, "rb") as limits:
        power = tomllib.load(limits).get("power", {})
    return {name: milliwatts / 1000.0 for name, milliwatts in power.get("macro_mw", {}).items()}


def split_level(level, rows, adders):
    """Cells, SRAMs and hardened blocks of one level, in W"""
    cells = 0.0
    srams = {}
    blocks = {}
    for instance, cell, total in rows:
        if SRAM.match(cell):
            srams.setdefault(cell, []).append(total + adders.get(cell, 0.0))
        elif cell == "search_partition":
            blocks[instance] = total
        else:
            cells += total
    unused = sorted(set(adders) - set(srams))
    if unused:
        print(f"power: note  {level} has no instance of {', '.join(unused)}")
    return cells, srams, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-power", required=True, help="the partition run's power/instances.tsv")
    parser.add_argument("--top-power", required=True, help="the top run's power/instances.tsv")
    parser.add_argument("--partition-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--out", required=True, help="file for the figure lines")
    arguments = parser.parse_args()

    # One partition, with the power that sign-off adds to each SRAM
    adders = macro_adders(arguments.partition_limits)
    cells, srams, blocks = split_level("search_partition", read_table(arguments.partition_power), adders)
    if blocks:
        stop(f"the partition holds hardened blocks: {sorted(blocks)}")
    if sum(len(powers) for powers in srams.values()) != 6:
        stop(f"the partition holds {sum(len(powers) for powers in srams.values())} SRAMs, not 6")
    sram_total = sum(sum(powers) for powers in srams.values())
    partition_total = cells + sram_total
    adder_total = sum(adders.get(cell, 0.0) * len(powers) for cell, powers in srams.items())
    print(f"power: search_partition SRAMs carry {adder_total * 1000.0:.2f} mW added to their Liberty power")
    figure("search_partition_power_logic", cells)
    for cell, powers in sorted(srams.items()):
        figure(f"search_partition_power_{cell}_x{len(powers)}", sum(powers))
    figure("search_partition_power_srams", sram_total)
    figure("search_partition_power_total", partition_total)

    # The top's own logic and SRAMs, and each partition at its own run's power
    top_adders = macro_adders(arguments.top_limits)
    top_cells, top_srams, top_blocks = split_level("boomslang", read_table(arguments.top_power), top_adders)
    if sorted(top_blocks) != PARTITIONS:
        stop(f"the top holds the partitions {sorted(top_blocks)}, not {PARTITIONS}")
    counted = [name for name, watts in top_blocks.items() if watts != 0.0]
    if counted:
        print(f"power: note  the top's table gives {', '.join(counted)} a power of their own, which the partition "
              f"run's replaces")
    top_sram_total = sum(sum(powers) for powers in top_srams.values())
    figure("boomslang_power_logic", top_cells)
    figure("boomslang_power_srams", top_sram_total)
    for name in PARTITIONS:
        figure(f"boomslang_power_{name}", partition_total)
        figure(f"boomslang_power_{name}_srams", sram_total)
    block_total = top_cells + top_sram_total + len(PARTITIONS) * partition_total
    figure("boomslang_power_partitions", len(PARTITIONS) * partition_total)
    figure("block_power_srams", top_sram_total + len(PARTITIONS) * sram_total)
    figure("block_power_total", block_total)
    notes = ["note: every partition counts with the partition run's power, which takes the activity of the one "
             "instance that its run simulates in the top's workload",
             "note: the power is the typical corner's, and the SRAM figures rest on typical-only views and are estimates"]
    for note in notes:
        print(f"power: {note}")
    figures.extend(notes)

    with open(arguments.out, "w") as output:
        output.write("".join(line + "\n" for line in figures))
    print("power: passed")


if __name__ == "__main__":
    main()
