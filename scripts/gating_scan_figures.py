#!/usr/bin/env python3
"""Clock gating and scan figures of the final netlists"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

REGISTER = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
PASSING = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True), "CKINV": ("A", "Y", True)}
SRAM = re.compile(r"^fakeram")
OUTPUTS = {"Y", "GCLK", "Q", "QN"}
CLOCK_PORTS = {"search_partition": ["core_clk"], "boomslang": ["core_clk", "ring_clk"]}
CHAINS = {"search_partition": 2, "boomslang": 17}

figures = []
failures = []


def figure(name, value, unit):
    line = f"figure: {name} {value} {unit}"
    print(line, flush=True)
    figures.append(line)


def fail(message):
    print(f"gating: FAIL  {message}", flush=True)
    failures.append(message)


def passing_pins(master):
    for prefix, pins in PASSING.items():
        if master.startswith(prefix):
            return pins
    return None


def walk_clock(module, port, blocks):
    """Registers that the clock reaches, with the number of gates on the way"""
    reached = {}
    sinks = {"sram": 0, "block": 0}
    pending = [(module.net(port), 0)]
    seen = set()
    while pending:
        net, gates = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            master = module.instances[instance][0]
            passing = passing_pins(master)
            if pin in OUTPUTS:
                continue
            if GATE.match(master) and pin == "CLK":
                pending.append((scan_chains.pin_net(module, instance, "GCLK"), gates + 1))
            elif passing and pin == passing[0]:
                pending.append((scan_chains.pin_net(module, instance, passing[1]), gates))
            elif REGISTER.match(master) and pin == "CLK":
                reached[instance] = gates
            elif SRAM.match(master) and pin == "clk":
                sinks["sram"] += 1
            elif master in blocks and pin == port:
                sinks["block"] += 1
            elif GATE.match(master) or REGISTER.match(master):
                fail(f"{port} reaches {instance} ({master}) at pin {pin}")
            else:
                fail(f"{port} passes through {instance} ({master}) at pin {pin}, which is not understood")
    return reached, sinks


def level_figures(level, netlist, blocks):
    print(f"gating: reading {netlist}", flush=True)
    if not os.path.isfile(netlist):
        fail(f"{netlist} is missing")
        return None
    modules = scan_chains.read_netlist(netlist)
    if level not in modules:
        fail(f"no module {level} in {netlist}")
        return None
    module = modules[level]
    scan_chains.index_loads(module)
    registers = [name for name, (master, _) in module.instances.items() if REGISTER.match(master)]
    latches = [name for name, (master, _) in module.instances.items() if LATCH.match(master)]
    gates = [name for name, (master, _) in module.instances.items() if GATE.match(master)]
    if not registers:
        fail(f"{level} has no registers")
        return None
    if latches:
        fail(f"{level} has {len(latches)} latches outside the clock gates, such as {latches[0]}")

    # Follow each clock tree to its registers
    gated = 0
    clocked = set()
    for port in CLOCK_PORTS[level]:
        reached, sinks = walk_clock(module, port, blocks)
        behind = sum(1 for count in reached.values() if count > 0)
        twice = sum(1 for count in reached.values() if count > 1)
        print(f"gating: {level} {port} reaches {len(reached)} registers, {behind} behind a gate, "
              f"{sinks['sram']} SRAMs and {sinks['block']} partitions", flush=True)
        if twice:
            print(f"gating: note  {twice} registers of {port} sit behind two gates in series")
        overlap = clocked & set(reached)
        if overlap:
            fail(f"{len(overlap)} registers on more than one clock, such as {sorted(overlap)[0]}")
        clocked |= set(reached)
        gated += behind
    unclocked = [name for name in registers if name not in clocked]
    if unclocked:
        fail(f"{len(unclocked)} registers of {level} reached by no clock, such as {unclocked[0]}")

    figure(f"{level}_registers", len(registers), "registers")
    figure(f"{level}_clock_gates", len(gates), "gates")
    figure(f"{level}_gated_register_share", f"{100.0 * gated / len(registers):.1f}", "%")

    # Trace the scan chains, a partition chain counting inside a top chain
    lengths = []
    on_chains = set()
    for chain in range(CHAINS[level]):
        try:
            length, members = scan_chains.trace(module, chain, {name: data["chains"] for name, data in blocks.items()})
        except ValueError as error:
            fail(str(error))
            return None
        overlap = on_chains & members
        if overlap:
            fail(f"chain {chain} shares {len(overlap)} flops with an earlier chain")
        on_chains |= members
        lengths.append(length)
        figure(f"{level}_scan_chain_{chain}_length", length, "flops")
    off_chain = [name for name in registers if name not in on_chains]
    share = 100.0 * (len(registers) - len(off_chain)) / len(registers)
    figure(f"{level}_scan_register_share", f"{share:.1f}", "%")
    if off_chain:
        fail(f"{len(off_chain)} registers of {level} on no chain, such as {off_chain[0]}; every register must be scanned")
    figure(f"{level}_scan_chain_longest", max(lengths), "flops")
    return {"registers": len(registers), "gated": gated, "chains": lengths, "scanned": len(registers) - len(off_chain)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--out", required=True, help="file for the figure lines")
    arguments = parser.parse_args()
    start = time.time()

    partition = level_figures("search_partition", arguments.partition, {})
    top = None
    if partition:
        blocks = {"search_partition": {"chains": partition["chains"]}}
        top = level_figures("boomslang", arguments.top, blocks)

    # Add the eight partitions to the top's own registers
    if partition and top:
        registers = top["registers"] + 8 * partition["registers"]
        figure("block_registers", registers, "registers")
        figure("block_gated_register_share", f"{100.0 * (top['gated'] + 8 * partition['gated']) / registers:.1f}", "%")
        figure("block_scan_register_share", f"{100.0 * (top['scanned'] + 8 * partition['scanned']) / registers:.1f}",
               "%")
        if sum(top["chains"]) != registers:
            fail(f"the top's chains hold {sum(top['chains'])} flops, the block {registers}")

    with open(arguments.out, "w") as output:
        output.write("".join(line + "\n" for line in figures))
    print(f"gating: took {time.time() - start:.0f} s")
    if failures:
        print(f"gating: {len(failures)} FAILED")
        sys.exit(1)
    print("gating: passed")


if __name__ == "__main__":
    main()
