# Kerikeri detailed route
source flow/setup.tcl

# Load the globally routed database and its guides
read_db $::env(GRT_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides [file rootname $::env(GRT_DB)].guide

# Fill the rows before routing, decap cells first, so that the router sees their Metal1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Route the signals on Metal1 to Metal5
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out/route_drc.rpt -verbose 1
global_connect

# Repair antennas on the routed wires with diodes and jumpers, and route what changed
for {set round 1} {$round <= $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas]
    puts "route: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} break
    # Take the fill out while the diodes are placed, and put it back before the router mends the wiring
    remove_fillers
    repair_antennas $::env(DIODE_CELL) -ratio_margin 10
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $out/route_drc_$round.rpt -verbose 1
    global_connect
}
check_antennas

# Save before extraction, which drops the router's patches
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
puts "== after detailed route, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach corner $::env(CORNERS) {
    puts "== timing at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_design_area
