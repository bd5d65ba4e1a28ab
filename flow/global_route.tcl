# Kerikeri global route
source flow/setup.tcl

# Load the tree and the functional constraints with the tree built
read_db $::env(CTS_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# With SRAM_ROUTE_VIEW = metal4_blockages, route over the SRAMs on a view that leaves Metal5 free, as the detailed
# router finds it (flow/sram_route_view.tcl); with kit, on the kit's views
source flow/sram_route_view.tcl
switch -- $::env(SRAM_ROUTE_VIEW) {
    metal4_blockages { use_route_views $out/route_view }
    kit {}
    default { error "grt: SRAM_ROUTE_VIEW is '$::env(SRAM_ROUTE_VIEW)', not metal4_blockages or kit" }
}

# Protect the SRAM pins
source flow/macro_diodes.tcl

# Keep room on the lower layers for pin access
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the signal routes out of the pad bodies
source flow/pad_keepout.tcl

# Route and map the congestion. What overflow is left is reported here and left to the detailed router.
global_route -congestion_iterations $::env(ROUTE_ROUNDS) -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# The repairs below reroute each net that they change with the router's rounds over the whole grid, so their rounds
# are a setting of their own. With 50 rounds for both, repair_design stalled on those reroutes (runs/global_route_model.rst).
grt::set_congestion_iterations $::env(ROUTE_REPAIR_ROUNDS)

# Repair antennas by the technology rules, then route the diodes in.
# Each round reroutes its nets through the crowded SRAM edges for over ten minutes, so the rounds are a setting.
if {$::env(ANTENNA_ROUNDS) > 0} {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin 10
    check_placement
    global_connect
}
check_antennas

# Report timing on the global routes
estimate_parasitics -global_routing
puts "== at global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize, with a wider search where a cell finds no site within the default one
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "grt: $message, legalizing again with a search of 2,000 sites and 400 rows"
        detailed_placement -max_displacement {2000 400}
    }
}

# Repair slew, capacitance and fanout on the global routes' parasitics, with the test pins freed as at placement,
# then legalize and reroute the nets that changed
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental -allow_congestion
legalize
global_route -end_incremental -allow_congestion

# Repair setup and then hold on the global routes, and reroute again.
# The output ports are left out: in a session with both corners the forwarded clock takes a mix of their latencies,
# and the repair would stop at those paths first. Sign-off times them one corner at a time.
estimate_parasitics -global_routing
set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
global_route -start_incremental -allow_congestion
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repaired.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "== at global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach corner $::env(CORNERS) {
    puts "== timing at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the database, with the kit's SRAM views, and the guides
if {$::env(SRAM_ROUTE_VIEW) eq "metal4_blockages"} {
    restore_kit_views
}
write_guides $out/$top.guide
write_db $out/$top.odb
