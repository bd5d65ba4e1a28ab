#!/usr/bin/env python3
"""Sum the lines of scripts/wire_estimate.tcl by the estimated wire capacitance of each net.

A net without an estimate (the guides of the routed database miss some of its pins) is counted apart. Clock nets,
named clknet*, get a row of their own. The script fails on a line that it cannot read or on an empty file.
"""
import statistics
import sys

BINS = [(2, 10), (10, 30), (30, 60), (60, 100), (100, 1000)]


def main(path):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                name, estimate, extracted, pins = fields[0], float(fields[1]) * 1e15, float(fields[2]) * 1e15, int(fields[3])
            except (IndexError, ValueError):
                print(f"wire estimate: FAIL line {number} unreadable: {line.strip()}")
                return 1
            rows.append((name, estimate, extracted, pins))
    if not rows:
        print("wire estimate: FAIL no nets")
        return 1
    missing = [row for row in rows if row[1] == 0 and row[2] > 20]
    print(f"nets {len(rows)}, without an estimate but over 20 fF extracted {len(missing)}")
    print("estimate (fF)   nets    median ratio   10% / 90%     sum ratio")
    for low, high in BINS:
        chosen = [r for r in rows if low <= r[1] < high and r[2] > 0 and not r[0].startswith("clknet")]
        if not chosen:
            continue
        ratios = sorted(r[2] / r[1] for r in chosen)
        total = sum(r[2] for r in chosen) / sum(r[1] for r in chosen)
        print(f"{low:4d} to {high:4d}  {len(chosen):6d}   {statistics.median(ratios):6.2f}       "
              f"{ratios[len(ratios) // 10]:4.2f} / {ratios[9 * len(ratios) // 10]:4.2f}   {total:6.2f}")
    clocks = [r for r in rows if r[0].startswith("clknet") and r[1] > 2 and r[2] > 0]
    if clocks:
        ratios = sorted(r[2] / r[1] for r in clocks)
        total = sum(r[2] for r in clocks) / sum(r[1] for r in clocks)
        print(f"clock nets    {len(clocks):6d}   {statistics.median(ratios):6.2f}       "
              f"{ratios[len(ratios) // 10]:4.2f} / {ratios[9 * len(ratios) // 10]:4.2f}   {total:6.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
