# Kerikeri ECO route of what the repairs changed
source flow/setup.tcl

# Load the repaired database with the functional constraints
read_db $::env(ECO_IN_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Find the cells that the repairs added, resized or moved
set before [dict create]
set file [open $out/before.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $file
proc changed_insts {block before} {
    set insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        lappend insts $inst
    }
    return $insts
}

# Open the global routes for change. The repairs ran in sessions of their own, so reconnect every pin of a changed
# cell, which marks its nets for the incremental route.
source flow/pad_keepout.tcl
global_route -start_incremental -allow_congestion
foreach inst [changed_insts $block $before] {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $pin disconnect
            $pin connect $net
        }
    }
}

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Unroute every net of a cell that was added, resized or moved
set touched [dict create]
set changed [changed_insts $block $before]
foreach inst $changed {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets unrouted for the new route"
global_route -end_incremental -allow_congestion

# Signal nets with two pins or more and no wire, and, where unguided is 1, no guide either
proc open_nets {block unguided} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL" && !($unguided && [llength [$net getGuides]] > 0)} {
            lappend nets $net
        }
    }
    return $nets
}

# The incremental global route leaves some new nets of the repair sessions without a guide, and the detailed router
# then leaves them open: 146 in a trial, each from a hold or scan delay cell to its load. Give each such net a guide
# over the global-route cells of its pins on the three lowest layers, in which the detailed router routes it.
proc guide_open_nets {block} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
    set nets [open_nets $block 1]
    foreach net $nets {
        set xl {}; set yl {}; set xh {}; set yh {}
        foreach pin [$net getITerms] {
            set box [$pin getBBox]
            lappend xl [$box xMin]; lappend yl [$box yMin]; lappend xh [$box xMax]; lappend yh [$box yMax]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xl [$box xMin]; lappend yl [$box yMin]; lappend xh [$box xMax]; lappend yh [$box yMax]
        }
        set x0 [expr {[tcl::mathfunc::min {*}$xl] / $step_x * $step_x}]
        set y0 [expr {[tcl::mathfunc::min {*}$yl] / $step_y * $step_y}]
        set x1 [expr {([tcl::mathfunc::max {*}$xh] / $step_x + 1) * $step_x}]
        set y1 [expr {([tcl::mathfunc::max {*}$yh] / $step_y + 1) * $step_y}]
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    puts "eco: [llength $nets] nets without a guide after the global route, guided over their pins' cells"
}
guide_open_nets $block

# Refill the rows and route what changed
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out/eco_drc.rpt -verbose 1
global_connect

# Repair antennas on the rerouted wires with diodes, and route what changed
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out/eco_drc_$round.rpt -verbose 1
    global_connect
}
check_antennas

# No signal net may be left open
set open [open_nets $block 0]
if {[llength $open] > 0} {
    error "eco: [llength $open] signal nets left open, first [[lindex $open 0] getName]"
}

# Save before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# Report timing on the extracted wires, scaled to each corner's RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$top.spef
foreach corner $::env(CORNERS) {
    exec sed "/^\\*C_UNIT /s/.*/*C_UNIT [dict get $::env(RC_SCALE) $corner] PF/" $out/$top.spef > $out/$corner.final.spef
    read_spef -corner $corner $out/$corner.final.spef
}
set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
puts "== after the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach corner $::env(CORNERS) {
    puts "== timing at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
