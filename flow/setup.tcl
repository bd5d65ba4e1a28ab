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

# Once a design is loaded: set wire parasitics from the platform's correlation, with each layer's capacitance scaled,
# and the cells that repair may not use.
# On the release database the routed wire capacitance of nets over 30 fF was 1.4 to 1.5 times the global-route
# estimate in sum (runs/release.rst), and the repairs before the detailed route met what sign-off then missed.
proc set_wire_parasitics {} {
    set scale $::env(WIRE_CAP_SCALE)
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(set_layer_rc -layer Metal[2-5]|set_wire_rc) (.*)-capacitance (\S+)\s*$} $line -> command rest value]} {
            set line "$command $rest-capacitance [expr {$value * $scale}]"
        }
        eval $line
    }
    close $file

    # Keep the repairs off the weakest buffer. Placement repair strung sg13g2_buf_1 on the reset and enable trees,
    # where each drove 160 to 290 fF of routed wire in about 1 ns (runs/release.rst).
    foreach cell $::env(REPAIR_DONT_USE) {
        set_dont_use [get_lib_cells */$cell]
    }
}
