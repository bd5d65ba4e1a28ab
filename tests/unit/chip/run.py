#!/usr/bin/env python3
"""Chip top and cell wrapper unit tests"""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("UNIT_BUILD", ROOT / "build" / "top" / "unit_chip"))
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
TESTS = ROOT / "tests" / "unit" / "chip"
OWN_FILES = ("rtl/cells/", "rtl/spi_regs.sv", "rtl/kerikeri_core.sv", "rtl/kerikeri_chip.sv")
TIMEOUT = 300

SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
]
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]


def say(text):
    print(f"[chip] {text}", flush=True)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT, cwd=ROOT)
    return result.returncode, Path(log).read_text()


def verdict(name, returncode, output):
    lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in lines:
        if line.startswith("FAIL"):
            say(f"{name}: {line}")
    if returncode != 0 or not lines or not lines[-1].startswith("PASS"):
        say(f"{name}: FAIL (return code {returncode})")
        return False
    say(f"{name}: {lines[-1]}")
    return True


def rtl_files():
    return sorted(str(path) for path in (ROOT / "rtl" / "cells").glob("*.sv")) + \
        sorted(str(path) for path in (ROOT / "rtl").glob("*.sv"))


def library_arguments(flag):
    arguments = []
    for path in CELL_MODELS + SRAM_MODELS:
        arguments += [flag, str(path)]
    return arguments


def io_models():
    # Derive the pad models from Liberty, whose pad pins have a direction
    target = BUILD / "io_models.v"
    code, output = run(["yosys", "-q", "-p", f"read_liberty {LIBERTY[1]}; write_verilog -noattr {target}"],
                       BUILD / "io_models.log")
    if code != 0 or not target.is_file():
        say("pad models from Liberty: FAIL")
        print(output[-2000:])
        return None
    return target


def cells_icarus():
    # Simulate the wrappers with the kit's own cell models
    say("cells_tb in icarus")
    image = BUILD / "cells_tb.vvp"
    code, output = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "cells_tb", "-o", str(image),
                        str(TESTS / "cells_tb.sv")] + sorted(str(path) for path in (ROOT / "rtl" / "cells").glob("*.sv"))
                       + library_arguments("-l"), BUILD / "cells_icarus_build.log")
    if code != 0:
        print(output[-2000:])
        return verdict("cells_tb icarus build", code, output)
    code, output = run(["vvp", "-n", str(image)], BUILD / "cells_icarus_run.log")
    return verdict("cells_tb icarus", code, output)


def chip_verilator(pad_models):
    # Simulate the chip top with the kit models and the pad models from Liberty
    say("chip_tb in verilator")
    directory = BUILD / "chip_tb"
    code, output = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-Irtl", "--top-module", "chip_tb",
                        "-Mdir", str(directory), str(TESTS / "chip_tb.sv")] + rtl_files()
                       + ["-v", str(pad_models)] + library_arguments("-v"), BUILD / "chip_verilator_build.log")
    if code != 0:
        print(output[-3000:])
        return verdict("chip_tb verilator build", code, output)
    code, output = run([str(directory / "Vchip_tb")], BUILD / "chip_verilator_run.log")
    return verdict("chip_tb verilator", code, output)


def lint(pad_models):
    # Lint the chip and hold the files of this unit to no warning at all
    say("verilator lint of kerikeri_chip")
    code, output = run(["verilator", "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "-Irtl",
                        "--top-module", "kerikeri_chip"] + rtl_files() + ["-v", str(pad_models)]
                       + library_arguments("-v"), BUILD / "lint.log")
    messages = [line for line in output.splitlines() if line.startswith("%")]
    errors = [line for line in messages if line.startswith("%Error") and "due to" not in line]
    own = [line for line in messages if any(name in line for name in OWN_FILES)]
    others = [line for line in messages if line.startswith("%Warning") and line not in own]
    for line in errors + own:
        say(f"lint: {line}")
    say(f"lint: {len(others)} warnings in other units' files")
    if errors or own:
        say("lint: FAIL")
        return False
    say("lint: PASS")
    return True


def elaborate():
    # Elaborate in Yosys and count the kit cells
    say("yosys read_slang of kerikeri_chip")
    script = BUILD / "elaborate.ys"
    lines = [f"read_liberty -lib {path}" for path in LIBERTY]
    lines.append("read_slang -I rtl --top kerikeri_chip " + " ".join(rtl_files()))
    lines.append("hierarchy -check -top kerikeri_chip")
    lines.append("flatten")
    lines.append("opt_clean")
    lines.append("stat")
    script.write_text("\n".join(lines) + "\n")
    code, output = run(["yosys", "-q", "-l", str(BUILD / "elaborate.log"), str(script)], BUILD / "elaborate.out")
    output = (BUILD / "elaborate.log").read_text() if (BUILD / "elaborate.log").is_file() else output
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+((?:sg13g2|RM_IHPSG13)\w+)\s*$", output, re.M):
        counts[match.group(2)] = int(match.group(1))
    pads = sum(count for name, count in counts.items() if name.startswith("sg13g2_IOPad"))
    srams = sum(count for name, count in counts.items() if name.startswith("RM_IHPSG13"))
    for name, count in sorted(counts.items()):
        say(f"elaborate: {count:4d} {name}")
    wanted = {"pads": (pads, 64), "SRAM macros": (srams, 10), "scan ports": (counts.get("sg13g2_buf_1", 0), 8),
              "delay cells": (counts.get("sg13g2_dlygate4sd3_1", 0), 75)}
    good = code == 0
    for name, (seen, expected) in wanted.items():
        if seen != expected:
            say(f"elaborate: {seen} {name}, expected {expected}")
            good = False
    say("elaborate: PASS" if good else f"elaborate: FAIL (return code {code})")
    return good


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    results = []
    pad_models = io_models()
    results.append(pad_models is not None)
    results.append(cells_icarus())
    if pad_models is not None:
        results.append(lint(pad_models))
        results.append(chip_verilator(pad_models))
    results.append(elaborate())
    if all(results):
        print("PASS chip unit tests", flush=True)
        return 0
    print("FAIL chip unit tests", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
