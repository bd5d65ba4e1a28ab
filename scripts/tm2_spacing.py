#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (the kit's TM2.bR) in a GDS."""

import argparse
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RULE = "TM2 wide spacing"
ROOT = Path(__file__).resolve().parents[1]


def write_bad_layout(path):
    """Two TopMetal2 lines 6 um wide and 100 um long, 3 um apart, which the rule must flag."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.Box(0, 0, 6000, 100000))
    top.shapes(metal).insert(db.Box(9000, 0, 15000, 100000))
    layout.write(str(path))


def count_markers(report):
    if not report.is_file():
        return None
    root = ElementTree.parse(report).getroot()
    return sum(1 for item in root.iter("item") if (item.findtext("category") or "").strip("'\"") == RULE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--topcell", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad-case", action="store_true", help="check a made-up layout that breaks the rule")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gds = args.gds
    if args.bad_case:
        gds = str(out / "tm2_bad.gds")
        write_bad_layout(gds)
        args.topcell = "tm2_bad"
    if not gds or not Path(gds).is_file():
        print(f"tm2 spacing: FAIL, no layout at {gds}")
        return 1

    # Run the spacing script on TopMetal2
    report = (out / "tm2_spacing.lyrdb").resolve()
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(ROOT / "scripts" / "tm2_spacing.drc"), "-rd", f"input={gds}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={report}"]
    print(f"tm2 spacing: {gds}", flush=True)
    with open(out / "drc.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=7200)
    text = (out / "drc.log").read_text()
    if result.returncode != 0 or "tm2 spacing:" not in text:
        print(f"tm2 spacing: FAIL, klayout exited with {result.returncode}, see {out / 'drc.log'}")
        return 1
    markers = count_markers(report)
    if markers is None:
        print("tm2 spacing: FAIL, the script wrote no report")
        return 1
    print(f"tm2 spacing: {markers} {RULE} markers (5 um between TopMetal2 lines where one is wider than 5 um "
          f"and they run side by side for over 50 um)")
    print("tm2 spacing: PASS" if markers == 0 else "tm2 spacing: FAIL")
    return 0 if markers == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
