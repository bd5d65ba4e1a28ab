#!/usr/bin/env python3
"""Vertical use of a global route by area: Metal2 and Metal4 use over capacity, in bins of 40 x 60 um.

Reads the map that scripts/grt_trial.tcl writes with TRIAL_MAP=1 (layer, cell corner x and y in um, use, capacity)
and prints, for the bins whose corner lies in the box given, the summed use over the summed capacity in percent
('--' where the router gives no capacity). A cell's use counts the router's blockages. Fails on a line that it
cannot read, and on a map with no cell in the box.
"""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("map")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box
    bins = collections.defaultdict(lambda: [0, 0])
    with open(args.map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"grt_vertical_map: cannot read the line: {line.rstrip()}")
            layer, x, y, use, capacity = fields[0], float(fields[1]), float(fields[2]), int(fields[3]), int(fields[4])
            if layer not in ("Metal2", "Metal4"):
                continue
            bx, by = int(x // 40) * 40, int(y // 60) * 60
            if x0 <= bx <= x1 and y0 <= by <= y1:
                bins[(bx, by)][0] += use
                bins[(bx, by)][1] += capacity
    if not bins:
        sys.exit("grt_vertical_map: no grid cell in the box")
    xs = sorted({key[0] for key in bins})
    ys = sorted({key[1] for key in bins}, reverse=True)
    print("grt_vertical_map: Metal2 and Metal4 use in % of capacity by 40 x 60 um bin (row: y of the bin, um)")
    print("      " + " ".join(f"{x:4d}" for x in xs))
    for y in ys:
        cells = []
        for x in xs:
            use, capacity = bins[(x, y)]
            cells.append("  --" if capacity == 0 else f"{100 * use // capacity:4d}")
        print(f"{y:5d} " + " ".join(cells))


if __name__ == "__main__":
    main()
