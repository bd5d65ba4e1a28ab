# Kerikeri tool setup

# Read the kit's views at the slow and fast corners
define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set_thread_count $::env(NUM_CORES)
set top $::env(DESIGN_TOP)
set out $::env(STAGE_DIR)

# Set wire parasitics from the platform's correlation, once a design is loaded
proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
