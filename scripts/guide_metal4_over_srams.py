#!/usr/bin/env python3
"""Nets whose global-route guide runs on Metal4 across an SRAM: a guide box that lies inside the SRAM along its long
side, not in a grid cell across the SRAM's end, and that reaches more than 40 um into it along its short side, which no
box at its pin edge does.

Reads a guide file (write_guides: a net's name, then boxes 'x0 y0 x1 y1 LAYER' in database units of 1 nm) and the
SRAM boxes that scripts/grt_trial.tcl writes (name, orientation, box in um). Prints each SRAM's count of such nets
with three of their names, and the total. Fails on a box line that it cannot read and on a file with no box.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("macros")
    args = parser.parse_args()
    srams = []
    with open(args.macros) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"guide_metal4_over_srams: cannot read the SRAM box line: {line.rstrip()}")
            srams.append((fields[0], *map(float, fields[2:])))
    net = None
    boxes = 0
    across = {}
    with open(args.guide) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in "()":
                continue
            if len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"guide_metal4_over_srams: cannot read the guide line: {line.rstrip()}")
            boxes += 1
            if fields[4] != "Metal4":
                continue
            x0, y0, x1, y1 = (int(value) / 1000.0 for value in fields[:4])
            for name, sx0, sy0, sx1, sy1 in srams:
                overlap_x = min(x1, sx1) - max(x0, sx0)
                overlap_y = min(y1, sy1) - max(y0, sy0)
                wide = sx1 - sx0 > sy1 - sy0
                depth = overlap_y if wide else overlap_x
                # Along the long side the box lies wholly inside: a grid cell across the SRAM's edge has free tracks
                inside = (sx0 <= x0 and x1 <= sx1) if wide else (sy0 <= y0 and y1 <= sy1)
                if inside and depth > 40.0:
                    across.setdefault(name, set()).add(net)
    if boxes == 0:
        sys.exit("guide_metal4_over_srams: no guide box")
    for name in sorted(across):
        print(f"{len(across[name])} nets across {name}: {' '.join(sorted(across[name])[:3])}")
    print(f"guide_metal4_over_srams: {len(set().union(*across.values())) if across else 0} nets on Metal4 across an SRAM")


if __name__ == "__main__":
    main()
