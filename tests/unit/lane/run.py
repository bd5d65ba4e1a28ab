#!/usr/bin/env python3
"""Coder lane unit tests"""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "lane" / "unit"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SOURCES = [
    ROOT / "rtl" / "cells" / "sram_2p_256x32.sv",
    ROOT / "rtl" / "context_modeler.sv",
    ROOT / "rtl" / "arith_coder.sv",
    ROOT / "rtl" / "byte_former.sv",
    ROOT / "rtl" / "byte_buffer.sv",
    ROOT / "rtl" / "coder_lane.sv",
]
MACRO_MODELS = [
    PDK / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    PDK / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TIMEOUT = 1200


def run(command, log, timeout=TIMEOUT, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                env=environment)
    return result.returncode, Path(log).read_text()


def verdict(name, returncode, output):
    lines = output.splitlines()
    for line in lines:
        if line.startswith("FAIL"):
            print(f"[lane] {name}: {line}", flush=True)
    final = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if returncode != 0 or not final or not final[-1].startswith("PASS"):
        print(f"[lane] {name}: FAIL (return code {returncode})", flush=True)
        return False
    print(f"[lane] {name}: {final[-1]}", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="seed of the random blocks")
    arguments = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    missing = [path for path in SOURCES + MACRO_MODELS + [ROOT / "rtl" / "coder_tables.svh"] if not path.is_file()]
    if missing:
        print(f"[lane] FAIL missing {', '.join(str(path) for path in missing)}", flush=True)
        return 1
    results = []

    # Generate vectors from the reference model
    print(f"[lane] vectors from the model, seed {arguments.seed}", flush=True)
    vectors = BUILD / "vectors.hex"
    code, output = run([sys.executable, str(HERE / "make_vectors.py"), str(vectors), "--seed", str(arguments.seed)],
                       BUILD / "vectors.log")
    for line in output.splitlines()[:2]:
        print(f"[lane]   {line}", flush=True)
    if code != 0:
        print(output[-2000:], flush=True)
        print("[lane] FAIL vector generation", flush=True)
        return 1

    # Lint the RTL
    print("[lane] verilator lint", flush=True)
    code, output = run(["verilator", "--lint-only", "-Wall", "-DFUNCTIONAL", f"-I{ROOT / 'rtl'}",
                        "--top-module", "coder_lane", str(HERE / "lint.vlt")]
                       + [str(path) for path in SOURCES + MACRO_MODELS], BUILD / "lint.log")
    results.append(verdict("lint", code, output + ("\nPASS lint" if code == 0 else "")))
    if code != 0:
        print(output[-3000:], flush=True)

    # Build and run the bench
    print("[lane] verilator build", flush=True)
    code, output = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-DFUNCTIONAL",
                        f"-I{ROOT / 'rtl'}", "--top-module", "coder_lane_tb", "-Mdir", str(BUILD / "verilator"),
                        str(HERE / "lint.vlt"), str(HERE / "coder_lane_tb.sv")] + [str(path) for path in SOURCES + MACRO_MODELS],
                       BUILD / "verilator_build.log")
    if code != 0:
        print(output[-3000:], flush=True)
        results.append(verdict("verilator build", code, output))
    else:
        print("[lane] verilator run", flush=True)
        code, output = run([str(BUILD / "verilator" / "Vcoder_lane_tb"), f"+vectors={vectors}"],
                           BUILD / "verilator_run.log")
        for line in output.splitlines():
            if line.startswith(("coder lane bench", "  block")):
                print(f"[lane]   {line}", flush=True)
        results.append(verdict("verilator bench", code, output))

    # Build and run the bench in Icarus, which also shows unknown values the two-state run hides
    print("[lane] icarus build", flush=True)
    code, output = run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{ROOT / 'rtl'}", "-s", "coder_lane_tb",
                        "-o", str(BUILD / "coder_lane_tb.vvp"), str(HERE / "coder_lane_tb.sv")]
                       + [str(path) for path in SOURCES + MACRO_MODELS], BUILD / "icarus_build.log")
    if code != 0:
        print(output[-3000:], flush=True)
        results.append(verdict("icarus build", code, output))
    else:
        print("[lane] icarus run", flush=True)
        code, output = run(["vvp", "-n", str(BUILD / "coder_lane_tb.vvp"), f"+vectors={vectors}"],
                           BUILD / "icarus_run.log")
        results.append(verdict("icarus bench", code, output))

    if all(results):
        print("PASS coder lane unit tests", flush=True)
        return 0
    print("FAIL coder lane unit tests", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
