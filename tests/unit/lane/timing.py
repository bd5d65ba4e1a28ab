#!/usr/bin/env python3
"""Synthesize the coder lane alone and time it at the slow corner."""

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
SRAM_LIB = PDK / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
ADDER_MAP = FLOW_HOME / "platforms" / "common" / "lcu_kogge_stone.v"
ABC_SCRIPT = FLOW_HOME / "scripts" / "abc_area.script"
LANE_FILES = [
    "rtl/cells/sram_2p_256x32.sv",
    "rtl/context_modeler.sv",
    "rtl/arith_coder.sv",
    "rtl/byte_former.sv",
    "rtl/byte_buffer.sv",
    "rtl/coder_lane.sv",
]
TARGET_SLACK = 0.6

# Every flop becomes a scan flop with its scan input tied off until stitching
SCAN_MAP = """\
module sg13g2_dfrbp_1 (input D, input CLK, input RESET_B, output Q, output Q_N);
    sg13g2_sdfrbp_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q), .Q_N(Q_N));
endmodule

module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);
    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q));
endmodule
"""


def run(command, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    if result.returncode != 0:
        print(f"[lane timing] FAIL: {command[0]} exited with {result.returncode}, see {log}", flush=True)
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--boundary", type=float, default=1.5,
                        help="input and output delay taken by the neighbour units, ns")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "lane" / "timing")
    arguments = parser.parse_args()

    missing = [path for path in [CELL_LIB, SRAM_LIB, ADDER_MAP, ABC_SCRIPT] + [ROOT / name for name in LANE_FILES]
               if not path.is_file()]
    if missing:
        print(f"[lane timing] FAIL: missing {', '.join(str(path) for path in missing)}", flush=True)
        return 1
    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)
    (build / "scan_map.v").write_text(SCAN_MAP)
    environment = dict(os.environ)
    environment.update({
        "LANE_TOP": "coder_lane",
        "LANE_BUILD": str(build),
        "LANE_FILES": " ".join(str(ROOT / name) for name in LANE_FILES),
        "RTL_DIR": str(ROOT / "rtl"),
        "CELL_LIB": str(CELL_LIB),
        "SRAM_LIB": str(SRAM_LIB),
        "ADDER_MAP": str(ADDER_MAP),
        "ABC_SCRIPT": str(ABC_SCRIPT),
        "BOUNDARY_DELAY": str(arguments.boundary),
        "OMP_NUM_THREADS": "2",
    })

    # Synthesize
    print("[lane timing] synthesizing coder_lane", flush=True)
    if not run(["yosys", "-q", "-c", str(HERE / "synth.tcl")], build / "synth.log", environment):
        return 1
    stat = (build / "stat.txt").read_text()
    cells = re.search(r"^\s+(\d+)\s+[\d.E+]+\s+cells$", stat, re.M) or re.search(r"Number of cells:\s+(\d+)", stat)
    area = re.search(r"Chip area for (?:top )?module.*?:\s+([\d.]+)", stat)
    flops = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+[\d.E+]*\s*sg13g2_sdfrbpq?_1$", stat, re.M))
    gates = sum(int(count) for count in re.findall(r"^\s+(\d+)\s+[\d.E+]*\s*sg13g2_slgcp_1$", stat, re.M))
    if not cells or not area or flops == 0:
        print(f"[lane timing] FAIL: cannot read the cell count from {build / 'stat.txt'}", flush=True)
        return 1
    print(f"[lane timing] cells {cells.group(1)} (one SRAM macro), scan flops {flops}, clock gates {gates}, "
          f"area {float(area.group(1)):.0f} um2 with the macro", flush=True)

    # Time
    print(f"[lane timing] timing at 7.5 ns, boundary delay {arguments.boundary} ns", flush=True)
    if not run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HERE / "timing.tcl")],
               build / "timing.log", environment):
        return 1
    report = (build / "timing.log").read_text()
    sections = {}
    for name in ("SRAM read", "logic", "boundary", "worst"):
        text = report.split(f"== {name}")[-1].split("\n== ")[0]
        sections[name] = [float(value) for value in re.findall(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
        if not sections[name]:
            print(f"[lane timing] FAIL: no {name} slack in {build / 'timing.log'}", flush=True)
            return 1
    for name in ("SRAM read", "logic", "boundary"):
        print(f"[lane timing] worst {name} slack {min(sections[name]):+.3f} ns", flush=True)
    if re.search(r"^max (slew|capacitance)", report, re.M):
        print("[lane timing] FAIL: slew or capacitance over the library limit", flush=True)
        return 1
    worst = min(sections["worst"])
    print(f"[lane timing] worst slack {worst:+.3f} ns against +{TARGET_SLACK} ns", flush=True)
    if worst >= TARGET_SLACK:
        print("PASS coder lane timing", flush=True)
        return 0
    print("FAIL coder lane timing", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
