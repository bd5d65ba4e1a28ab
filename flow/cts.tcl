# Kerikeri clock trees and timing repair
source flow/setup.tcl

# Load the stitched placement and the functional constraints, with the scan data paths as sign-off reads them
read_db $::env(SCAN_DB)
set_wire_parasitics
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets.
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their group's flops,
# so they are hung on a leaf of their group's register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
        set pin [$inst findITerm $name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lappend sram_clocks $pin [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins set aside"

# Give each clock gate whose registers lie on both sides of the lane SRAM column a twin on the far side.
# On the release database the dispatcher's queue gates drove registers 900 um apart across the lane 3 and 4 SRAM
# pair; their trees had leaves with loads on both sides, clock-pin slew up to 927 ps, and hold and removal misses
# of -1.04 and -1.54 ns at the queue (runs/release.rst). The twin takes the same enable, test enable and clock, and
# each gate goes to the middle of its own registers; the caller's legalization finds it a site.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_to_loads {inst pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [centre_of [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
}
set column_west 1e18
set column_east -1e18
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match -nocase *lane* [$inst getName]]} continue
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
}
set column_middle [expr {($column_west + $column_east) / 2}]
set twins 0
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL"} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set west {}
    set east {}
    set far_west 0
    set far_east 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [centre_of [$pin getInst]] x y
        if {$x < $column_middle} {
            lappend west $pin
        } else {
            lappend east $pin
        }
        if {$x < $column_west} {
            set far_west 1
        } elseif {$x > $column_east} {
            set far_east 1
        }
    }
    if {!$far_west || !$far_east} continue
    # The gate keeps the larger side, and the twin drives the other
    if {[llength $west] >= [llength $east]} {
        set keep $west
        set move $east
    } else {
        set keep $east
        set move $west
    }
    set twin [odb::dbInst_create $block $master "[$gate getName]_twin"]
    foreach term {GATE SCE CLK} {
        set term_net [[$gate findITerm $term] getNet]
        if {$term_net ne "NULL"} {
            [$twin findITerm $term] connect $term_net
        }
    }
    set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
    [$twin findITerm GCLK] connect $twin_net
    foreach pin $move {
        $pin disconnect
        $pin connect $twin_net
    }
    move_to_loads $gate $keep
    move_to_loads $twin $move
    puts "cts: clock gate [$gate getName] keeps [llength $keep] registers, its twin takes [llength $move]"
    incr twins
}
puts "cts: $twins clock gates spanning the lane column twinned"

# Free the kept wrapper cells while the trees are built, since the builder reconnects their clock inputs
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
puts "cts: [llength $kept] kept cells freed for the tree"

# Build the trees: core_clk with its four group branches, sensor_clk and spi_sclk.
# The kit's fanout limit of 8 binds clock nets too, so leaves take at most 8 sinks and the trunk is buffered.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -apply_ndr none -repair_clock_nets

foreach inst $kept {
    $inst setDoNotTouch 1
}

# Find the leaf nets of the tree below a net: those that drive no further clock buffer
proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set children {}
        foreach pin [$current getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend children [$out getNet]
                }
            }
        }
        if {[llength $children] == 0} {
            lappend leaves $current
        } else {
            lappend queue {*}$children
        }
    }
    return $leaves
}

# Count a net's loads and its distance to a point from the loads' mean
proc loads_of {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc distance_to {net x y} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [$pin getBBox] ne "NULL"} {
            lassign [$pin getAvgXY] ok pin_x pin_y
            if {!$ok} continue
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
            incr count
        }
    }
    if {$count == 0} {
        return 1e18
    }
    return [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
}

# Hang each SRAM clock pin on the nearest leaf of its own tree that has room under the fanout limit
set dbu [$block getDbUnitsPerMicron]
foreach {pin name} $sram_clocks {
    set root [$block findNet $name]
    lassign [$pin getAvgXY] ok pin_x pin_y
    if {!$ok} {
        set box [[$pin getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set best $root
    set best_distance 1e18
    foreach leaf [tree_leaves $root] {
        if {[loads_of $leaf] >= $::env(CTS_CLUSTER_SIZE)} continue
        set distance [distance_to $leaf $pin_x $pin_y]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cts: %s/%s on %s, %.0f um from its loads" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Legalize the tree buffers, then move each to the loads that it drives and legalize again
source flow/clock_placement.tcl
clock_placement::collapse_small_trees $block $::env(CTS_CLUSTER_SIZE) [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}]
clock_placement::report $block "as built"
detailed_placement
clock_placement::report $block "legalized"
clock_placement::place $block
clock_placement::repeat_delay_lines $block $::env(CTS_REPEAT_REACH) $::env(CTS_ROOT_BUFFER)
clock_placement::invert_at_root $block [[[$block findInst u_core.u_sensor_clock_mux.u_cell] findITerm X] getNet] \
    $::env(CTS_CLUSTER_SIZE)
clock_placement::split_spread_nets $block $::env(CTS_SPLIT_REACH) $::env(CTS_CLUSTER_SIZE)
clock_placement::repeat_long_branches $block $::env(CTS_REPEAT_REACH) $::env(CTS_ROOT_BUFFER)
clock_placement::place_dummy_loads $block
set clock_ports {core_clk sensor_clk spi_sclk}
clock_placement::split_wide_nets $block $clock_ports $::env(CTS_CLUSTER_SIZE) $::env(CTS_ROOT_BUFFER)
detailed_placement
clock_placement::report $block "moved to their loads"

# Read the constraints again now that the tree is built, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "== after the tree"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_clock_skew

# Bring the output registers to the core clock's mean latency
set output_ports {out_valid out_sop}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend output_ports out_data\[$bit\]
}
clock_placement::hoist_port_gates $block core_clk $output_ports $::env(CTS_CLUSTER_SIZE)
estimate_parasitics -placement

# Repair setup, then hold with a small margin, at both corners
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalize and report in the functional mode. Hold in capture and shift is repaired in sessions of their own.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "== after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach corner $::env(CORNERS) {
    puts "== timing at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set wide [clock_placement::wide_nets $block $clock_ports $::env(CTS_CLUSTER_SIZE)]
if {$wide > 0} {
    error "cts: $wide clock nets over the fanout limit"
}
report_design_area

# Save
write_db $out/$top.odb
write_verilog $out/$top.v
