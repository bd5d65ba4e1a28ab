# Diodes at the SRAM edges

# The SRAMs' abstracts carry no antenna values, so check_antennas cannot see a long net into or out of them.
# Put a diode beside each SRAM input and beside each gate that an SRAM output drives, then legalize.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diode_count 0

# Place one diode on a net near a point, for the legalizer to move into a free site
proc add_diode {net x y} {
    upvar #0 block block diode_master diode_master diode_count diode_count
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
    incr diode_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$pin getAvgXY] ok x y
        if {!$ok} continue
        if {[$pin isInputSignal]} {
            add_diode $net $x $y
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    set load_box [[$load getInst] getBBox]
                    add_diode $net [$load_box xMin] [$load_box yMin]
                }
            }
        }
    }
}
puts "macro diodes: $diode_count diodes at the SRAM pins and the gates they drive"
global_connect
detailed_placement
check_placement
