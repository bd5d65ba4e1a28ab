#!/usr/bin/env python3
"""Build and run the unit testbenches of dispatch, context_store and packer with Verilator."""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"

BENCHES = {
    "dispatch_tb": ["rtl/dispatch.sv", "rtl/dispatch_row.sv", "rtl/dispatch_slot_choice.sv"],
    "context_store_tb": ["rtl/context_store.sv", "rtl/cells/sram_1p_256x32.sv",
                         SRAM_MODELS / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
                         SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
    "packer_tb": ["rtl/packer.sv", "rtl/cells/sram_2p_256x32.sv",
                  SRAM_MODELS / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
                  SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"],
}


def run_bench(name, lanes, build, seed):
    folder = build / f"{name}_lanes{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / source) for source in BENCHES[name]] + [str(HERE / f"{name}.sv")]
    label = f"{name} (LANES={lanes})"
    print(f"{label}: building", flush=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", f"-GLANES={lanes}", "--top-module", name, "-Mdir", str(folder / "obj"), *sources]
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if built.returncode != 0:
        print(f"{label}: FAIL, the build exited with {built.returncode}, see {folder / 'build.log'}")
        return False
    print(f"{label}: running with seed {seed}", flush=True)
    start = time.time()
    try:
        result = subprocess.run([str(folder / "obj" / f"V{name}"), f"+verilator+seed+{seed}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print(f"{label}: FAIL, time-out")
        return False
    (folder / "run.log").write_text(result.stdout)
    for line in result.stdout.splitlines():
        print(f"  {line}")
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and "PASS" in lines and "FAIL" not in " ".join(lines)
    print(f"{label}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", nargs="*", type=int, default=[4, 6, 7])
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "back" / "benches")
    arguments = parser.parse_args()
    results = [run_bench(name, lanes, arguments.build, arguments.seed)
               for name in arguments.benches for lanes in arguments.lanes]
    print("PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
