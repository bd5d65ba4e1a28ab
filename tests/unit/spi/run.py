#!/usr/bin/env python3
"""SPI register unit tests"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "top" / "unit_spi"))
BENCH = ROOT / "tests" / "unit" / "spi" / "spi_regs_tb.sv"
SOURCES = [
    ROOT / "rtl" / "cells" / "synchronizer.sv",
    ROOT / "rtl" / "cells" / "reset_synchronizer.sv",
    ROOT / "rtl" / "spi_regs.sv",
]
TIMEOUT = 120


def include_directory():
    # Take the generated defaults from rtl/, or from a directory given for a
    # checkout in which the generator has not run yet
    override = os.environ.get("STABILIZER_DEFAULTS_DIR")
    directory = Path(override) if override else ROOT / "rtl"
    if not (directory / "stabilizer_defaults.svh").is_file():
        sys.exit(f"FAIL no stabilizer_defaults.svh in {directory}")
    print(f"[spi] stabilizer defaults from {directory}", flush=True)
    return directory


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    return result.returncode, Path(log).read_text()


def passed(name, returncode, output):
    verdicts = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in output.splitlines():
        if line.startswith("FAIL"):
            print(f"[spi] {name}: {line}", flush=True)
    if returncode != 0 or len(verdicts) == 0 or not verdicts[-1].startswith("PASS"):
        print(f"[spi] {name}: FAIL (return code {returncode})", flush=True)
        return False
    print(f"[spi] {name}: {verdicts[-1]}", flush=True)
    return True


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    include = include_directory()
    files = [str(BENCH)] + [str(path) for path in SOURCES]
    results = []

    # Lint the RTL
    print("[spi] verilator lint", flush=True)
    code, output = run(["verilator", "--lint-only", "-Wall", f"-I{include}", "--top-module", "spi_regs"]
                       + [str(path) for path in SOURCES], BUILD / "lint.log")
    results.append(passed("lint", code, output + ("\nPASS lint" if code == 0 else "")))

    # Build and run in Verilator
    print("[spi] verilator build", flush=True)
    code, output = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTH", "--x-initial", "unique",
                        f"-I{include}", "--top-module", "spi_regs_tb", "-Mdir", str(BUILD / "verilator")]
                       + files, BUILD / "verilator_build.log")
    if code != 0:
        print(output[-2000:])
        results.append(passed("verilator build", code, output))
    else:
        # Run from zeros, from all ones and from three random starts
        starts = [("zeros", []), ("ones", ["+verilator+rand+reset+1"])]
        starts += [(f"random {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]) for seed in (1, 2, 3)]
        for name, arguments in starts:
            print(f"[spi] verilator run from {name}", flush=True)
            log = BUILD / f"verilator_run_{name.replace(' ', '_')}.log"
            code, output = run([str(BUILD / "verilator" / "Vspi_regs_tb")] + arguments, log)
            results.append(passed(f"verilator from {name}", code, output))

    # Build and run in Icarus
    print("[spi] icarus build", flush=True)
    code, output = run(["iverilog", "-g2012", f"-I{include}", "-s", "spi_regs_tb", "-o", str(BUILD / "spi_regs_tb.vvp")]
                       + files, BUILD / "icarus_build.log")
    if code != 0:
        print(output[-2000:])
        results.append(passed("icarus build", code, output))
    else:
        print("[spi] icarus run", flush=True)
        code, output = run(["vvp", "-n", str(BUILD / "spi_regs_tb.vvp")], BUILD / "icarus_run.log")
        results.append(passed("icarus", code, output))

    if all(results):
        print("PASS spi unit tests", flush=True)
        return 0
    print("FAIL spi unit tests", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
