#!/usr/bin/env python3
"""Static IR drop of the final layout for one workload, at 1.25 times its power, against 2% of the supply."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SUPPLY_V = 1.2
POWER_FACTOR = 1.25
LIMIT_PCT = 2.0
REPORT = re.compile(r"Net\s*:\s*(\S+).*?Total power\s*:\s*(\S+) W.*?Worstcase IR drop\s*:\s*(\S+) V", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--workload", choices=["shift", "func"], required=True)
    parser.add_argument("--activity", default="", help="VCD of the functional workload on the final netlist")
    parser.add_argument("--scope", default="", help="instance of the chip in that VCD")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only-pads", nargs="*", default=[], help="feed the rails at these pads alone")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.db).is_file():
        print(f"ir: FAIL, no database at {args.db}")
        return 1
    if args.workload == "func" and not Path(args.activity).is_file():
        print(f"ir: FAIL, the functional workload needs its activity, and {args.activity or 'none'} is not a file")
        return 1
    sdc = {"shift": "flow/constraints/shift.sdc", "func": "flow/constraints/func.sdc"}[args.workload]
    environment = dict(os.environ, IR_DB=args.db, IR_SDC=sdc, IR_WORKLOAD=args.workload, IR_ACTIVITY=args.activity,
                       IR_SCOPE=args.scope, IR_OUT=str(out), IR_VOLTS=str(SUPPLY_V), IR_ONLY_PAD=" ".join(args.only_pads))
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
        print(f"ir: {verdict} {net}: {1000 * power:.1f} mW, worst drop {1000 * abs(drop):.2f} mV at 1 x, "
              f"{scaled:.3f}% of {SUPPLY_V} V at {POWER_FACTOR} x, limit {LIMIT_PCT}%")
    print("ir: FAIL" if failed else "ir: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
