#!/usr/bin/env python3
"""Power of a pass by register group, from sign-off's power run.

Reads the instance table (power/instances.tsv) and the activity that the power was computed with
(activity/activity.tcl) of one sign-off folder, and prints reStructuredText tables:

* every register group (module instance and register name) with its flops, their power, and how often
  their value changes on the workload (changes per bit and cycle, mean and highest bit);
* the rest of the logic by kind: clock tree, clock gates, hold buffers, combinational cells by unit;
* the macros, which are kept apart from the logic.

A line of either file that does not parse stops the script with an error, and so does an empty table.

    python3 scripts/power_groups.py build/signoff/cfr_pass [--clock-ghz 1.125] [--rows 40]
    python3 scripts/power_groups.py --gates BEFORE_FOLDER AFTER_FOLDER

With --gates it compares two runs by the register groups that the clock gates of release 1.1 serve (the
specification's section "Power"): flops and their power in each, and the clock tree, gates, hold buffers,
combinational cells and macros beside them.
"""

import argparse
import collections
import os
import re
import sys

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    """Transition density (per second) of each pin, by its escaped name as the power run set it.

    The settings end where the script that applies them begins (its first foreach)."""
    density = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\", "")
            density[name] = float(match.group(2))
    if not density:
        fail(f"{path}: no activity")
    return density


def register_group(instance):
    """u_scalar_odd.element_stage[4][23]$_DFF_P_ -> (u_scalar_odd, element_stage)."""
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    if "." in name:
        unit, register = name.rsplit(".", 1)
    else:
        unit, register = "(pass)", name
    return unit, register


def unit_of(instance):
    if "." not in instance:
        return "(pass)"
    return instance.rsplit(".", 1)[0]


def kind_of(instance, cell):
    if MACRO.match(cell):
        return "macro"
    if FLOP.match(cell):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree"
    if "hold" in instance:
        return "hold buffer"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "combinational"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


# Register groups of the clock gates, as (label, unit pattern, register pattern), first match wins
GATED = [
    # element_stage[k][bit] in release 1.0, one packed vector element_stage[32 * (k - 1) + bit] in 1.1
    ("scalar units, element stages 1 and 2", r"u_scalar_(even|odd)$",
     r"element_stage(\[(1|2)\]\[\d+\]|\[([0-9]|[1-5][0-9]|6[0-3])\])$"),
    ("scalar units, stages 3 to 8", r"u_scalar_(even|odd)$", r".*"),
    ("lane stage 18", r"g_peak\[\d\]\.g_lane\[\d\]\.u_lane$", r"product_(ii|qq|iq|qi)(\[\d+\])*$"),
    ("lane stage 19", r"g_peak\[\d\]\.g_lane\[\d\]\.u_lane$", r"product_[iq](\[\d+\])*$"),
    ("lane read register (not gated)", r"u_bank_control$", r"coefficient(\[\d+\])*$"),
    ("running top two", r"u_peak_finder$", r"(first|second)_(key|column|found)(\[\d+\])*$"),
    ("scalar tracker", r"u_scalar_select$", r"tracked_(first|second)(\[\d+\])*$"),
    ("threshold stages", r"u_framing$", r"(threshold_stage2|threshold_stage3|threshold)(\[\d+\])*$"),
]


def gate_group(instance):
    name = re.sub(r"\$.*$", "", instance)
    unit, register = (name.rsplit(".", 1) + [""])[:2] if "." in name else ("(pass)", name)
    for label, unit_pattern, register_pattern in GATED:
        if re.search(unit_pattern, unit) and re.match(register_pattern, register):
            return label
    return "other flops"


def by_gate(folder):
    result = collections.defaultdict(lambda: [0, 0.0])
    for instance, cell, internal, switching, leakage, total in read_instances(os.path.join(folder, "power", "instances.tsv")):
        kind = kind_of(instance, cell)
        if kind == "flop":
            key = gate_group(instance)
        elif kind == "combinational":
            key = "combinational cells"
        elif kind == "physical":
            continue
        else:
            key = kind
        result[key][0] += 1
        result[key][1] += total * 1e3
    return result


def compare(before_folder, after_folder):
    before = by_gate(before_folder)
    after = by_gate(after_folder)
    order = [label for label, _, _ in GATED] + ["other flops", "clock tree", "gate", "hold buffer",
                                                "combinational cells", "macro"]
    rows = []
    for key in order:
        b = before.get(key, [0, 0.0])
        a = after.get(key, [0, 0.0])
        rows.append([key, f"{b[0]:,}", f"{b[1]:.3f}", f"{a[0]:,}", f"{a[1]:.3f}", f"{a[1] - b[1]:+.3f}"])
    for name, data in (("before", before), ("after", after)):
        unknown = set(data) - set(order)
        if unknown:
            fail(f"{name}: groups outside the table: {sorted(unknown)}")
    logic = [sum(v[1] for k, v in data.items() if k != "macro") for data in (before, after)]
    rows.append(["logic in all", "", f"{logic[0]:.3f}", "", f"{logic[1]:.3f}", f"{logic[1] - logic[0]:+.3f}"])
    print(table("Power by clock-gate group, before and after", ["group", "cells before", "mW before",
                                                                "cells after", "mW after", "change"],
                rows, [34, 12, 12, 12, 12, 12]))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--gates":
        compare(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="sign-off folder of one level, holding power/ and activity/")
    parser.add_argument("--clock-ghz", type=float, default=1.125)
    parser.add_argument("--rows", type=int, default=40, help="register groups listed one by one")
    arguments = parser.parse_args()

    instances = read_instances(os.path.join(arguments.folder, "power", "instances.tsv"))
    density = read_activity(os.path.join(arguments.folder, "activity", "activity.tcl"))
    cycles = arguments.clock_ghz * 1e9

    groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "changes": []})
    other = collections.defaultdict(lambda: [0, 0.0])
    totals = collections.defaultdict(float)
    unread = 0
    for instance, cell, internal, switching, leakage, total in instances:
        kind = kind_of(instance, cell)
        milliwatts = total * 1e3
        totals[kind] += milliwatts
        if kind == "flop":
            group = groups[register_group(instance)]
            group["flops"] += 1
            group["mw"] += milliwatts
            output = density.get(f"{instance}.QN", density.get(f"{instance}.Q"))
            if output is None:
                unread += 1
            else:
                group["changes"].append(output / cycles)
        elif kind == "combinational":
            other[("combinational", unit_of(instance))][0] += 1
            other[("combinational", unit_of(instance))][1] += milliwatts
        elif kind != "physical":
            other[(kind, "")][0] += 1
            other[(kind, "")][1] += milliwatts
    if unread:
        fail(f"{unread} flops have no output activity")

    logic = sum(value for kind, value in totals.items() if kind != "macro")
    print(f"Logic {logic:.2f} mW (flops {totals['flop']:.2f}, combinational {totals['combinational']:.2f}, "
          f"clock tree {totals['clock tree']:.2f}, clock gates {totals['gate']:.3f}, "
          f"hold buffers {totals['hold buffer']:.2f}); macros {totals['macro']:.2f} mW in the instance table.\n")

    ordered = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    rows = []
    rest = {"groups": 0, "flops": 0, "mw": 0.0}
    for (unit, register), group in ordered:
        if len(rows) < arguments.rows:
            changes = group["changes"]
            rows.append([f"``{unit}``", f"``{register}``", f"{group['flops']:,}", f"{group['mw']:.3f}",
                         f"{sum(changes) / len(changes):.3f}", f"{max(changes):.3f}"])
        else:
            rest["groups"] += 1
            rest["flops"] += group["flops"]
            rest["mw"] += group["mw"]
    if rest["groups"]:
        rows.append([f"{rest['groups']} more groups", "", f"{rest['flops']:,}", f"{rest['mw']:.3f}", "", ""])
    print(table("Flops by register group", ["unit", "register", "flops", "mW", "changes a cycle, mean",
                                            "highest bit"], rows, [22, 22, 10, 10, 18, 18]))

    rows = []
    for (kind, unit), (count, milliwatts) in sorted(other.items(), key=lambda item: -item[1][1]):
        label = f"{kind}, ``{unit}``" if unit else kind
        rows.append([label, f"{count:,}", f"{milliwatts:.3f}"])
    rows.append(["macros (instance table only)", "", f"{totals['macro']:.3f}"])
    print(table("Other cells", ["kind", "cells", "mW"], rows, [60, 20, 20]))


if __name__ == "__main__":
    main()
