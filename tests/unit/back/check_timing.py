#!/usr/bin/env python3
"""Synthesize dispatch, context_store and packer alone and time them at the slow corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBS = [PDK / "sg13g2_sram" / "lib" / f"{macro}_slow_1p08V_125C.lib"
             for macro in ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]

UNITS = {
    "dispatch": ["rtl/dispatch.sv", "rtl/dispatch_row.sv", "rtl/dispatch_slot_choice.sv"],
    "context_store": ["rtl/context_store.sv", "rtl/cells/sram_1p_256x32.sv"],
    "packer": ["rtl/packer.sv", "rtl/cells/sram_2p_256x32.sv"],
}

TARGET_SLACK = 0.6


def run(command, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        print(f"  FAIL: {command[0]} exited with {result.returncode}, see {log}")
        return False
    return True


def check_unit(unit, lanes, boundary, build):
    folder = build / f"{unit}_lanes{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.update({
        "UNIT_TOP": unit,
        "UNIT_DIR": str(folder),
        "UNIT_LANES": str(lanes),
        "UNIT_FILES": " ".join(str(ROOT / name) for name in UNITS[unit]),
        "CELL_LIB": str(CELL_LIB),
        "SRAM_LIBS": " ".join(str(lib) for lib in SRAM_LIBS),
        "SCAN_MAP": str(ROOT / "flow" / "scan_map.v"),
        "ADDER_MAP": str(FLOW_HOME / "platforms" / "common" / "lcu_kogge_stone.v"),
        "ABC_SCRIPT": str(FLOW_HOME / "scripts" / "abc_area.script"),
        "BOUNDARY_DELAY": str(boundary),
        "OMP_NUM_THREADS": "1",
    })
    print(f"{unit} (LANES={lanes}): synthesizing")
    if not run(["yosys", "-q", "-c", str(HERE / "synth_unit.tcl")], folder / "synth.log", environment):
        return False
    stat = (folder / "stat.txt").read_text()
    cells = re.search(r"^\s+(\d+)\s+[\d.E+]+\s+cells$", stat, re.M) or re.search(r"Number of cells:\s+(\d+)", stat)
    area = re.search(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", stat)
    flops = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+[\d.E+]*\s*sg13g2_sdfrbpq?_1$", stat, re.M))
    if not cells or not area:
        print(f"  FAIL: cannot read the cell count from {folder / 'stat.txt'}")
        return False
    print(f"  cells {cells.group(1)}, flops {flops}, area {float(area.group(1)):.0f} um2")
    print(f"{unit} (LANES={lanes}): timing at 7.5 ns, boundary delay {boundary} ns")
    if not run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "timing_unit.tcl")],
               folder / "timing.log", environment):
        return False
    report = (folder / "timing.log").read_text()
    worst = re.search(r"^wns (?:max )?(-?[\d.]+)", report, re.M)
    if not worst:
        print(f"  FAIL: no worst slack in {folder / 'timing.log'}")
        return False
    slack = float(worst.group(1))
    unconstrained = "No paths found" in report
    # report_wns prints 0 when nothing fails; take the first reported slack
    first = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)
    if first:
        slack = float(first.group(1))
    verdict = "PASS" if first and not unconstrained and slack >= TARGET_SLACK else "FAIL"
    print(f"  worst slack {slack:+.3f} ns against +{TARGET_SLACK} ns: {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", nargs="*", default=list(UNITS))
    parser.add_argument("--lanes", nargs="*", type=int, default=[6])
    parser.add_argument("--boundary", type=float, default=1.5,
                        help="input and output delay taken by the neighbour units, ns")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "back" / "timing")
    arguments = parser.parse_args()
    results = []
    for unit in arguments.units:
        for lanes in arguments.lanes:
            results.append(check_unit(unit, lanes, arguments.boundary, arguments.build))
    passed = all(results)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
