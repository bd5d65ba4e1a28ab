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

# Where the SRAM edges are full, the incremental global route leads some new nets far round an SRAM. One such net
# came out 2,133 um long for pins within 350 um of each other (u_core.u_dispatch.high_release_slot[0], round the
# packer's SRAM), over its capacitance limit, where a path along the SRAM's edge is about 250 um. Guide each rerouted
# signal net whose pins lie within 400 um of half perimeter and whose global route is 1,500 um or longer, and longer
# than twice that half perimeter and 300 um more, over its pins' box instead, widened by three cells, on Metal1 to
# Metal4, unless an SRAM cuts that box in two. Metal5 stays out, over the SRAMs' straps. Two trials that guided every
# net routed twice its half perimeter and 300 um round (6 nets, pins up to 796 um apart), over the box alone and over
# the box beside the global route, each stalled in the detailed route's fourth iteration, on one worker for over
# 5 minutes where it takes a second, and were stopped.
proc guide_detoured_nets {block names} {
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
    set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set die [$block getDieArea]
    set layers [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set guides [$net getGuides]
        if {[llength $guides] == 0} continue
        set xl {}; set yl {}; set xh {}; set yh {}
        foreach pin [concat [$net getITerms] [$net getBTerms]] {
            set box [$pin getBBox]
            lappend xl [$box xMin]; lappend yl [$box yMin]; lappend xh [$box xMax]; lappend yh [$box yMax]
        }
        if {[llength $xl] < 2} continue
        set x0 [tcl::mathfunc::min {*}$xl]
        set y0 [tcl::mathfunc::min {*}$yl]
        set x1 [tcl::mathfunc::max {*}$xh]
        set y1 [tcl::mathfunc::max {*}$yh]
        set half_perimeter [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
        set length 0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx] - $step_x, [$box dy] - $step_y, 0)}]
        }
        set length [expr {$length / 1000.0}]
        if {$length <= 2 * $half_perimeter + 300 || $length < 1500 || $half_perimeter > 400} continue
        set x0 [expr {max([$die xMin], ($x0 / $step_x - 3) * $step_x)}]
        set y0 [expr {max([$die yMin], ($y0 / $step_y - 3) * $step_y)}]
        set x1 [expr {min([$die xMax], ($x1 / $step_x + 4) * $step_x)}]
        set y1 [expr {min([$die yMax], ($y1 / $step_y + 4) * $step_y)}]
        # Leave the global route where an SRAM cuts the box in two, with no way round it inside
        set cut 0
        foreach macro $macros {
            set box [$macro getBBox]
            if {([$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] > $y0 && [$box yMax] < $y1)
                || ([$box yMin] <= $y0 && [$box yMax] >= $y1 && [$box xMin] > $x0 && [$box xMax] < $x1)} {
                set cut 1
            }
        }
        if {$cut} {
            puts [format "eco: %s routed %.0f um round for pins %.0f um apart, across an SRAM, left as routed" \
                $name $length $half_perimeter]
            continue
        }
        $net clearGuides
        foreach layer $layers {
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        puts [format "eco: %s routed %.0f um round for pins %.0f um apart, guided over its pins' box" \
            $name $length $half_perimeter]
        incr count
    }
    puts "eco: $count rerouted nets guided over their pins' box"
    return $count
}
guide_detoured_nets $block [dict keys $touched]

# Take the congestion mark off the global router's guides, keeping their layers, boxes and jumper and terminal marks.
# The detailed router refuses any marked guide (DRT-0352). The antenna repair's reroute of 45 nets and 69 diodes in the
# first pass of the flow of commit a9760af marked some, and the route stopped there (runs/clock_drivers.rst); the
# detailed router's own rounds and sign-off's DRC judge what such a route leaves.
proc clear_congested_guides {block} {
    set count 0
    set nets {}
    foreach net [$block getNets] {
        set marked 0
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set layer [$guide getLayer]
            set via_layer [$guide getViaLayer]
            set box [$guide getBox]
            set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set jumper [$guide isJumper]
            set term [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            set new [odb::dbGuide_create $net $layer $via_layer $rect 0]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
            incr count
            set marked 1
        }
        if {$marked} {
            lappend nets [$net getName]
        }
    }
    puts "eco: $count congested guides of [llength $nets] nets unmarked[expr {[llength $nets] > 0 ? ", first [lrange $nets 0 4]" : ""}]"
    return $count
}

# Refill the rows and route what changed
clear_congested_guides $block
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
    clear_congested_guides $block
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
