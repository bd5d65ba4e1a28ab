# Kerikeri placement
source flow/setup.tcl

# Load the floorplan and the functional constraints
read_db $::env(FLOORPLAN_DB)
set_wire_parasitics
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Keep each lane's cells in the band beside its own SRAM
source flow/lane_regions.tcl

# Hold the tie cells where the floorplan spread them beside their loads. The placer otherwise drew some of those
# of the FIFO's tied pins into the lane column, and their nets across the SRAM pairs.
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        $inst setPlacementStatus FIRM
        lappend ties $inst
    }
}

# Place globally, driven by timing at both corners and by congestion.
# The timing-driven mode stopped once in its rebuffering pass, on an inverter of lane 0 that drives 14 gates
# (RSZ-2008, wire step options empty), after its first repair at an overflow of 0.63. Should it stop again, the
# cells are placed again by congestion alone and repaired after legalization.
if {[catch {global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $::env(PLACE_DENSITY)} message]} {
    puts "place: timing-driven placement stopped ($message), placing by congestion alone"
    global_placement -routability_driven -density $::env(PLACE_DENSITY)
}

foreach inst $ties {
    $inst setPlacementStatus PLACED
}

# Drop the regions once the cells lie in them. Repair and tree buffers join no group, and the legalizer would
# otherwise push them out of every region.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Move each buffer that lies far outside the box of its pins to the centre of those pins.
# The timing-driven placement keeps the buffers of its first repair, which join no lane group, so the regions
# push them out of the lane bands, up to 940 um from the pins that they join. Buffers in a chain move in turn,
# so three rounds let a chain settle.
set far_limit [expr {20 * [$block getDbUnitsPerMicron]}]
for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] != $inst} {
                    lassign [[$other getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
        }
        if {$xs eq {}} {
            continue
        }
        lassign [$inst getLocation] x y
        set outside_x [expr {max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs], 0)}]
        set outside_y [expr {max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys], 0)}]
        if {$outside_x + $outside_y > $far_limit} {
            set centre_x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
            set centre_y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
            $inst setLocation $centre_x $centre_y
            incr moved
        }
    }
    puts "place: round $round moved $moved buffers that lay over 20 um outside their pins' box"
}

# Repair slew, capacitance and fanout.
# The test pins are freed meanwhile, since the repair leaves nets under case analysis unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Legalize. Where a cell finds no site within the default search, search wider and say so.
if {[catch {detailed_placement} message]} {
    puts "place: $message, legalizing again with a search of 2,000 sites and 400 rows"
    detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect

# Report timing at each corner
estimate_parasitics -placement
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

# Save
write_db $out/$top.odb
write_verilog $out/$top.v
