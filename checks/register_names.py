#!/usr/bin/env python3
"""Copy of a netlist in which the instances named in a map take the register names that they stand for.

The metal-only ECO makes each round flop of a spare flop, which keeps its spare name in the layout; the map
(the ECO stage's eco_registers.txt, one 'instance register' pair a line) gives the name that synthesis of
the patched RTL gives the register. The copy feeds the full equivalence proof, so that the proof pairs the
registers by name; nothing else in it changes. Every instance of the map must be found exactly once.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: register_names.py MAP NETLIST COPY")
    map_path, netlist_path, copy_path = sys.argv[1:]
    pairs = []
    with open(map_path) as map_file:
        for number, line in enumerate(map_file, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"register_names: {map_path}:{number}: expected 'instance register', got {line.strip()!r}")
            pairs.append(words)
    if not pairs:
        sys.exit(f"register_names: {map_path} names no instance")
    text = open(netlist_path).read()
    for instance, register in pairs:
        pattern = re.compile(r"(?<=\s)" + re.escape(instance) + r"(?=\s*\()")
        found = len(pattern.findall(text))
        if found != 1:
            sys.exit(f"register_names: {instance} appears {found} times as an instance in {netlist_path}")
        text = pattern.sub(lambda _: "\\" + register + " ", text)
    with open(copy_path, "w") as copy:
        copy.write(text)
    print(f"register_names: {len(pairs)} instances renamed into {copy_path}")


if __name__ == "__main__":
    main()
