#!/usr/bin/env python3
"""Write the one-peak derivative's design description from the two-peak product's.

The derivative is the same set of sources with CFR_ONE_PEAK defined, which names the pass cfr_pass_p1 and
the top cfr_top_p1 and sets PEAKS to 1, in the RTL and in the benches alike. Usage:
product_design.py SOURCE.json OUTPUT.json
"""

import json
import sys

SUFFIX = "_p1"
DEFINE = "CFR_ONE_PEAK"
RENAMED = ("cfr_pass", "cfr_top")


def main():
    source, output = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        design = json.load(handle)

    if design["top"] not in RENAMED:
        sys.exit(f"product_design: {source} has top {design['top']}, not one of {', '.join(RENAMED)}")
    if design.get("defines"):
        sys.exit(f"product_design: {source} already has defines")
    design["top"] += SUFFIX
    design["macros"] = [name + SUFFIX if name in RENAMED else name for name in design["macros"]]
    design["defines"] = {DEFINE: "1"}

    with open(output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
