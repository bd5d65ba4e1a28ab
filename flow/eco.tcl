# Kerikeri ECO on the routed database
source flow/setup.tcl

# Load the routed database with the functional constraints and the tree built
read_db $::env(FINAL_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Annotate the extracted wires at both corners
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$top.routed.spef
}
puts "== before the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Open the global routes for change, take the fill out, and note every cell's master and place. The routes of the
# nets with router markers went through the pad bodies, which the new routes keep out of.
source flow/pad_keepout.tcl
global_route -start_incremental -allow_congestion
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Find the signal nets that the router left markers on, in the marker report of its last pass
set newest ""
foreach path [glob $::env(FINAL_DIR)/route_drc*.rpt] {
    if {$newest eq "" || [file mtime $path] > [file mtime $newest]} {
        set newest $path
    }
}
puts "eco: router markers from $newest"
set marked {}
set report [open $newest]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        # Read the names as the report writes them, not as a Tcl list: a list would take the backslashes out of an
        # escaped name such as write_data\[2\], which the database keeps
        foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS} && $name ni $marked} {
                lappend marked $name
            }
        }
    }
}
close $report
puts "eco: [llength $marked] signal nets with router markers: $marked"

# Repair at both corners on the extracted wires. Setup is repaired by sizing cells up, which moves few of them; on
# the release database with sign-off's parasitics that took setup from -1.35 to -0.09 ns with 292 cells resized in
# 43 s (runs/eco.rst). The repair leaves out the output ports, whose forwarded clock takes a mix of both corners'
# latencies in this session, since it would stop at those paths first. Sign-off times them one corner at a time.
set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION) -sequence sizeup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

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

# Unroute every net of a cell that the ECO added, changed or moved, and the nets with router markers
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name $marked {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: net $name of the router's report is not in the database"
    }
    dict set touched $name 1
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets unrouted for the new route"
global_route -end_incremental -allow_congestion

# Refill the rows and route what changed
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out/eco_drc.rpt -verbose 1
global_connect
check_antennas

# Save before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$top.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$top.spef
}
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
