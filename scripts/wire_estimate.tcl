# Wire capacitance of each net at the slow corner: the global-route estimate, then the extracted value
#
# Reads a routed database (WIRE_DB) with its global-route guides (WIRE_GUIDE) and sign-off's extracted parasitics
# (WIRE_SPEF), and writes one line a net to WIRE_OUT: name, estimated and extracted wire capacitance in farads, and
# the pin count. The estimate uses the platform's correlation unscaled, as the flow did before WIRE_CAP_SCALE.
# scripts/wire_estimate.py sums the lines by size.
define_corners slow
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_thread_count $::env(NUM_CORES)
read_db $::env(WIRE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_guides $::env(WIRE_GUIDE)
estimate_parasitics -global_routing
set scene [sta::cmd_scene]
set estimate {}
set nets [get_nets *]
foreach net $nets {
    dict set estimate [get_full_name $net] [$net wire_capacitance $scene max]
}
read_spef $::env(WIRE_SPEF)
set file [open $::env(WIRE_OUT) w]
foreach net $nets {
    set name [get_full_name $net]
    puts $file "$name [dict get $estimate $name] [$net wire_capacitance $scene max] [llength [get_pins -of_objects $net]]"
}
close $file
