# Kerikeri floorplan
source flow/setup.tcl

# Load the netlist
read_verilog $::env(NETLIST)
link_design $top
set_wire_parasitics
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the wrappers' buffers and delay cells as the RTL has them: the scan ports and the stagger delay lines.
# Their clock muxes, clock gates and latches stay free, since repair cannot buffer the pins of a kept cell.
set kept [concat [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf*" *.u_cell] \
    [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*" *.u_cell]]
set_dont_touch $kept
puts "floorplan: [llength $kept] wrapper cells kept"

# Join the clock gates to scan_en and free the flops' scan pins
source flow/scan_pins.tcl

# Remove the buffers that ABC added
remove_buffers

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The die of RTL freeze, with the rows inside the pad ring and its margin. The core that the target utilization would
# give the netlist as a portrait box, no narrower than the three columns need, is reported beside it.
set sized_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set sized_width [expr {max(sqrt($sized_area / $::env(ASPECT_RATIO)), $::env(CORE_WIDTH_MIN))}]
set sized_height [expr {$sized_width * $::env(ASPECT_RATIO)}]
set inset [expr {$::env(PAD_RING) + $::env(RING_MARGIN)}]
lassign $::env(DIE_SIZE) die_width die_height
set core_width [expr {$die_width - 2 * $inset}]
set core_height [expr {$die_height - 2 * $inset}]
if {$core_width < $::env(CORE_WIDTH_MIN)} {
    error "floorplan: a die of $die_width x $die_height um leaves rows $core_width um wide, under $::env(CORE_WIDTH_MIN)"
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, die %.0f x %.0f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "floorplan: %.0f%% of the core's area for cells and macros; a %.0f%% core would be %.1f x %.1f um" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $::env(UTILIZATION)}] \
    $sized_width $sized_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]

# Make tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the pad ring and the macros
source flow/pads.tcl
source flow/macros.tcl

# Spread the tie cells near their loads
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) -max_fanout $::env(TIE_FANOUT) $library/$cell/$pin
}

# Build the power grid. Global connections skip kept cells, so they are freed meanwhile
unset_dont_touch $kept
source flow/pdn.tcl
set_dont_touch $kept

# Report and save
report_design_area

write_db $out/$top.odb
write_verilog $out/$top.v
