#!/usr/bin/env python3
"""Stagger check of the shift clock groups"""

import argparse
import re
import sys

# The specification's figures
MINIMUM_STEP_NS = 2.0
SHARE_LIMIT = 0.30
GROUPS = 4
COLUMNS = ["group", "flops", "share", "line_ns", "earliest_ns", "mean_ns", "latest_ns"]
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(r"^\s*(\d+)\s+(\d+)" + (r"\s+(" + NUMBER + ")") * 5 + r"\s*$")


def read_report(path):
    """Return the rows of a report from scripts/report_stagger.tcl, or a list of faults."""
    rows = {}
    faults = []
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.split() == COLUMNS:
                header = True
                continue
            match = ROW.match(line)
            if not match or not header:
                faults.append(f"line {number} is not a group row: {line.rstrip()}")
                continue
            group = int(match.group(1))
            if group in rows:
                faults.append(f"line {number} repeats group {group}")
            rows[group] = {
                "flops": int(match.group(2)),
                "share": float(match.group(3)),
                "line": float(match.group(4)),
                "earliest": float(match.group(5)),
                "mean": float(match.group(6)),
                "latest": float(match.group(7)),
            }
    if not header:
        faults.append("no header line")
    if sorted(rows) != list(range(GROUPS)):
        faults.append(f"groups {sorted(rows)} where 0 to {GROUPS - 1} are needed")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stagger report written by scripts/report_stagger.tcl")
    args = parser.parse_args()

    print(f"stagger: reading {args.report}")
    try:
        rows, faults = read_report(args.report)
    except OSError as error:
        print(f"stagger: FAIL {error}")
        return 1
    for fault in faults:
        print(f"stagger: FAIL {fault}")
    if faults:
        return 1

    # Judge each group's share, from the counts rather than the printed share
    failed = False
    total = sum(row["flops"] for row in rows.values())
    for group, row in sorted(rows.items()):
        share = row["flops"] / total
        verdict = "ok"
        if share > SHARE_LIMIT:
            verdict = f"FAIL over {100 * SHARE_LIMIT:.0f}%"
            failed = True
        if abs(share - row["share"]) > 0.001:
            verdict += f", FAIL the report prints a share of {row['share']:.4f}"
            failed = True
        print(f"stagger: group {group}: {row['flops']} flops, {100 * share:.1f}%, "
              f"edges {row['earliest']:.3f} to {row['latest']:.3f} ns: {verdict}")

    # Judge every pair of groups: the later group's earliest edge must come 2 ns after the earlier group's latest
    for earlier in range(GROUPS):
        for later in range(earlier + 1, GROUPS):
            gap = rows[later]["earliest"] - rows[earlier]["latest"]
            verdict = "ok"
            if gap < MINIMUM_STEP_NS:
                verdict = f"FAIL under {MINIMUM_STEP_NS:.1f} ns"
                failed = True
            step = rows[later]["mean"] - rows[earlier]["mean"]
            print(f"stagger: group {later} after group {earlier} by {gap:.3f} ns, means {step:.3f} ns apart: {verdict}")

    print("stagger: FAIL" if failed else "stagger: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
