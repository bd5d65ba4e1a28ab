#!/usr/bin/env python3
"""Stagger check of the shift clock groups"""

import argparse
import csv
import re
import sys
from collections import Counter

# The specification's figures
MINIMUM_STEP_NS = 2.0
SHARE_LIMIT = 0.30
GROUPS = 4

HEAD_GROUP = 0
GROUP_COLUMNS = ["group", "flops", "share", "line_ns", "earliest_ns", "mean_ns", "latest_ns"]
FALLING_COLUMNS = ["falling_edge_flop", "group", "edge_ns", "nearest_group", "gap_ns"]
NUMBER = r"-?\d+(?:\.\d+)?"
GROUP_ROW = re.compile(r"^\s*(\d+)\s+(\d+)" + (r"\s+(" + NUMBER + ")") * 5 + r"\s*$")
FALLING_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(" + NUMBER + r")\s+(\d+)\s+(" + NUMBER + r")\s*$")
END = re.compile(r"^scan_(head|tail)_\d+$")


def read_report(path):
    """Return the group rows and falling-edge rows of a report from scripts/report_stagger.tcl, and its faults."""
    rows = {}
    falling = []
    faults = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.split() == GROUP_COLUMNS:
                section = "group"
                continue
            if line.split() == FALLING_COLUMNS:
                section = "falling"
                continue
            group_match = GROUP_ROW.match(line)
            falling_match = FALLING_ROW.match(line)
            if section == "group" and group_match:
                group = int(group_match.group(1))
                if group in rows:
                    faults.append(f"line {number} repeats group {group}")
                rows[group] = {
                    "flops": int(group_match.group(2)),
                    "share": float(group_match.group(3)),
                    "line": float(group_match.group(4)),
                    "earliest": float(group_match.group(5)),
                    "mean": float(group_match.group(6)),
                    "latest": float(group_match.group(7)),
                }
            elif section == "falling" and falling_match:
                falling.append({
                    "instance": falling_match.group(1),
                    "group": int(falling_match.group(2)),
                    "edge": float(falling_match.group(3)),
                    "nearest": int(falling_match.group(4)),
                    "gap": float(falling_match.group(5)),
                })
            else:
                faults.append(f"line {number} is not a group or falling-edge row: {line.rstrip()}")
    if section is None:
        faults.append("no header line")
    if sorted(rows) != list(range(GROUPS)):
        faults.append(f"groups {sorted(rows)} where 0 to {GROUPS - 1} are needed")
    return rows, falling, faults


def read_table(path, columns, name):
    with open(path, newline="") as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    if not table or list(table[0]) != columns:
        raise ValueError(f"{path} is not a {name} with the columns {' '.join(columns)}")
    return table


def flop_faults(flops, rows):
    """Faults of the traced flops: a group outside 0 to 3, or a latency outside the span of the group's delay line."""
    untraced = []
    mistimed = []
    lines = [rows[group]["line"] for group in range(GROUPS)]
    for flop in flops.values():
        group = flop["group"]
        if group not in range(GROUPS) or flop["edge"] not in ("rising", "falling"):
            untraced.append(flop)
            continue
        after_next = group + 1 < GROUPS and flop["latency"] >= lines[group + 1]
        if flop["latency"] < lines[group] or after_next:
            mistimed.append(flop)
    faults = []
    if untraced:
        flop = untraced[0]
        faults.append(f"{len(untraced)} flops have no group 0 to {GROUPS - 1} or edge, the first {flop['instance']} "
                      f"in group {flop['group']} on the {flop['edge']} edge")
    if mistimed:
        flop = mistimed[0]
        faults.append(f"{len(mistimed)} flops are clocked outside the span of their group's delay line, the first "
                      f"{flop['instance']} of group {flop['group']} at {flop['latency']:.3f} ns")
    return faults


def chain_faults(chain, rows, flops):
    """Faults of one chain, each row judged by the group and edge that the database gives its flop."""
    faults = []
    rows = sorted(rows, key=lambda row: int(row["position"]))
    if [int(row["position"]) for row in rows] != list(range(len(rows))):
        faults.append("positions are not 0 to the chain's length")
    if len(rows) < 3:
        return faults + [f"only {len(rows)} rows"]
    group = chain // 2
    expected = [(HEAD_GROUP, "falling")] + [(group, None)] * (len(rows) - 2) + [(HEAD_GROUP, "rising")]
    strays = []
    mislabeled = []
    for index, (row, (wanted_group, wanted_edge)) in enumerate(zip(rows, expected)):
        flop = flops.get(row["instance"])
        if flop is None:
            faults.append(f"{row['instance']} at position {row['position']} is no flop of the database")
            continue
        is_end = index in (0, len(rows) - 1)
        if is_end != bool(END.match(row["instance"])) or (wanted_edge and flop["edge"] != wanted_edge):
            faults.append(f"position {row['position']} holds {row['instance']} on the {flop['edge']} edge")
        if flop["group"] != wanted_group:
            strays.append((row, flop))
        if int(row["group"]) != flop["group"] or row["edge"] != flop["edge"]:
            mislabeled.append((row, flop))
    if strays:
        row, flop = strays[0]
        faults.append(f"{len(strays)} rows are clocked from another group than {group} (heads and tails "
                      f"{HEAD_GROUP}), the first {row['instance']} at position {row['position']} from group "
                      f"{flop['group']}")
    if mislabeled:
        row, flop = mislabeled[0]
        faults.append(f"{len(mislabeled)} rows give another group or edge than the database, the first "
                      f"{row['instance']} in group {row['group']} on the {row['edge']} edge, where the database "
                      f"has group {flop['group']} on the {flop['edge']} edge")
    return faults


def judge_chains(map_path, flops_path, rows):
    """Judge the chain map against the flops traced in the database, and return whether it failed."""
    try:
        chain_map = read_table(map_path, ["chain", "group", "position", "edge", "instance", "x_um", "y_um"],
                               "chain map")
        traced = read_table(flops_path, ["instance", "group", "edge", "latency_ns"], "flop table")
        flops = {
            flop["instance"]: {"instance": flop["instance"], "group": int(flop["group"]), "edge": flop["edge"],
                               "latency": float(flop["latency_ns"])}
            for flop in traced
        }
    except (OSError, ValueError) as error:
        print(f"stagger: FAIL {error}")
        return True
    print(f"stagger: {len(chain_map)} rows of {map_path} against {len(flops)} flops traced in {flops_path}")
    failed = False

    for fault in flop_faults(flops, rows):
        print(f"stagger: FAIL {fault}")
        failed = True

    # Every flop must sit on exactly one chain
    uses = Counter(row["instance"] for row in chain_map)
    repeated = [instance for instance, count in uses.items() if count > 1]
    missing = [instance for instance in flops if instance not in uses]
    if repeated:
        print(f"stagger: FAIL {len(repeated)} flops stand more than once in the map, the first {repeated[0]}")
        failed = True
    if missing:
        print(f"stagger: FAIL {len(missing)} flops are on no chain, the first {missing[0]}")
        failed = True

    # Every chain must run from a falling-edge head through flops of its own group to a rising-edge tail
    for chain in range(2 * GROUPS):
        chain_rows = [row for row in chain_map if int(row["chain"]) == chain]
        faults = chain_faults(chain, chain_rows, flops)
        for fault in faults:
            print(f"stagger: FAIL chain {chain}: {fault}")
        if not faults:
            print(f"stagger: chain {chain}: head, {len(chain_rows) - 2} flops of group {chain // 2} and tail: ok")
        failed = failed or bool(faults)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stagger report written by scripts/report_stagger.tcl")
    parser.add_argument("--map", help="chains.tsv written by flow/scan_chains.tcl")
    parser.add_argument("--flops", help="flop table written with the report")
    args = parser.parse_args()
    if bool(args.map) != bool(args.flops):
        parser.error("--map and --flops go together")

    print(f"stagger: reading {args.report}")
    try:
        rows, falling, faults = read_report(args.report)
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

    # Show the falling-edge flops. They switch on edges of their own, half a period from their group's, and are
    # too few to make a current step, so their gaps are not held to the 2 ns.
    for flop in falling:
        print(f"stagger: {flop['instance']} (group {flop['group']}) switches at {flop['edge']:.3f} ns, "
              f"{flop['gap']:.3f} ns from group {flop['nearest']}: falling edge, not judged")
    if falling:
        closest = min(falling, key=lambda flop: flop["gap"])
        print(f"stagger: {len(falling)} falling-edge flops, {100 * len(falling) / total:.2f}% of the flops, the "
              f"closest {closest['gap']:.3f} ns from group {closest['nearest']}")

    if args.map:
        failed = judge_chains(args.map, args.flops, rows) or failed

    print("stagger: FAIL" if failed else "stagger: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
