#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

# Read the database in OpenROAD and print one JSON fact a line
DUMP = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc box {rect} { return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]] }
proc fact {kind args} { puts "FACT [json::write object kind [json::write string $kind] {*}$args]" }
proc text {value} { return [json::write string [string map {\\ {}} $value]] }
proc numbers {values} { return [json::write array {*}$values] }
package require json::write
json::write indented 0
json::write aligned 0

# Put a macro in another orientation where the caller asks, to show that the check sees it
foreach {pattern orient} $::env(CHECK_ORIENT) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set x [[$inst getBBox] xMin]
            set y [[$inst getBBox] yMin]
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        }
    }
}

fact die box [numbers [box [$block getDieArea]]]
fact core box [numbers [box [$block getCoreArea]]]
set routing {}
foreach end {Min Max} {
    set layer [[ord::get_db_tech] findRoutingLayer [$block get${end}RoutingLayer]]
    lappend routing [string tolower $end] [text [expr {$layer eq "NULL" ? "" : [$layer getName]}]]
}
fact layers {*}$routing

# Instances, with the side on which a macro's signal pins lie
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : [$master isPad] ? "pad" : [$master isCore] ? "cell" : "other"}]
    set fields [list name [text [$inst getName]] master [text [$master getName]] type [text $kind] \
        orient [text [$inst getOrient]] status [text [$inst getPlacementStatus]] box [numbers [box [$inst getBBox]]]]
    if {$kind eq "macro"} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$pin getBBox]
            set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr count
        }
        lappend fields pins [numbers [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]]
    }
    if {$kind eq "pad"} {
        set port ""
        set pin [$inst findITerm pad]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            foreach term [[$pin getNet] getBTerms] { set port [$term getName] }
        }
        lappend fields port [text $port]
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
        foreach name {SCD SCE Q} {
            set pin [$inst findITerm $name]
            set net [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}]
            lappend fields $name [text $net]
        }
    }
    fact instance {*}$fields
}

# Drivers of the nets that chains pass through, from a pin's instance to the net it drives
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set inputs {}
            foreach input [[$pin getInst] getITerms] {
                if {[[[$pin getInst] getMaster] isBlock]} break
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                    lappend inputs [[$input getMTerm] getName] [text [[$input getNet] getName]]
                }
            }
            fact driver net [text [$net getName]] instance [text [[$pin getInst] getName]] inputs [json::write object {*}$inputs]
        }
    }
    foreach term [$net getBTerms] {
        fact port_net net [text [$net getName]] port [text [$term getName]] direction [text [$term getIoType]]
    }
}

# Supply pins that reach no net, and the grid of each core supply
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            fact unconnected instance [text [$inst getName]] pin [text [[$pin getMTerm] getName]]
        }
    }
}
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    fact grid net [text $net] ok [expr {$failed ? "false" : "true"}] message [text $message]
}

# TopMetal2 shapes of the supply nets
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
            fact top_metal net [text [$net getName]] box [numbers [box $shape]]
        }
    }
}
"""


def log(message):
    print(f"check_floorplan: {message}", flush=True)


def read_settings(path):
    """Make variables of the flow's settings file, as NAME = VALUE lines."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_pad_table(path):
    """{edge: [(position, pad, cell)]} from the ring order table of the chapter Pads and test pins."""
    ring = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(west|east|north|south)\s+(\d+)\s+(\S+)\s+(sg13g2_\S+)", line)
        if match:
            ring.setdefault(match[1], []).append((int(match[2]), match[3], match[4]))
    return {edge: sorted(pads) for edge, pads in ring.items()}


def dump(database, orient):
    """The facts of one database, read in a fresh OpenROAD session."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP)
    environment = dict(os.environ, CHECK_DB=str(database), CHECK_ORIENT=" ".join(orient))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                                capture_output=True, text=True, env=environment, timeout=1800)
    finally:
        os.unlink(script.name)
    facts = [json.loads(line[5:]) for line in result.stdout.splitlines() if line.startswith("FACT ")]
    if result.returncode != 0 or not facts:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"check_floorplan: OpenROAD could not read {database}")
    return facts


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def gap(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def pin_side(macro):
    x0, y0, x1, y1 = macro["box"]
    x, y = macro["pins"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        log(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        self.failures += not ok


def check_size(check, facts, settings):
    core = facts["core"][0]["box"]
    width, height = core[2] - core[0], core[3] - core[1]
    # Fill and decap cells fill the rows after placement and are not counted
    cells = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in facts["instance"]
                if i["type"] == "cell" and not re.match(r"sg13g2_(fill|decap)_", i.get("master", "")))
    macros = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in facts["instance"] if i["type"] == "macro")
    utilization = 100.0 * (cells + macros) / (width * height)
    target = 100.0 * float(settings["UTILIZATION"])
    check.item("utilization", abs(utilization - target) <= 4.0,
               f"{utilization:.1f}% of the {width:.0f} x {height:.0f} um core ({cells:.0f} um2 cells, {macros:.0f} um2 macros), target {target:.0f}% within 4 points")
    ratio = height / width
    wanted = float(settings["ASPECT_RATIO"])
    check.item("aspect", abs(ratio - wanted) <= 0.1, f"portrait {ratio:.2f}:1, target {wanted:.1f}:1 within 0.1")


def check_macros(check, facts, settings):
    core = facts["core"][0]["box"]
    macros = [i for i in facts["instance"] if i["type"] == "macro"]
    halo, channel = float(settings["MACRO_HALO"]), float(settings["MACRO_CHANNEL"])

    # Legal: placed, inside the core, on the grid and apart
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        inside = x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3
        on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in macro["box"])
        check.item(f"legal {macro['name']}", macro["status"] in ("FIRM", "LOCKED") and inside and on_grid,
                   f"{macro['status'].lower()}, {'inside' if inside else 'outside'} the core, {'on' if on_grid else 'off'} the 5 nm grid")
    clashes = [(a["name"], b["name"]) for n, a in enumerate(macros) for b in macros[n + 1:] if overlap(a["box"], b["box"])]
    check.item("overlaps", not clashes, f"{len(clashes)} overlapping macro pairs {clashes[:3]}")

    # Orientation and pin side per the floorplan table
    lines = [m for m in macros if m["master"] == "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    contexts = [m for m in macros if m["master"] == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    two_port = [m for m in macros if m["master"] == "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    lanes = sorted([m for m in two_port if "lane" in m["name"].lower()], key=lambda m: -m["box"][3])
    fifos = [m for m in two_port if m not in lanes]
    check.item("macro count", len(lines) == 2 and len(contexts) == 1 and len(fifos) == 1 and 4 <= len(lanes) <= 7,
               f"{len(lines)} line buffers, {len(contexts)} context store, {len(lanes)} lane buffers, {len(fifos)} output FIFO")
    expected = [(m, "R90", "east") for m in lines + contexts] + [(m, "R270", "west") for m in fifos]
    expected += [(m, "R0" if n % 2 == 0 else "MX", "south" if n % 2 == 0 else "north") for n, m in enumerate(lanes)]
    for macro, orient, side in expected:
        found = pin_side(macro)
        check.item(f"orientation {macro['name']}", macro["orient"] == orient and found == side,
                   f"{macro['orient']} with pins {found}, the floorplan has {orient} with pins {side}")

    # Places: line buffers on the west edge, the FIFO on the east edge, lanes in one column between channels
    for macro in lines:
        check.item(f"place {macro['name']}", abs(macro["box"][0] - core[0]) < 1.0, f"west side at {macro['box'][0]:.2f}, core edge {core[0]:.2f}")
    for macro in fifos:
        check.item(f"place {macro['name']}", abs(macro["box"][2] - core[2]) < 1.0, f"east side at {macro['box'][2]:.2f}, core edge {core[2]:.2f}")
    if lanes:
        column = {round(m["box"][0], 2) for m in lanes}
        check.item("lane column", len(column) == 1, f"lane buffers start at x = {sorted(column)}")
        west = max((m["box"][2] for m in lines + contexts), default=core[0])
        east = min((m["box"][0] for m in fifos), default=core[2])
        left, right = min(m["box"][0] for m in lanes), max(m["box"][2] for m in lanes)
        check.item("channels", left - west >= channel - 1e-3 and east - right >= channel - 1e-3,
                   f"{left - west:.1f} um west and {east - right:.1f} um east of the lane column, at least {channel:.0f}")

    # Keep-outs: no cell within the halo of a macro
    cells = [i for i in facts["instance"] if i["type"] == "cell" and i["status"] != "NONE"]
    for macro in macros:
        near = [c["name"] for c in cells if gap(c["box"], macro["box"]) < halo - 1e-3]
        check.item(f"keep-out {macro['name']}", not near, f"{len(near)} cells within {halo:.0f} um {near[:3]}")


def check_pads(check, facts, table):
    die = facts["die"][0]["box"]
    pads = [i for i in facts["instance"] if i["type"] == "pad" and i["master"].startswith("sg13g2_IOPad")]

    def edge_of(pad):
        x0, y0, x1, y1 = pad["box"]
        distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        return min(distances, key=distances.get)

    kinds = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
    placed = {}
    for pad in pads:
        along = pad["box"][1] if edge_of(pad) in ("west", "east") else pad["box"][0]
        placed.setdefault(edge_of(pad), []).append((along, pad["port"] or kinds.get(pad["master"], pad["master"]), pad["master"]))
    check.item("pad count", len(pads) == sum(map(len, table.values())), f"{len(pads)} pads, the pad table has {sum(map(len, table.values()))}")
    for edge, rows in table.items():
        order = [(name, master) for _, name, master in sorted(placed.get(edge, []))]
        wanted = [(name, master) for _, name, master in rows]
        wrong = [f"{n + 1}: {got[0]} for {want[0]}" for n, (got, want) in enumerate(zip(order, wanted)) if got != want]
        check.item(f"pads {edge}", order == wanted, f"{len(order)} pads in the table's order" if order == wanted else
                   f"{len(order)} pads, {len(wanted)} in the table, first differences {wrong[:3]}")
    unplaced = [p["name"] for p in pads if p["status"] == "NONE"]
    check.item("pads placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")


def check_supply(check, facts):
    loose = facts.get("unconnected", [])
    check.item("supply pins", not loose, f"{len(loose)} supply pins on no net " + ", ".join(f"{u['instance']}/{u['pin']}" for u in loose[:3]))
    for grid in facts["grid"]:
        check.item(f"grid {grid['net']}", grid["ok"], "check_power_grid passes" if grid["ok"] else grid["message"].strip()[:200])

    # TopMetal2 lines over 5 um wide keep 5 um apart over a parallel run of 50 um (the kit's TM2.bR)
    shapes = [f["box"] for f in facts.get("top_metal", [])]
    close = 0
    for n, a in enumerate(shapes):
        for b in shapes[n + 1:]:
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > 5.0
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            space = max(max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3]))
            if wide and 0 < space < 5.0 - 1e-6 and max(run_x, run_y) > 50.0:
                close += 1
    check.item("TopMetal2 spacing", close == 0, f"{close} pairs of wide lines closer than 5 um over 50 um, of {len(shapes)} shapes")


def check_layers(check, facts, settings):
    low, high = settings["SIGNAL_LAYERS"].split("-")
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    check.item("signal layers", low in allowed and high == "Metal5", f"the flow routes signals on {low} to {high}, within Metal1 to Metal5 and up to Metal5")
    stored = facts["layers"][0]
    if stored["max"]:
        check.item("database layers", stored["max"] in allowed and (not stored["min"] or stored["min"] in allowed),
                   f"the database routes on {stored['min'] or '?'} to {stored['max']}")


def check_chains(check, facts):
    flops = [i for i in facts["instance"] if "SCD" in i]
    free = [f for f in flops if not f["SCD"]]
    if len(free) == len(flops):
        log(f"note chains: not stitched yet, {len(flops)} scan flops with SCD free")
        return
    check.item("chain inputs", not free, f"{len(free)} of {len(flops)} scan flops have no scan input")

    # Walk each chain back from its scan port to the scan input pad, through buffers and lockup latches
    drivers = {d["net"]: d for d in facts.get("driver", [])}
    inputs_of = {d["instance"]: d["inputs"] for d in facts.get("driver", [])}
    by_name = {i["name"]: i for i in facts["instance"]}
    seen, chains = set(), {}
    for port in facts["instance"]:
        found = re.search(r"scan_port_?\D*(\d+)", port["name"])
        if not found or not port["master"].startswith("sg13g2_buf"):
            continue
        length, start = 0, None
        net = inputs_of.get(port["name"], {}).get("A")
        for _ in range(len(flops) + 100):
            driver = drivers.get(net)
            if driver is None:
                break
            instance = by_name.get(driver["instance"], {})
            if "SCD" in instance:
                if instance["name"] in seen:
                    break
                seen.add(instance["name"])
                length += 1
                net = instance["SCD"]
            elif instance.get("master", "").startswith("sg13g2_IOPadIn"):
                start = instance["port"]
                break
            else:
                net = driver["inputs"].get("A", driver["inputs"].get("D"))
        chains[int(found[1])] = (length, start)
    for index, (length, start) in sorted(chains.items()):
        check.item(f"chain {index}", start == f"sensor_data[{index}]", f"{length} flops from {start or 'nothing'}")
    check.item("chain count", len(chains) == 8, f"{len(chains)} chains")
    check.item("chain cover", len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database to the floorplan and scan targets.")
    parser.add_argument("--db", required=True, help="placed OpenROAD database")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"), help="the flow's settings")
    parser.add_argument("--orient", nargs=2, action="append", default=[], metavar=("INSTANCE", "ORIENT"),
                        help="turn the matching macros to ORIENT before checking, to show that a wrong one fails")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    table = read_pad_table(ROOT / settings["PAD_TABLE"])
    if not table:
        raise SystemExit(f"check_floorplan: no ring order in {settings['PAD_TABLE']}")
    log(f"reading {arguments.db}")
    facts = {}
    for fact in dump(arguments.db, [word for pair in arguments.orient for word in pair]):
        facts.setdefault(fact.pop("kind"), []).append(fact)

    check = Check()
    check_size(check, facts, settings)
    check_macros(check, facts, settings)
    check_pads(check, facts, table)
    check_supply(check, facts)
    check_layers(check, facts, settings)
    check_chains(check, facts)
    log(f"{'FAIL' if check.failures else 'PASS'}: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
