#!/usr/bin/env python3
"""Where the global route's overflow lies: its congestion report summed by SRAM and direction.

Reads the report that global_route -congestion_report_file writes and the SRAM boxes that scripts/grt_trial.tcl
writes (name, orientation, box in um). A grid cell belongs to an SRAM when its centre lies within one cell (7.2 um)
of the SRAM's box, else to the open core. Fails on a record that it cannot read and on an empty or missing file.
The router writes no report when no overflow is left: with --log, a missing report is read as no overflow only if
the router's log ends its final congestion table with a total overflow of 0.
"""
import argparse
import collections
import os
import re
import sys

RECORD = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\tsrcs:(.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer -")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("macros")
    parser.add_argument("--columns", action="store_true", help="also sum each SRAM's overflow by grid column")
    parser.add_argument("--log", help="the router's log, read when the report is missing")
    args = parser.parse_args()

    macros = []
    with open(args.macros) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"grt_overflow: cannot read the SRAM box line: {line.rstrip()}")
            macros.append((fields[0], fields[1], *map(float, fields[2:])))
    if not macros:
        sys.exit("grt_overflow: no SRAM boxes")

    if args.log and not os.path.exists(args.report):
        with open(args.log) as handle:
            totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", handle.read(), re.M)
        if not totals:
            sys.exit(f"grt_overflow: no report and no congestion table in {args.log}")
        if totals[-1] != "0":
            sys.exit(f"grt_overflow: no report, but {args.log} ends with {totals[-1]} units of overflow")
        print("grt_overflow: no overflow (no report; the router's log ends with a total of 0)")
        return
    with open(args.report) as handle:
        text = handle.read()
    records = RECORD.findall(text)
    expected = text.count("violation type:")
    if len(records) != expected:
        sys.exit(f"grt_overflow: read {len(records)} of {expected} records")

    total = collections.Counter()
    zero = collections.Counter()
    columns = collections.defaultdict(collections.Counter)
    for direction, _sources, capacity, _usage, overflow, x0, y0, x1, y1 in records:
        cx = (float(x0) + float(x1)) / 2
        cy = (float(y0) + float(y1)) / 2
        where = "open core"
        for name, _orient, mx0, my0, mx1, my1 in macros:
            if mx0 - 7.2 <= cx <= mx1 + 7.2 and my0 - 7.2 <= cy <= my1 + 7.2:
                where = name
                break
        total[(where, direction)] += int(overflow)
        if capacity == "0":
            zero[(where, direction)] += int(overflow)
        columns[(where, direction)][float(x0)] += int(overflow)

    print(f"grt_overflow: {len(records)} grid cells, {sum(total.values())} units, "
          f"{sum(zero.values())} in cells of no capacity")
    orient = {name: o for name, o, *_ in macros}
    for (where, direction), units in sorted(total.items(), key=lambda item: -item[1]):
        line = f"  {where} ({orient.get(where, '-')}) {direction.lower()}: {units} units, {zero[(where, direction)]} at no capacity"
        if args.columns and where != "open core":
            worst = sorted(columns[(where, direction)].items(), key=lambda item: -item[1])[:3]
            line += "; columns " + ", ".join(f"x = {x:.1f} um: {u}" for x, u in worst)
        print(line)


if __name__ == "__main__":
    main()
