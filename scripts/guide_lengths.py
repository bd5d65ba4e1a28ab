#!/usr/bin/env python3
"""Guide length of each net in two global routes, and the clock nets that grew most from the first to the second.

Reads two guide files (write_guides: a net's name, then boxes 'x0 y0 x1 y1 LAYER' in database units of 1 nm). A
net's guide length is the sum of the long sides of its boxes, in um; a clock net is one whose name holds 'clk' or
'clock'. Prints the clock nets' sums in both routes, the largest growths, and the sums over every net. Fails on a
line that it cannot read and on a file with no box.
"""
import argparse
import sys


def load(path):
    lengths = {}
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in "()":
                continue
            if len(fields) == 1:
                net = fields[0]
                lengths.setdefault(net, 0.0)
            elif len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                lengths[net] += max(x1 - x0, y1 - y0) / 1000.0
            else:
                sys.exit(f"guide_lengths: cannot read the line in {path}: {line.rstrip()}")
    if not any(lengths.values()):
        sys.exit(f"guide_lengths: no guide box in {path}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    clocks = [net for net in first if "clk" in net or "clock" in net]
    print(f"guide_lengths: {len(clocks)} clock nets, {sum(first[n] for n in clocks):,.1f} um in the first route, "
          f"{sum(second.get(n, 0.0) for n in clocks):,.1f} um in the second")
    growth = sorted(((second.get(n, 0.0) - first[n], n) for n in clocks), reverse=True)
    for grown, net in growth[:args.top]:
        print(f"  {net}: {first[net]:,.1f} um to {second.get(net, 0.0):,.1f} um ({grown:+,.1f} um)")
    print(f"guide_lengths: every net, {sum(first.values()):,.1f} um and {sum(second.values()):,.1f} um")


if __name__ == "__main__":
    main()
