# Kerikeri scan chains
source flow/setup.tcl

# Load the placed design and the functional constraints
read_db $::env(PLACED_DB)
set_wire_parasitics
read_sdc $::env(FLOW_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# Find the group roots. The sensor and SPI clock muxes shift with group 3.
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core\.u_group_clock_mux_(\d)\.u_cell$} $name -> group]} {
        dict set roots $name $group
    } elseif {[regexp {^u_core\.u_(sensor|spi)_clock_mux\.u_cell$} $name]} {
        dict set roots $name 3
    }
}
if {[dict size $roots] != 6} {
    error "scan chains: found [dict size $roots] of the six clock muxes"
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Trace a clock pin back to its group's mux, counting inversions on the way
proc clock_group {pin} {
    set inverted 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[dict exists $::roots [$inst getName]]} {
            return [list [dict get $::roots [$inst getName]] $inverted]
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_slgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            default {
                error "scan chains: the clock of [[$pin getInst] getName] passes through $master [$inst getName]"
            }
        }
    }
    error "scan chains: the clock of [[$pin getInst] getName] reaches no group clock mux"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Sort the scan flops into groups, rising and falling edge apart
set flop_count 0
set falling_names {}
foreach group {0 1 2 3} {
    dict set rising $group {}
    dict set falling $group {}
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_group [$inst findITerm CLK]] group inverted
    if {$inverted} {
        dict lappend falling $group [concat $inst [center $inst]]
        dict set falling_names [$inst getName] 1
    } else {
        dict lappend rising $group [concat $inst [center $inst]]
    }
    incr flop_count
}
if {$flop_count == 0} {
    error "scan chains: no scan flop in the design"
}

# Report each group's share against the specification's limit
set share_limit 0.30
foreach group {0 1 2 3} {
    set count [expr {[llength [dict get $rising $group]] + [llength [dict get $falling $group]]}]
    set share [expr {double($count) / $flop_count}]
    puts [format "scan chains: group %d holds %d of %d flops (%.1f%%), %d on the falling edge" \
        $group $count $flop_count [expr {100.0 * $share}] [llength [dict get $falling $group]]]
    if {$share > $share_limit} {
        puts [format "scan chains: group %d is over the limit of %.0f%%" $group [expr {100.0 * $share_limit}]]
    }
}

# Find the core side of a pad by the port on its pad pin
proc pad_net {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn" && [[$pin getMTerm] getName] eq "pad"} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "scan chains: no input pad reads port $port"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_length {flops} {
    set total 0.0
    set previous {}
    foreach flop $flops {
        if {$previous ne {}} {
            set total [expr {$total + [distance [lrange $previous 1 2] [lrange $flop 1 2]]}]
        }
        set previous $flop
    }
    return $total
}

# Order flops in bands of the given height, left to right and back
proc serpentine {flops band} {
    set bottom [::tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 2}]]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Pick the band height with the shortest chain, trying multiples of the row height
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc best_serpentine {flops} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set best {}
    foreach rows {1 2 3 4 6 8 12 16 24 32 48} {
        set order [serpentine $flops [expr {$rows * $::row_height}]]
        set length [wire_length $order]
        if {$best eq {} || $length < [lindex $best 0]} {
            set best [list $length $order]
        }
    }
    return [lindex $best 1]
}

# Turn a chain so that it starts near where its data comes from and ends near its scan port
proc orient {flops from to} {
    if {[llength $flops] == 0} {
        return $flops
    }
    set reversed [lreverse $flops]
    set forward_cost [expr {[distance $from [lrange [lindex $flops 0] 1 2]] + [distance [lrange [lindex $flops end] 1 2] $to]}]
    set reverse_cost [expr {[distance $from [lrange [lindex $reversed 0] 1 2]] + [distance [lrange [lindex $reversed end] 1 2] $to]}]
    return [expr {$reverse_cost < $forward_cost ? $reversed : $flops}]
}

# Move the last flop that is no synchronizer first stage to the tail, since a first stage must feed only its second
proc end_off_first_stage {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *.first_stage* [[lindex $flops $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan chains: a chain holds only synchronizer first stages"
    }
    set flop [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $flop]]
}

# Find the scan inputs, scan ports and the scan enable
set scan_enable [pad_net scan_en]
foreach group {0 1 2} {
    dict set group_clock $group [[[$block findInst u_core.u_group_clock_mux_$group.u_cell] findITerm X] getNet]
}
foreach chain {0 1 2 3 4 5 6 7} {
    dict set scan_input $chain [pad_net "sensor_data\[$chain\]"]
    set port [$block findInst "u_core.u_scan_port_$chain.u_cell"]
    if {$port eq "NULL"} {
        error "scan chains: no scan port u_core.u_scan_port_$chain"
    }
    dict set scan_port $chain $port
}

proc net_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [center [$pin getInst]]
        }
    }
    return [center [[lindex [$net getITerms] 0] getInst]]
}

# Order each group and cut it into its two chains. The falling-edge flops follow the first flop of the even
# chain, so that the chain's head is a rising flop like every other and they take their bit half a cycle
# after it.
set chains {}
foreach group {0 1 2 3} {
    set even [expr {2 * $group}]
    set odd [expr {$even + 1}]
    set order [best_serpentine [dict get $rising $group]]
    set falling_flops [best_serpentine [dict get $falling $group]]
    set total [expr {[llength $order] + [llength $falling_flops]}]
    set cut [expr {($total + 1) / 2 - [llength $falling_flops]}]
    if {$cut < 2} {
        error "scan chains: group $group has more falling-edge flops than half a chain"
    }

    set even_flops [orient [lrange $order 0 [expr {$cut - 1}]] [net_location [dict get $scan_input $even]] \
        [center [dict get $scan_port $even]]]
    if {[llength $falling_flops] > 0} {
        set falling_flops [orient $falling_flops [lrange [lindex $even_flops 0] 1 2] [lrange [lindex $even_flops 1] 1 2]]
        set even_flops [concat [lrange $even_flops 0 0] $falling_flops [lrange $even_flops 1 end]]
    }
    dict set chains $even [end_off_first_stage $even_flops]
    set odd_flops [orient [lrange $order $cut end] [net_location [dict get $scan_input $odd]] [center [dict get $scan_port $odd]]]
    dict set chains $odd [end_off_first_stage $odd_flops]
}

proc connect {inst pin_name net} {
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
}

proc output_net {inst name} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $pin connect $net
    }
    return $net
}

proc place_beside {inst location} {
    lassign $location x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Add a lockup latch, sg13g2_dllrq_1 with its reset tied off, open while the given clock is low
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
proc lockup_latch {name clock data location} {
    set latch [odb::dbInst_create $::block $::latch_master $name]
    set tie [odb::dbInst_create $::block $::tie_master ${name}_tie]
    set high [odb::dbNet_create $::block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm D] connect $data
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $output
    place_beside $latch $location
    place_beside $tie $location
    incr ::latches
    return $output
}

# Stitch each chain. A delayed group takes its scan input through one lockup latch for each earlier group, each
# open while that group's clock is low. The group 0 latch holds the tester's bit half a period past the edge,
# and each further latch hands it on one stagger step later. At the slow corner group 3 samples more than half
# a period after group 0, which a single latch cannot cover.
# The falling-edge flops are followed by a latch on their clock pins' net, open while the core clock is high.
# The next rising flop then takes their bit a whole cycle later, and the chain still shifts one flop a cycle.
set map [open $::env(SCAN_MAP) w]
puts $map "chain\tgroup\tposition\tedge\tinstance\tx_um\ty_um"
foreach chain {0 1 2 3 4 5 6 7} {
    set group [expr {$chain / 2}]
    set flops [dict get $chains $chain]
    set data [dict get $scan_input $chain]
    for {set earlier 0} {$earlier < $group} {incr earlier} {
        set data [lockup_latch scan_lockup_latch_${chain}_$earlier [dict get $group_clock $earlier] $data \
            [lrange [lindex $flops 0] 1 2]]
    }

    set position 0
    set falling_count 0
    set previous_edge rising
    set previous_clock NULL
    foreach flop $flops {
        lassign $flop inst x y
        set edge rising
        if {[dict exists $falling_names [$inst getName]]} {
            set edge falling
            incr falling_count
        }
        if {$previous_edge eq "falling" && $edge eq "rising"} {
            set data [lockup_latch scan_edge_latch_$chain $previous_clock $data [list $x $y]]
        }
        connect $inst SCD $data
        set data [output_net $inst scan_chain_${chain}_$position]
        set previous_edge $edge
        set previous_clock [[$inst findITerm CLK] getNet]
        puts $map [format "%d\t%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $group $position $edge [$inst getName] $x $y]
        incr position
    }
    if {$previous_edge eq "falling"} {
        error "scan chains: chain $chain ends on a falling-edge flop"
    }

    # Free the scan port from its tie cell and drop the tie once it drives nothing. The port's buffer was kept
    # untouched only until its chain reaches it, and is released so that repair can buffer the long wire from a
    # west group's tail to the east pads.
    set port [dict get $scan_port $chain]
    set old [[$port findITerm A] getNet]
    $port setDoNotTouch 0
    connect $port A $data
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [net_driver $old]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    puts [format "scan chains: chain %d, group %d, %d flops, %d on the falling edge, %.0f um from sensor_data\[%d\] to out_data\[%d\]" \
        $chain $group [llength $flops] $falling_count \
        [wire_length $flops] $chain $chain]
}
close $map

# Join every scan flop's SCE to scan_en, and any clock gate that is not on its buffer tree yet
set enable_nets [dict create [$scan_enable getName] 1]
set pending [list $scan_enable]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && ![dict exists $enable_nets [$next getName]]} {
                dict set enable_nets [$next getName] 1
                lappend pending $next
            }
        }
    }
}
set joined_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        connect $inst SCE $scan_enable
    } elseif {$master eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
            connect $inst SCE $scan_enable
            incr joined_gates
        }
    }
}
puts "scan chains: $flop_count flops on 8 chains, $latches lockup latches, $joined_gates clock gates joined to scan_en"

# Buffer scan_en and the chain nets, then legalize the new cells.
# The test pins are freed meanwhile, since the repair leaves nets under case analysis unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
global_connect

# Save
write_db $::env(SCAN_DB)
write_verilog [file rootname $::env(SCAN_DB)].v
puts "scan chains: done in [expr {[clock seconds] - $started}] s"
