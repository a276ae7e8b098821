#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a placed level."""

import argparse
import os
import re
import sys

import netlist
import simulation

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
# the gate that opens a bank's scan input in shift mode; the shift itself shows that
# its other input is high then
GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
BLOCK_SCAN_INPUT = re.compile(r"^scan_in\[(\d+)\]$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, length, inversions, flops):
        self.length = length
        self.inversions = inversions
        self.flops = flops


class Tracer:
    """Chains from scan_in[k] to scan_out[k], through buffers, inverters, gates and blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.chains = {}

    def nets(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def steps(self, nets, start, end):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        frontier = [(start, 0)]
        seen = {start}
        while frontier:
            net, inversions = frontier.pop()
            if net == end:
                found.append(("end", inversions, None))
            for instance, pin in nets.loads.get(net, []):
                master = instance.master
                block_pin = BLOCK_SCAN_INPUT.match(pin)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inversions, instance))
                elif master in self.modules and block_pin:
                    found.append(("block", inversions, (instance, int(block_pin[1]))))
                elif (pin == "A" and (BUFFER.match(master) or INVERTER.match(master))) or (
                    pin in ("A", "B") and GATE.match(master)
                ):
                    output = nets.pin_net.get((instance.name, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + bool(INVERTER.match(master))))
        return found

    def chain(self, module, index):
        key = (module, index)
        if key in self.chains:
            return self.chains[key]
        nets = self.nets(module)
        net = nets.find(f"scan_in[{index}]")
        end = nets.find(f"scan_out[{index}]")
        length = 0
        inversions = 0
        flops = []
        visited = set()
        while True:
            steps = self.steps(nets, net, end)
            if not steps:
                raise ChainError(f"{module} chain {index} breaks after {length} flops, at net {net}")
            if len(steps) > 1:
                raise ChainError(f"{module} chain {index} forks after {length} flops, at net {net}")
            kind, inverted, element = steps[0]
            inversions += inverted
            if kind == "end":
                break
            if kind == "flop":
                name = element.name
                length += 1
                inversions += 1
                flops.append(name)
                net = nets.pin_net.get((name, "QN"))
            else:
                instance, block_index = element
                name = f"{instance.name}/scan_in[{block_index}]"
                inner = self.chain(instance.master, block_index)
                length += inner.length
                inversions += inner.inversions
                net = nets.pin_net.get((instance.name, f"scan_out[{block_index}]"))
            if name in visited:
                raise ChainError(f"{module} chain {index} passes {name} twice")
            visited.add(name)
            if net is None:
                raise ChainError(f"{module} chain {index} stops at {name}, whose output is open")
        self.chains[key] = Chain(length, inversions, flops)
        return self.chains[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="level: the netlist module and its bench <top>_scan_tb")
    parser.add_argument("--netlist", action="append", required=True, help="placed netlist, one per level used")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--bench", action="append", required=True, help="bench source")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulate", default="", help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--timeout", type=float, default=300, help="seconds")
    arguments = parser.parse_args()
    label = f"check-scan {arguments.top}"

    def fail(reason):
        print(f"{label}: FAIL ({reason})")
        sys.exit(1)

    if not arguments.simulate:
        fail("no simulator command")
    for path in arguments.netlist:
        if not os.path.exists(path):
            fail(f"missing netlist {path}")

    # chains from the netlist
    try:
        modules = netlist.read(arguments.netlist)
    except (netlist.NetlistError, OSError) as error:
        fail(error)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]
    count = len(top.bits("scan_in"))
    if "scan_in" not in top.directions or count != len(top.bits("scan_out")):
        fail("scan_in and scan_out are missing or differ in width")
    tracer = Tracer(modules)
    chains = []
    try:
        for index in range(count):
            chains.append(tracer.chain(arguments.top, index))
    except (ChainError, netlist.NetlistError) as error:
        fail(error)

    # every scan flop of the level on exactly one chain
    flops = {instance.name for instance in top.instances if SCAN_FLOP.match(instance.master)}
    chained = [name for chain in chains for name in chain.flops]
    if len(chained) != len(set(chained)):
        fail("a scan flop is on two chains")
    if set(chained) != flops:
        fail(f"{len(flops - set(chained))} scan flops of {arguments.top} are on no chain")
    lengths = [chain.length for chain in chains]
    inverting = sum(chain.inversions % 2 for chain in chains)
    print(f"{arguments.top}: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(flops)} scan flops of its own, {inverting} chains inverting")

    os.makedirs(arguments.out, exist_ok=True)
    table = os.path.join(arguments.out, "chains.hex")
    with open(table, "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"{(chain.inversions % 2) << 16 | chain.length:05x}\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for index, chain in enumerate(chains):
            handle.write(f"{index} {chain.length} {'inverting' if chain.inversions % 2 else 'true'}\n")

    # shift through every chain at once
    try:
        models = simulation.cell_models(arguments.cell_models, os.path.join(arguments.out, "cells"))
    except (RuntimeError, OSError) as error:
        fail(error)
    files = models + arguments.model + arguments.netlist + arguments.bench
    plusargs = [f"+chains={table}", f"+chain_count={count}"]
    reason = simulation.run(arguments.simulate, files, f"{arguments.top}_scan_tb", plusargs,
                            arguments.out, "shift", "SCAN", arguments.timeout)
    if reason:
        fail(reason)
    print(f"{label}: PASS ({count} chains, longest {max(lengths)} flops)")


if __name__ == "__main__":
    main()
