# Kerikeri hand-off views of the final database

# Load one corner alone, since a second corner mixes into the timing model's clock latencies
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_thread_count $::env(NUM_CORES)
read_db $::env(FINAL_DB)
set top $::env(DESIGN_TOP)
set out $::env(HANDOFF_DIR)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(SCAN_DATA_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and write the parasitics of this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $out/$top.$corner.spef

# Write the timing model of this corner, and once, from the slow session, the abstract and the netlist
write_timing_model -library_name ${top}_$corner $out/$top.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog $out/$top.v
}
