#!/usr/bin/env python3
"""Front-end unit tests"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "front"
BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "front"))
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
TIMEOUT = 300

RECEIVER = ["rtl/cells/synchronizer.sv", "rtl/sensor_fifo.sv", "rtl/sensor_rx.sv"]
STABILIZER = ["rtl/stabilizer.sv"]
VERTICAL = ["rtl/cells/sram_1p_256x64.sv", "rtl/wavelet_v.sv"]
HORIZONTAL = ["rtl/band_queue.sv", "rtl/lifting_stage.sv", "rtl/wavelet_h.sv"]
SRAM = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", SRAM_MODELS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# Bench, its vector generator, its RTL and whether it needs the SRAM model
BENCHES = {
    "stabilizer": (STABILIZER, False),
    "wavelet_h": (HORIZONTAL, False),
    "wavelet_v": (VERTICAL, True),
    "sensor_rx": (RECEIVER, False),
    "front": (RECEIVER + STABILIZER + VERTICAL + HORIZONTAL, True),
}

UNITS = {
    "sensor_rx": RECEIVER,
    "stabilizer": STABILIZER,
    "wavelet_v": VERTICAL,
    "wavelet_h": HORIZONTAL,
}


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT, cwd=cwd)
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nFAIL timed out after {TIMEOUT} s\n")
            code = 1
    return code, Path(log).read_text()


def verdict(name, code, output):
    lines = output.splitlines()
    for line in lines:
        if line.startswith("FAIL") or line.startswith("%Error"):
            print(f"[front] {name}: {line}", flush=True)
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if code != 0 or not verdicts or not verdicts[-1].startswith("PASS"):
        print(f"[front] {name}: FAIL (return code {code})", flush=True)
        return False
    print(f"[front] {name}: {verdicts[-1]}", flush=True)
    return True


def lint(unit, files):
    folder = BUILD / "lint"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL", "-Irtl", "--top-module", unit] + files
    if unit == "wavelet_v":
        command += ["-DFUNCTIONAL", "-Wno-DECLFILENAME"] + [str(path) for path in SRAM]
    code, output = run(command, folder / f"{unit}.log")
    return verdict(f"lint {unit}", code, output + ("\nPASS lint" if code == 0 else ""))


def bench(name, seed):
    files, needs_sram = BENCHES[name]
    folder = BUILD / name
    vectors = folder / "vectors"
    folder.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Generate the vectors from the reference model
    print(f"[front] {name}: vectors", flush=True)
    code, output = run([sys.executable, str(HERE / "vectors.py"), name, str(vectors), "--seed", str(seed)],
                       folder / "vectors.log")
    if code != 0:
        print(output[-2000:])
        return verdict(f"{name} vectors", code, output)

    # Build the bench
    print(f"[front] {name}: verilator build", flush=True)
    sources = [str(HERE / f"{name}_tb.sv")] + files
    if needs_sram:
        sources = ["-DFUNCTIONAL"] + [str(path) for path in SRAM] + sources
    code, output = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTH", "-Irtl",
                        "--top-module", f"{name}_tb", "-Mdir", str(folder / "obj")] + sources,
                       folder / "build.log")
    if code != 0:
        print(output[-2000:])
        return verdict(f"{name} build", code, output)

    # Run it
    print(f"[front] {name}: verilator run", flush=True)
    code, output = run([str(folder / "obj" / f"V{name}_tb"), f"+vectors={vectors}"], folder / "run.log")
    for line in output.splitlines():
        if line.startswith(f"[{name}]"):
            print(f"  {line}", flush=True)
    result = verdict(name, code, output)
    print(f"[front] {name}: {time.time() - start:.1f} s", flush=True)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", help=f"any of {', '.join(BENCHES)}; all by default")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    names = arguments.benches or list(BENCHES)
    unknown = [name for name in names if name not in BENCHES]
    if unknown:
        parser.error(f"unknown bench {', '.join(unknown)}")

    results = []
    for unit, files in UNITS.items():
        results.append(lint(unit, files))
    for name in names:
        results.append(bench(name, arguments.seed))

    if all(results):
        print(f"PASS front unit tests ({len(results)} checks)", flush=True)
        return 0
    print(f"FAIL front unit tests ({results.count(False)} of {len(results)} failed)", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
