# Kerikeri hand-off netlist and parasitics read-back

# Read the slow corner's cells and the hand-off netlist
set dir $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $dir/$top.v
link_design $top
puts "read-back: [llength [get_cells -hierarchical *]] instances, [llength [get_nets -hierarchical *]] nets, [llength [get_ports *]] ports"

# Annotate each corner's parasitics and count the nets left without them
set failed 0
foreach corner {slow typ fast} {
    if {[catch {read_spef $dir/$top.$corner.spef} message]} {
        puts "FAIL SPEF $corner: $message"
        set failed 1
        continue
    }
    puts "SPEF $corner read"
    report_parasitic_annotation
}
if {$failed} {
    puts "read-back: failed"
    exit 1
}
puts "read-back: netlist and parasitics read"
