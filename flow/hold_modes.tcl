# Kerikeri hold repair in one test mode
source flow/setup.tcl

# Load the clocked database and the mode's constraints as sign-off reads them, in a session of its own, since
# constraints read later add to those read before
read_db $::env(MODE_DB)
set_wire_parasitics
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
estimate_parasitics -placement
puts "== $::env(MODE) before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 10 -format end

# Repair hold. In shift only scan paths are timed, so the buffers go on chain links and the scan ports' branches,
# which no functional path uses; in capture they go where the test clocks differ from the functional ones.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "== $::env(MODE) after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 10 -format end
report_design_area

# Save in place
write_db $::env(MODE_DB)
write_verilog [file rootname $::env(MODE_DB)].v
