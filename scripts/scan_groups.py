#!/usr/bin/env python3
"""Stagger group shares of the scan chains"""

import argparse
import csv
import re
import sys
from collections import Counter

SHARE_LIMIT = 0.30
PLAN_SHARE = 0.27
LANE = re.compile(r"^u_core\.u_lane\\?\[(\d+)\\?\]\.")
BUFFER = re.compile(r"^u_core\.u_lane\\?\[\d+\\?\]\.u_coder_lane\.u_buffer\.")
UNIT = re.compile(r"^u_core\.([^.\\]+)")
END = re.compile(r"^scan_(head|tail)_\d+$")


def unit_of(instance):
    if END.match(instance):
        return "chain heads and tails"
    lane = LANE.match(instance)
    if lane and BUFFER.match(instance):
        return f"u_lane[{lane.group(1)}] byte buffer"
    if lane:
        return f"u_lane[{lane.group(1)}]"
    unit = UNIT.match(instance)
    return unit.group(1) if unit else instance


def read_map(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    expected = {"chain", "group", "position", "edge", "instance", "x_um", "y_um"}
    if not rows or set(rows[0]) != expected:
        sys.exit(f"scan groups: {path} is not a chain map with columns {sorted(expected)}")
    return rows


def lane_groups(lanes, group_0, group_1):
    """The RTL's lane_group(): the highest lanes go to group 0, the next to group 1, the rest to group 2."""
    groups = {}
    for lane in range(lanes):
        if lane >= lanes - group_0:
            groups[lane] = 0
        elif lane >= lanes - group_0 - group_1:
            groups[lane] = 1
        else:
            groups[lane] = 2
    return groups


def chain_faults(rows):
    """Faults of one chain's order: its positions, a head first, a tail last and neither between."""
    faults = []
    rows = sorted(rows, key=lambda row: int(row["position"]))
    if [int(row["position"]) for row in rows] != list(range(len(rows))):
        faults.append("positions are not 0 to the chain's length")
    if len(rows) < 3:
        return faults + [f"only {len(rows)} rows"]
    head, tail = rows[0], rows[-1]
    if not (head["instance"].startswith("scan_head_") and head["edge"] == "falling"):
        faults.append(f"starts at {head['instance']} ({head['edge']} edge), not at a falling-edge head")
    if not (tail["instance"].startswith("scan_tail_") and tail["edge"] == "rising"):
        faults.append(f"ends at {tail['instance']} ({tail['edge']} edge), not at a rising-edge tail")
    ends = [row for row in rows[1:-1] if END.match(row["instance"])]
    if ends:
        faults.append(f"{len(ends)} heads or tails stand between its ends, the first {ends[0]['instance']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_map", help="chains.tsv written by flow/scan_chains.tcl")
    args = parser.parse_args()

    rows = read_map(args.chain_map)
    total = len(rows)
    print(f"scan groups: {total} flops in {args.chain_map}, chain heads and tails included")

    # Count flops by group, chain and unit
    by_group = Counter(int(row["group"]) for row in rows)
    by_chain = Counter(int(row["chain"]) for row in rows)
    by_unit = Counter()
    unit_group = {}
    for row in rows:
        unit = unit_of(row["instance"])
        by_unit[unit] += 1
        unit_group.setdefault(unit, set()).add(int(row["group"]))

    # A chain shifts one bit a cycle through every row but its head, which takes the tester's bit half a cycle
    # after it is driven
    print("chain  group  rows  shift_cycles")
    for chain in sorted(by_chain):
        print(f"{chain:5d}  {chain // 2:5d}  {by_chain[chain]:4d}  {by_chain[chain] - 1:12d}")
    print("group  flops  share")
    for group in range(4):
        print(f"{group:5d}  {by_group[group]:5d}  {100.0 * by_group[group] / total:5.1f}%")
    print("unit                              flops  groups")
    for unit in sorted(by_unit):
        print(f"{unit:32s}  {by_unit[unit]:5d}  {','.join(str(group) for group in sorted(unit_group[unit]))}")

    # Try every lane split with the other units where they are
    lane_count = {int(LANE.match(row["instance"]).group(1)) for row in rows if LANE.match(row["instance"])}
    lanes = len(lane_count)
    lane_flops = {lane: by_unit[f"u_lane[{lane}]"] for lane in range(lanes)}
    fixed = Counter(by_group)
    for lane in range(lanes):
        for group in unit_group[f"u_lane[{lane}]"]:
            fixed[group] -= lane_flops[lane]
    options = []
    for group_0 in range(lanes + 1):
        for group_1 in range(lanes + 1 - group_0):
            counts = Counter(fixed)
            for lane, group in lane_groups(lanes, group_0, group_1).items():
                counts[group] += lane_flops[lane]
            worst = max(counts[group] for group in range(4)) / total
            options.append((worst, group_0, group_1, [counts[group] for group in range(4)]))
    options.sort()
    print(f"lane splits for LANES = {lanes}, byte buffers and other units held in their groups")
    print("GROUP_0_LANES  GROUP_1_LANES  group shares                   largest")
    for worst, group_0, group_1, counts in options[:6]:
        shares = "  ".join(f"{100.0 * count / total:5.1f}%" for count in counts)
        print(f"{group_0:13d}  {group_1:13d}  {shares}  {100.0 * worst:5.1f}%")
    fitting = [option for option in options if option[0] <= SHARE_LIMIT]
    if fitting:
        print(f"scan groups: {len(fitting)} lane splits keep every group within {100 * SHARE_LIMIT:.0f}%, "
              f"{sum(option[0] <= PLAN_SHARE for option in fitting)} within the plan's {100 * PLAN_SHARE:.0f}%")
    else:
        best = options[0]
        print(f"scan groups: no lane split keeps every group within {100 * SHARE_LIMIT:.0f}%. The closest, "
              f"GROUP_0_LANES = {best[1]} and GROUP_1_LANES = {best[2]}, leaves {100 * best[0]:.1f}%, so another "
              f"unit than a lane must change group.")

    # Judge the groups as stitched
    failed = False
    for group in range(4):
        share = by_group[group] / total
        if share > SHARE_LIMIT:
            print(f"scan groups: FAIL group {group} holds {100.0 * share:.1f}% of the flops, over {100 * SHARE_LIMIT:.0f}%")
            failed = True
        elif share > PLAN_SHARE:
            print(f"scan groups: group {group} holds {100.0 * share:.1f}% of the flops, over the plan's "
                  f"{100 * PLAN_SHARE:.0f}% but within {100 * SHARE_LIMIT:.0f}%")
    if len(by_group) != 4 or any(by_chain[chain] == 0 for chain in range(8)):
        print("scan groups: FAIL a group or chain is empty")
        return 1

    # Judge the order of each chain. The group column is the stitcher's own label, so which group clocks each flop
    # is judged by scripts/check_stagger.py against the database instead.
    for chain in range(8):
        faults = chain_faults([row for row in rows if int(row["chain"]) == chain])
        for fault in faults:
            print(f"scan groups: FAIL chain {chain}: {fault}")
        failed = failed or bool(faults)
    if failed:
        return 1
    print("scan groups: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
