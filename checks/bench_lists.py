#!/usr/bin/env python3
# One simulator file list for each bench run of a design description, with the bench taken from another tree
"""Usage: bench_lists.py DESIGN_JSON BENCH_ROOT OUT_DIR [PLUSARG ...]
Writes OUT_DIR/run_N.f for each run, the extra plusargs appended, and OUT_DIR/runs.txt with the top."""
import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    design_file, bench_root, out_dir = sys.argv[1:4]
    extra = sys.argv[4:]
    with open(design_file) as handle:
        design = json.load(handle)
    bench = design["bench"]

    bench_files = [os.path.join(bench_root, name) for name in bench["files"]]
    for name in bench_files:
        if not os.path.isfile(name):
            sys.exit(f"bench_lists: {name} is missing")
    folders = []
    for name in bench_files + design["files"]:
        folder = os.path.dirname(name)
        if folder not in folders:
            folders.append(folder)

    os.makedirs(out_dir, exist_ok=True)
    runs = bench["plusargs"]
    if not runs:
        sys.exit(f"bench_lists: {design_file} lists no runs")
    with open(os.path.join(out_dir, "runs.txt"), "w") as listing:
        for index, plusargs in enumerate(runs):
            name = f"run_{index}"
            with open(os.path.join(out_dir, name + ".f"), "w") as handle:
                for folder in folders:
                    handle.write(f"+incdir+{folder}\n")
                for path in design["files"] + bench_files:
                    handle.write(path + "\n")
                for word in plusargs.split() + extra:
                    handle.write(word + "\n")
            listing.write(f"{name} {bench['top']} {' '.join(plusargs.split() + extra)}\n")


if __name__ == "__main__":
    main()
