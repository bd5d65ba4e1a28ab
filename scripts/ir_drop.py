#!/usr/bin/env python3
"""Static IR drop of the final layout for one workload, at 1.25 times its power, against 2% of the supply."""

import argparse
import csv
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SUPPLY_V = 1.2
POWER_FACTOR = 1.25
LIMIT_PCT = 2.0
REPORT = re.compile(r"Net\s*:\s*(\S+).*?Total power\s*:\s*(\S+) W.*?Worstcase IR drop\s*:\s*(\S+) V", re.S)


def worst_node(voltage_file, supply):
    """The node with the largest drop from its rail's supply: drop in V, instance, x and y in um"""
    worst = None
    with open(voltage_file) as table:
        for row in csv.DictReader(table, skipinitialspace=True):
            drop = abs(supply - float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ValueError(f"{voltage_file} holds no node")
    return worst


RAMP = [(0.0, (255, 255, 255)), (0.33, (255, 220, 0)), (0.66, (230, 40, 0)), (1.0, (110, 0, 0))]


def colour(level):
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return [int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(RAMP[-1][1])


def write_map(voltage_files, picture, bin_um=10.0):
    """Draw the largest drop of every 10 um square of both rails side by side, white at 0 and dark red at the worst"""
    grids = []
    for voltage_file, supply in voltage_files:
        cells = {}
        with open(voltage_file) as table:
            for row in csv.DictReader(table, skipinitialspace=True):
                key = (int(float(row["X location"]) // bin_um), int(float(row["Y location"]) // bin_um))
                cells[key] = max(cells.get(key, 0.0), abs(supply - float(row["Voltage"])))
        grids.append(cells)
    width = max(key[0] for cells in grids for key in cells) + 1
    height = max(key[1] for cells in grids for key in cells) + 1
    worst = max(value for cells in grids for value in cells.values()) or 1.0
    gap = 4
    rows = []
    for y in range(height - 1, -1, -1):
        row = bytearray([0])
        for index, cells in enumerate(grids):
            if index:
                row += bytes([255, 255, 255]) * gap
            for x in range(width):
                if (x, y) not in cells:
                    row += bytes([235, 235, 235])
                    continue
                row += bytes(colour(cells[(x, y)] / worst))
        rows.append(bytes(row))
    total_width = len(grids) * width + (len(grids) - 1) * gap

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(picture, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        image.write(chunk(b"IEND", b""))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--workload", choices=["shift", "func"], required=True)
    parser.add_argument("--activity", default="", help="VCD of the functional workload on the final netlist")
    parser.add_argument("--scope", default="", help="instance of the chip in that VCD")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics at nominal capacitance, the typical corner's; "
                        "without it the wires are estimated from placement")
    parser.add_argument("--only-pads", nargs="*", default=[], help="feed the rails at these pads alone")
    parser.add_argument("--voltages", default="", help="draw the map of VDD.voltage.csv and VSS.voltage.csv in this "
                        "folder, written by another run, and run nothing")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    supplies = {"VDD": SUPPLY_V, "VSS": 0.0}
    if args.voltages:
        files = [(Path(args.voltages) / f"{net}.voltage.csv", supplies[net]) for net in ("VDD", "VSS")]
        for (path, supply), net in zip(files, ("VDD", "VSS")):
            if not path.is_file():
                print(f"ir: FAIL, no {path}")
                return 1
            node_drop, instance, x, y = worst_node(path, supply)
            print(f"ir: {net} worst cell {instance} at ({x:.0f}, {y:.0f}) um, {1000 * node_drop:.2f} mV at 1 x")
        picture = out / f"ir_{args.workload}.png"
        worst = write_map(files, picture)
        print(f"ir: drop map in {picture}, dark red at {1000 * worst:.2f} mV")
        return 0
    if not Path(args.db).is_file():
        print(f"ir: FAIL, no database at {args.db}")
        return 1
    if args.workload == "func" and not Path(args.activity).is_file():
        print(f"ir: FAIL, the functional workload needs its activity, and {args.activity or 'none'} is not a file")
        return 1
    sdc = {"shift": "flow/constraints/shift.sdc", "func": "flow/constraints/func.sdc"}[args.workload]
    environment = dict(os.environ, IR_DB=args.db, IR_SDC=sdc, IR_WORKLOAD=args.workload, IR_ACTIVITY=args.activity,
                       IR_SCOPE=args.scope, IR_SPEF=args.spef, IR_OUT=str(out), IR_VOLTS=str(SUPPLY_V), IR_ONLY_PAD=" ".join(args.only_pads))
    for name in ("PLATFORM_DIR", "SRAM_DIR", "MACROS"):
        if name not in environment:
            print(f"ir: FAIL, {name} is not set (run through make)")
            return 1
    print(f"ir: {args.workload} workload on {args.db}, log in {out / 'ir.log'}", flush=True)
    with open(out / "ir.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/ir_drop.tcl"], cwd=ROOT,
                                env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    text = (out / "ir.log").read_text()
    if result.returncode != 0 or "[ERROR" in text:
        print(f"ir: FAIL, openroad exited with {result.returncode}; {(re.findall(r'.*ERROR.*', text) or [''])[-1]}")
        return 1
    rails = {net: (float(power), float(drop)) for net, power, drop in REPORT.findall(text)}
    if set(rails) != {"VDD", "VSS"}:
        print(f"ir: FAIL, the log reports rails {sorted(rails)}, not VDD and VSS")
        return 1

    # Scale the drop with the power: the grid is linear, so 1.25 times the current gives 1.25 times the drop
    failed = False
    for net, (power, drop) in sorted(rails.items()):
        scaled = 100.0 * POWER_FACTOR * abs(drop) / SUPPLY_V
        verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        node_drop, instance, x, y = worst_node(out / f"{net}.voltage.csv", supplies[net])
        print(f"ir: {verdict} {net}: {1000 * power:.1f} mW, worst drop {1000 * abs(drop):.2f} mV at 1 x, "
              f"{scaled:.3f}% of {SUPPLY_V} V at {POWER_FACTOR} x, limit {LIMIT_PCT}%; "
              f"worst cell {instance} at ({x:.0f}, {y:.0f}) um, {1000 * node_drop:.2f} mV")

    # Draw the drop map, VDD on the left and VSS on the right
    picture = out / f"ir_{args.workload}.png"
    worst = write_map([(out / f"{net}.voltage.csv", supplies[net]) for net in ("VDD", "VSS")], picture)
    print(f"ir: drop map in {picture}, dark red at {1000 * worst:.2f} mV")
    print("ir: FAIL" if failed else "ir: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
