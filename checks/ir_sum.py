#!/usr/bin/env python3
"""Static IR drop of the pass and the top added on each rail, from the two levels' sign-off reports."""

import argparse
import hashlib
import json
import re
import sys

LIMIT = 3.0
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


class ReportError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def rail_drops(report_path, layout):
    """Drop in percent of each supply net, from a report made on the given layout."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"no sign-off report {report_path} ({error.__class__.__name__})")

    # A report of an older layout says nothing of this one.
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise ReportError(f"{report_path} was not made on {layout}")
    try:
        current = digest(layout)
    except OSError:
        raise ReportError(f"{layout} is missing")
    if recorded != current:
        raise ReportError(f"{report_path} was made on an older {layout}")

    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        raise ReportError(f"{report_path} has no IR drop result (ir is {status})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{report_path}: cannot read the drop of {name}: '{item.get('text')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ReportError(f"{report_path} gives no drop for any rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pass-report", required=True)
    parser.add_argument("--pass-layout", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-layout", required=True)
    arguments = parser.parse_args()
    name = "ir_sum"

    try:
        pass_drops = rail_drops(arguments.pass_report, arguments.pass_layout)
        top_drops = rail_drops(arguments.top_report, arguments.top_layout)
        if set(pass_drops) != set(top_drops):
            raise ReportError(f"the pass reports the rails {sorted(pass_drops)}, the top {sorted(top_drops)}")
    except ReportError as error:
        print(f"{name} FAIL {error}")
        return 1

    sums = {rail: pass_drops[rail] + top_drops[rail] for rail in sorted(pass_drops)}
    figures = ", ".join(f"{rail} {pass_drops[rail]:.2f} + {top_drops[rail]:.2f} = {total:.2f}%"
                        for rail, total in sums.items())
    verdict = "PASS" if max(sums.values()) <= LIMIT else "FAIL"
    print(f"{name} {verdict} {figures} against {LIMIT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
