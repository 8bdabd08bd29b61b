#!/usr/bin/env python3
"""Latency probes in a partition netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(")
BANKS = 4
PARTITIONS = 8


def fail(text):
    sys.exit(f"latency_probes: FAIL  {text}")


def read_instances(path):
    """Master and pins of every instance, by name without the escape"""
    instances = {}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name, rest = match.groups()
            statement = rest
            while ");" not in statement:
                statement += next(lines, ");")
            instances[name.lstrip("\\")] = (master, set(PIN.findall(statement)))
    return instances


def register(instances, name):
    """Output of the flop that holds one register bit, as a true value"""
    found = [instance for instance in instances
             if instance == name or instance.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} flops hold {name}, expected 1")
    master, pins = instances[found[0]]
    if "Q" in pins:
        return found[0], "Q", ""
    if "QN" in pins:
        return found[0], "QN", "~"
    fail(f"flop {found[0]} ({master}) has no Q or QN")


def macro(instances, name, master):
    if name not in instances:
        fail(f"macro {name} is missing")
    if instances[name][0] != master:
        fail(f"{name} is a {instances[name][0]}, expected {master}")
    return name


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="partition netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--scope", required=True, help="hierarchical path of the top in the bench")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    print(f"latency_probes: reading {arguments.netlist}")
    instances = read_instances(arguments.netlist)
    if not instances:
        fail(f"no instances in {arguments.netlist}")

    # Find the window macros and the two valid registers
    banks = [macro(instances, f"g_window[{bank}].u_bank.u_macro", "fakeram_256x64") for bank in range(BANKS)]
    read_valid = register(instances, "u_sequencer.read_valid")
    sum_valid = register(instances, "u_accumulator.sum_valid")
    for probe in (read_valid, sum_valid):
        print(f"latency_probes: register {probe[0]}, pin {probe[1]}")
    print(f"latency_probes: macros {', '.join(banks)}")

    # Find the partitions in the top
    print(f"latency_probes: reading {arguments.top}")
    partitions = sorted(name for name, (master, _) in read_instances(arguments.top).items()
                        if master == "search_partition")
    expected = [f"u_partition_{index}" for index in range(PARTITIONS)]
    if partitions != sorted(expected):
        fail(f"the top holds the partitions {partitions}, expected {expected}")

    # Write the probes of every partition, picked by the bench's partition number
    def pins(scope, pin):
        return ", ".join(f"{scope}.{escaped(bank)}.{pin}" for bank in reversed(banks))

    def flop(scope, probe):
        name, pin, invert = probe
        return f"{invert}{scope}.{escaped(name)}.{pin}"

    with open(arguments.output, "w") as probes:
        probes.write(f"  wire [3:0] window_enable_of [{PARTITIONS}];\n")
        probes.write(f"  wire [3:0] window_write_of [{PARTITIONS}];\n")
        probes.write(f"  wire [3:0][63:0] window_write_data_of [{PARTITIONS}];\n")
        probes.write(f"  wire read_valid_of [{PARTITIONS}];\n")
        probes.write(f"  wire sum_valid_of [{PARTITIONS}];\n")
        for index, name in enumerate(expected):
            scope = f"{arguments.scope}.{name}"
            probes.write(f"  assign window_enable_of[{index}] = {{{pins(scope, 'ce_in')}}};\n")
            probes.write(f"  assign window_write_of[{index}] = {{{pins(scope, 'we_in')}}};\n")
            probes.write(f"  assign window_write_data_of[{index}] = {{{pins(scope, 'wd_in')}}};\n")
            probes.write(f"  assign read_valid_of[{index}] = {flop(scope, read_valid)};\n")
            probes.write(f"  assign sum_valid_of[{index}] = {flop(scope, sum_valid)};\n")
        probes.write("  wire [3:0] window_enable = window_enable_of[partition];\n")
        probes.write("  wire [3:0] window_write = window_write_of[partition];\n")
        probes.write("  wire [3:0][63:0] window_write_data = window_write_data_of[partition];\n")
        probes.write("  wire read_valid = read_valid_of[partition];\n")
        probes.write("  wire read_issue = |(window_enable & ~window_write);\n")
        probes.write("  wire sum_valid = sum_valid_of[partition];\n")
    print(f"latency_probes: wrote probes of {len(expected)} partitions to {arguments.output}")


if __name__ == "__main__":
    main()
