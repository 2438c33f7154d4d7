#!/usr/bin/env python3
"""Traces the scan chains of a final netlist and writes the shift test's expectations."""

import argparse
import re
import sys
from pathlib import Path

from netlist import Connectivity, NetlistError, read_module

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
PASS_INSTANCES = [f"u_pass{index}" for index in range(6)]


class ChainError(Exception):
    pass


def scan_loads(connectivity, net, pass_module):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters, with the
    number of inverters passed."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, bit in connectivity.pins.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "scan_in" and master == pass_module:
                found.append(("pass", f"{name}/scan_in[{bit}]", inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = connectivity.pin_net(name, "Y")
                if output is not None:
                    queue.append((output, inversions + bool(INVERTER.match(master))))
        for bit in connectivity.ports.get(net, []):
            if bit.startswith("scan_out["):
                found.append(("port", bit, inversions))
    return found


def trace(connectivity, chain, pass_chains, pass_module):
    """Follows one chain from its scan_in to its scan_out. Returns the flops of this level, the passes
    crossed, the length in flops and the number of inversions."""
    flops, passes = [], []
    length = inversions = 0
    net = connectivity.net(f"scan_in[{chain}]")
    while True:
        loads = scan_loads(connectivity, net, pass_module)
        if len(loads) != 1:
            names = ", ".join(load[1] for load in loads) or "nothing"
            raise ChainError(f"chain {chain}: after {length} flops the chain reaches {names}")
        kind, name, passed = loads[0]
        inversions += passed
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {name}")
            return flops, passes, length, inversions
        if kind == "flop":
            if name in flops:
                raise ChainError(f"chain {chain} loops at {name}")
            flops.append(name)
            length += 1
            inversions += 1
            net = connectivity.pin_net(name, "QN")
            if net is None:
                raise ChainError(f"chain {chain}: QN of {name} is open")
        else:
            instance, pin = name.split("/")
            bit = int(pin[len("scan_in["):-1])
            if bit != chain or instance in passes:
                raise ChainError(f"chain {chain} enters {name}")
            passes.append(instance)
            length += pass_chains[chain][0]
            inversions += pass_chains[chain][1]
            net = connectivity.pin_net(instance, "scan_out", bit)
            if net is None:
                raise ChainError(f"chain {chain}: scan_out[{bit}] of {instance} is open")


def unused_spare(connectivity, name):
    clock = connectivity.pin_net(name, "CLK")
    return name.startswith("spare_") and clock is not None and clock.startswith("spare_tie_")


def level_chains(level, module, count, pass_chains, pass_module):
    connectivity = Connectivity(module)
    chains = {}
    chained = set()
    for chain in range(count):
        try:
            flops, passes, length, inversions = trace(connectivity, chain, pass_chains, pass_module)
        except ChainError as error:
            raise ChainError(f"{level} {error}")
        if pass_chains and chain in pass_chains and sorted(passes) != PASS_INSTANCES:
            raise ChainError(f"{level} chain {chain} crosses {passes or 'no pass'}, not all six passes once")
        chains[chain] = (length, inversions)
        chained.update(flops)
        route = " ".join(passes) if passes else f"{len(flops)} flops"
        print(f"{level} chain {chain}: {length} flops, {inversions} inversions ({route})")
    # A spare flop is off the chains until it is used: its clock is still held by a spare tie net.
    unchained = [name for master, name, _ in module.instances
                 if SCAN_FLOP.match(master) and name not in chained and not unused_spare(connectivity, name)]
    if unchained:
        raise ChainError(f"{level} has {len(unchained)} scan flops in no chain, {unchained[0]} first")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["pass", "top"], required=True)
    parser.add_argument("--pass-module", required=True)
    parser.add_argument("--pass-netlist", required=True)
    parser.add_argument("--top-module")
    parser.add_argument("--top-netlist")
    parser.add_argument("--output", required=True, help="plusargs file for the shift testbench")
    arguments = parser.parse_args()
    name = f"scan_shift_{arguments.level}"

    try:
        pass_module = read_module(arguments.pass_netlist)
        if pass_module.name != arguments.pass_module:
            raise ChainError(f"{arguments.pass_netlist} holds {pass_module.name}, not {arguments.pass_module}")
        chains = level_chains("pass", pass_module, 8, {}, arguments.pass_module)
        if arguments.level == "top":
            if not arguments.top_netlist or not arguments.top_module:
                raise ChainError("the top needs its netlist and module name")
            top_module = read_module(arguments.top_netlist)
            if top_module.name != arguments.top_module:
                raise ChainError(f"{arguments.top_netlist} holds {top_module.name}, not {arguments.top_module}")
            chains = level_chains("top", top_module, 10, chains, arguments.pass_module)
    except (OSError, NetlistError, ChainError) as error:
        print(f"{name} FAIL {error}")
        return 1

    # The pattern is longer than the longest chain, so every flop holds pattern bits before the first
    # one leaves.
    longest = max(length for length, _ in chains.values())
    lines = [f"+check={name}", f"+chains={len(chains)}", f"+pattern_bits={longest + 100}"]
    for chain, (length, inversions) in sorted(chains.items()):
        lines += [f"+length{chain}={length}", f"+invert{chain}={inversions % 2}"]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
