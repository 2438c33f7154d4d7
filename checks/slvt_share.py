#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level's final netlist."""

import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_module

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MEMORIES = re.compile(r"^(fakeram7_\w+|fakeregfile_\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="module of the level")
    parser.add_argument("--pass-module", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    name = f"slvt_share_{arguments.level}"

    try:
        module = read_module(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"{name} FAIL {error}")
        return 1
    if module.name != arguments.design:
        print(f"{name} FAIL {arguments.netlist} holds {module.name}, not {arguments.design}")
        return 1

    # Macros and passes are not cells of this level, and taps and filler are not logic.
    counts = Counter()
    for master, instance, _ in module.instances:
        if MEMORIES.match(master) or master == arguments.pass_module or PHYSICAL.match(master):
            continue
        match = CELL.match(master)
        if not match:
            print(f"{name} FAIL {instance} is a {master}, which is no cell of the kit")
            return 1
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"{name} FAIL {arguments.netlist} holds no cells")
        return 1

    share = 100.0 * counts["SL"] / cells
    mix = ", ".join(f"{tag}VT {100.0 * counts[tag] / cells:.1f}%" for tag in ("R", "L", "SL"))
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{name} {verdict} SLVT {counts['SL']} of {cells} cells, {share:.1f}% against {LIMIT:.0f}% ({mix})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
