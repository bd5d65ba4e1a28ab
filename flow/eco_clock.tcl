# Kerikeri ECO: clock pins over the slew limit at the typical corner, where sign-off holds them to 150 ps
# eco_modes.sh runs this session with the typical corner alone (CORNERS=typ, no slow or fast views), so that every
# slew read here is the typical one.
source flow/setup.tcl
foreach lib $::env(TYP_LIBS) {
    read_liberty -corner typ $lib
}

read_db $::env(ECO_IN_DB)
set_wire_parasitics
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# This session comes first: take the fill out and note every cell's master and place, against which the later
# sessions and the route find what changed
remove_fillers
set file [open $out/before.tsv w]
foreach inst [$block getInsts] {
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
}
close $file

# The first round's extracted wires at nominal capacitance, which is the typical corner's
estimate_parasitics -placement
read_spef -corner typ $::env(ECO_SPEF)

# The resizer's database callbacks go to the global router, which needs its routes loaded
global_route -start_incremental -allow_congestion

# Register clock pins over the bound, by net
proc slow_clock_pins {bound} {
    set by_net [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound} continue
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    return $by_net
}
proc report_clock_pins {title bound} {
    set worst 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} {
            incr count
        }
    }
    puts [format "eco: %s: %d register clock pins over %.0f ps at the typical corner, worst %.0f ps" \
              $title $count [expr {$bound * 1000}] [expr {$worst * 1000}]]
    return $count
}

# Each net's slow pins, in clusters of at most the fanout limit within the cluster diameter of the tree, get a buffer
# at their centroid that drives them alone. The net's driver then drives one pin in place of the cluster's wire.
set bound [expr {$::env(ECO_CLOCK_SLEW_PS) / 1000.0}]
set limit [expr {$::env(CLOCK_SLEW_LIMIT_PS) / 1000.0}]
report_clock_pins "before" $limit
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
    set by_net [slow_clock_pins $bound]
    if {[dict size $by_net] == 0} break
    set buffers 0
    dict for {net pins} $by_net {
        set points {}
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        set clusters {}
        foreach point [lsort -real -index 1 $points] {
            lassign $point pin x y
            set placed 0
            for {set i 0} {$i < [llength $clusters]} {incr i} {
                lassign [lindex $clusters $i] x0 y0 members
                if {[llength $members] < $::env(CTS_CLUSTER_SIZE)
                    && abs($x - $x0) + abs($y - $y0) <= $::env(CTS_CLUSTER_DIAMETER) * 2} {
                    lset clusters $i [list $x0 $y0 [concat $members [list $point]]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend clusters [list $x $y [list $point]]
            }
        }
        foreach cluster $clusters {
            set members [lindex $cluster 2]
            set loads [lmap member $members {lindex $member 0}]
            set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
            insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $loads -location [list $cx $cy] \
                -buffer_name eco_clock_buffer -net_name eco_clock_net
            incr buffers
        }
        puts [format "eco: round %d, %s: %d pins over the bound, %d buffers" $round $net [llength $pins] \
                  [llength $clusters]]
    }
    puts "eco: round $round, $buffers clock buffers"
    report_clock_pins "after round $round, estimated where changed" $limit
}
report_clock_pins "after" $limit
report_design_area

write_db $::env(ECO_OUT_DB)
