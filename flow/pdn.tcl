# Power grid

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 and TopMetal2 straps, inside a ring that the twelve core supply pads feed.
# The ring is 10 um wide on TopMetal1 and 4.8 um on TopMetal2. A wider TopMetal2 ring would need 5 um to every strap
# that runs beside it (the kit's TM2.bR), and the last strap fell 4.5 um from it on one core height.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 4.8} -spacings {5.0 5.0} -core_offsets 2.5 \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 12.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -spacing 21.0 -offset 12.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Unrotated lane buffers: Metal5 straps cross their upright Metal4 supply pins and reach TopMetal1 above
define_pdn_grid -name lane_buffers -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid lane_buffers -layer Metal5 -width 2.0 -pitch 30.0 -spacing 13.0 -offset 6.0
add_pdn_connect -grid lane_buffers -layers {Metal4 Metal5}
add_pdn_connect -grid lane_buffers -layers {Metal5 TopMetal1}

# Rotated macros: their Metal4 pins now run beside Metal5, so TopMetal1 straps feed them through stacked vias
define_pdn_grid -name rotated_macros -macro -orient {R90 R270 MXR90 MYR90} -grid_over_boundary \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_connect -grid rotated_macros -layers {Metal4 TopMetal1}

pdngen

# Turned SRAMs, with TURNED_SRAM_STACKS one_column: keep each supply net's stacks on one TopMetal1 strap column, the
# one farthest from the pins, so that every Metal4 supply pin keeps a stack. Each stack's 4 um wide Metal5 landing
# blocks Metal5, the only layer that crosses the SRAM, for the nets that must cross it (runs/global_route_model.rst).
# With every_column, each strap that crosses a pin of its net keeps its stack.
if {$::env(TURNED_SRAM_STACKS) ni {every_column one_column}} {
    error "pdn: TURNED_SRAM_STACKS is '$::env(TURNED_SRAM_STACKS)', not every_column or one_column"
}
set block [ord::get_db_block]
set turned_candidates [expr {$::env(TURNED_SRAM_STACKS) eq "one_column" ? [$block getInsts] : ""}]
foreach inst $turned_candidates {
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R90 R270 MXR90 MYR90}} continue
    if {$orient ni {R90 R270}} {
        error "pdn: [$inst getName] is turned to $orient; the floorplan turns SRAMs to R90 or R270 only"
    }
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set columns [dict create]
        foreach swire [[$block findNet $name] getSWires] {
            foreach via [$swire getWires] {
                if {![$via isVia]} continue
                if {[$via xMin] < [$box xMin] || [$via xMax] > [$box xMax] || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} continue
                set tech_via [$via getTechVia]
                set via_name [expr {$tech_via ne "NULL" ? [$tech_via getName] : [[$via getBlockVia] getName]}]
                if {![string match via4_5* $via_name] && ![string match via5_6* $via_name]} continue
                dict lappend columns [expr {([$via xMin] + [$via xMax]) / 2}] $via
            }
        }
        set xs [lsort -integer [dict keys $columns]]
        if {![llength $xs]} {
            error "pdn: no $name stack over [$inst getName]"
        }
        # R90 faces its pins east, R270 west
        set keep [expr {$orient eq "R90" ? [lindex $xs 0] : [lindex $xs end]}]
        set dropped 0
        foreach x $xs {
            if {$x == $keep} continue
            foreach via [dict get $columns $x] {
                odb::dbSBox_destroy $via
                incr dropped
            }
        }
        puts [format "pdn: %s %s stacks kept at x = %.1f um, %d vias on %d other columns removed" [$inst getName] $name \
            [expr {$keep / double([$block getDbUnitsPerMicron])}] $dropped [expr {[llength $xs] - 1}]]
    }
}
