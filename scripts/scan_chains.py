#!/usr/bin/env python3
"""Scan chain lengths of a gate netlist, hardened blocks included"""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def connection_bits(tokens):
    """Bits of a connection, most significant first, as written in a concatenation"""
    return [plain(token) for token in tokens if token not in "{},"]


def read_netlist(path):
    modules = {}
    with open(path) as text:
        tokens = [token for token in TOKEN.findall(text.read()) if not token.startswith(("//", "/*"))]
    index = 0
    module = None
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            module = Module(plain(tokens[index + 1]))
            modules[module.name] = module
            index = tokens.index(";", index) + 1
        elif token == "endmodule":
            module = None
            index += 1
        elif module is None:
            index += 1
        elif token in ("input", "output", "inout", "wire", "supply0", "supply1"):
            index = tokens.index(";", index) + 1
        elif token == "assign":
            end = tokens.index(";", index)
            left = connection_bits(tokens[index + 1:tokens.index("=", index)])
            right = connection_bits(tokens[tokens.index("=", index) + 1:end])
            if len(left) != len(right):
                sys.exit(f"scan_chains: cannot read assign near {' '.join(tokens[index:end])}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            index = end + 1
        else:
            # Instance: master name ( .pin(net), ... ) ;
            master, name = token, plain(tokens[index + 1])
            if tokens[index + 2] != "(":
                sys.exit(f"scan_chains: cannot read the statement at {master} {name} in {path}")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    sys.exit(f"scan_chains: cannot read the pins of {name} in {path}")
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                index = start
                while depth > 0 or tokens[index] != ")":
                    depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                    index += 1
                pins[pin] = connection_bits(tokens[start:index])
                index += 1
            module.instances[name] = (master, pins)
            index = tokens.index(";", index) + 1
    return modules


def index_loads(module):
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                # Name each bit of a bus pin by its index, counting from the right
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                module.loads.setdefault(module.net(bit), []).append((name, pin_bit))


def pin_net(module, instance, pin):
    master, pins = module.instances[instance]
    if pin in pins:
        return module.net(pins[pin][0])
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    if match and match.group(1) in pins:
        bits = pins[match.group(1)]
        return module.net(bits[len(bits) - 1 - int(match.group(2))])
    return None


def trace(module, chain, blocks):
    """Follow one chain from scan_in[chain] to scan_out[chain] and count its flops"""
    net = module.net(f"scan_in[{chain}]")
    end = module.net(f"scan_out[{chain}]")
    length = 0
    seen = set()
    while True:
        if net == end:
            return length, seen
        next_nets = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current == end:
                next_nets.append(("end", None))
            for instance, pin in module.loads.get(current, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    next_nets.append(("flop", instance))
                elif REPEATER.match(master) and pin == "A":
                    output = pin_net(module, instance, "Y")
                    if output:
                        pending.append(output)
                elif master in blocks and pin.startswith("scan_in["):
                    next_nets.append(("block", (instance, pin)))
        if len(next_nets) != 1:
            kinds = ", ".join(kind for kind, _ in next_nets) or "nothing"
            raise ValueError(f"chain {chain} reaches {kinds} after {length} flops, at net {net}")
        kind, target = next_nets[0]
        if kind == "end":
            return length, seen
        if kind == "flop":
            if target in seen:
                raise ValueError(f"chain {chain} loops at {target}")
            seen.add(target)
            length += 1
            net = pin_net(module, target, "QN")
        else:
            instance, pin = target
            block_chain = int(pin[len("scan_in["):-1])
            length += blocks[module.instances[instance][0]][block_chain]
            net = pin_net(module, instance, f"scan_out[{block_chain}]")
        if net is None:
            raise ValueError(f"chain {chain} stops at an open output after {length} flops")


def layout_flops(path):
    """Scan flops among the components of a DEF"""
    count = 0
    with open(path) as text:
        in_components = False
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return count
            elif in_components and len(words) >= 3 and words[0] == "-" and SCAN_FLOP.match(words[2]):
                count += 1
    sys.exit(f"scan_chains: no complete COMPONENTS section in {path}")


def chain_lengths(path, top, chains, blocks, block_flops):
    print(f"scan_chains: reading {path}", flush=True)
    def_path = re.sub(r"\.v$", ".def", path)
    if def_path == path or not os.path.exists(def_path):
        sys.exit(f"scan_chains: FAIL  no layout {def_path} beside the netlist")
    modules = read_netlist(path)
    if top not in modules:
        sys.exit(f"scan_chains: no module {top} in {path}")
    module = modules[top]
    index_loads(module)
    flops = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
    plain_flops = [name for name, (master, _) in module.instances.items() if re.match(r"^(DFF|DHL|DLL|ASYNC)", master)]
    hardened = [master for master, _ in module.instances.values() if master in blocks]
    total = flops + sum(block_flops[master] for master in hardened)
    lengths = []
    in_chains = set()
    for chain in range(chains):
        try:
            length, members = trace(module, chain, blocks)
        except ValueError as error:
            sys.exit(f"scan_chains: FAIL  {error}")
        lengths.append(length)
        in_chains |= members
        print(f"scan_chains: {top} chain {chain} holds {length} flops", flush=True)
    placed = layout_flops(def_path)
    print(f"scan_chains: {top} has {flops} scan flops of its own, {placed} in its layout, "
          f"and {len(hardened)} hardened blocks, {total} flops in all")
    problems = []
    if placed != flops:
        problems.append(f"the netlist has {flops} scan flops, the layout {placed}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if len(in_chains) != flops:
        problems.append(f"{flops - len(in_chains)} of its own scan flops are in no chain")
    if sum(lengths) != total:
        problems.append(f"the chains hold {sum(lengths)} flops, the layout {total}")
    for problem in problems:
        print(f"scan_chains: FAIL  {top}: {problem}")
    if problems:
        sys.exit(1)
    return lengths, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block, traced in its own netlist")
    parser.add_argument("--plusargs", help="file for the simulation's expected lengths")
    arguments = parser.parse_args()

    # Trace each hardened block first, then the level
    blocks = {}
    block_flops = {}
    for name, netlist, chains in arguments.block:
        blocks[name], block_flops[name] = chain_lengths(netlist, name, int(chains), {}, {})
    lengths, _ = chain_lengths(arguments.netlist, arguments.top, arguments.chains, blocks, block_flops)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as plusargs:
            for chain, length in enumerate(lengths):
                print(f"+chain{chain}={length}", file=plusargs)
            print(f"+cycles={max(lengths) + 256}", file=plusargs)


if __name__ == "__main__":
    main()
