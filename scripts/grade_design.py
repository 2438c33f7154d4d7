#!/usr/bin/env python3
"""Write a speed grade's design description from the standard grade's.

The fast grade is the same design with the core clock at a shorter period. Sign-off passes that period to
every bench run as +period_ns. Usage: grade_design.py SOURCE.json PERIOD_NS OUTPUT.json
"""

import json
import sys


def main():
    source, period, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as handle:
        design = json.load(handle)

    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        sys.exit(f"grade_design: {source} has {len(core)} core_clk entries, not one")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period

    with open(output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
