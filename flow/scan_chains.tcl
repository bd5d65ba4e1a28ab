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

# Find the core side of a pad by the port on its pad pin
proc pad_pin {port master_pattern pin_name} {
    set net [[$::block findBTerm $port] getNet]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match $master_pattern [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "pad"} {
            return [$inst findITerm $pin_name]
        }
    }
    error "scan chains: no $master_pattern pad on port $port"
}

proc pad_net {port} {
    return [[pad_pin $port sg13g2_IOPadIn p2c] getNet]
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
foreach chain {0 1 2 3 4 5 6 7} {
    dict set scan_input $chain [pad_net "sensor_data\[$chain\]"]
    set port [$block findInst "u_core.u_scan_port_$chain.u_cell"]
    if {$port eq "NULL"} {
        error "scan chains: no scan port u_core.u_scan_port_$chain"
    }
    dict set scan_port $chain $port
}

# Find the undelayed branch, the group clock mux that takes core_clk on both inputs. Every chain head and tail
# hangs on it, beside the output port registers.
set common_clock NULL
foreach name [dict keys $roots] {
    set mux [$block findInst $name]
    if {[[$mux findITerm A0] getNet] ne [[$mux findITerm A1] getNet]} {
        continue
    }
    if {$common_clock ne "NULL"} {
        error "scan chains: more than one group clock mux takes the same clock on both inputs"
    }
    set common_clock [[$mux findITerm X] getNet]
    set common_group [dict get $roots $name]
}
if {$common_clock eq "NULL"} {
    error "scan chains: no group clock mux takes the same clock on both inputs"
}
puts "scan chains: heads and tails on the branch of group $common_group, [$common_clock getName]"

proc net_location {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [center [$pin getInst]]
        }
    }
    return [center [[lindex [$net getITerms] 0] getInst]]
}

# Order each group and cut it into its two chains. The falling-edge flops follow the first flop of the even
# chain, so that they take their bit half a cycle after a rising flop of their own group.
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

# Add a cell of the given type beside a point
set added 0
proc add_cell {type name location} {
    set inst [odb::dbInst_create $::block [$::db findMaster $type] $name]
    place_beside $inst $location
    incr ::added
    return $inst
}

# Tie a reset pin high with its own sg13g2_tiehi
proc tie_reset {inst location} {
    set name [$inst getName]
    set tie [add_cell sg13g2_tiehi ${name}_tie $location]
    set high [odb::dbNet_create $::block ${name}_high]
    [$tie findITerm L_HI] connect $high
    [$inst findITerm RESET_B] connect $high
}

# Pass a chain bit through an AND with scan_en, so that it is 0 in operation and capture
proc shift_gate {name data location} {
    set gate [add_cell sg13g2_and2_1 $name $location]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $::scan_enable
    set output [odb::dbNet_create $::block ${name}_x]
    [$gate findITerm X] connect $output
    return $output
}

# Add a chain head: a flop on the falling edge of the undelayed branch, gated by scan_en on both sides
proc chain_head {chain data location} {
    set name scan_head_$chain
    set inverter [add_cell sg13g2_inv_1 ${name}_clock $location]
    set clock [odb::dbNet_create $::block ${name}_clock_y]
    [$inverter findITerm A] connect $::common_clock
    [$inverter findITerm Y] connect $clock
    set flop [add_cell sg13g2_dfrbpq_1 $name $location]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect [shift_gate ${name}_in $data $location]
    tie_reset $flop $location
    return [shift_gate ${name}_out [output_net $flop ${name}_q] $location]
}

# Find the register that drives an output pad in operation, through buffers and the arm of the scan output mux that
# the scan port does not drive
proc pad_register {port scan_port} {
    set scan_net [[$scan_port findITerm X] getNet]
    set net [[pad_pin $port sg13g2_IOPadOut* c2p] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_sdf* {
                return $inst
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_mux2_* {
                if {[[$inst findITerm A1] getNet] eq $scan_net} {
                    set net [[$inst findITerm A0] getNet]
                } elseif {[[$inst findITerm A0] getNet] eq $scan_net} {
                    set net [[$inst findITerm A1] getNet]
                } else {
                    error "scan chains: the mux [$inst getName] before $port does not take [$scan_port getName]"
                }
            }
            default {
                error "scan chains: $port is driven through $master [$inst getName]"
            }
        }
    }
    error "scan chains: no register drives $port in operation"
}

# Add a chain tail: a flop on the rising edge of the undelayed branch, its input gated by scan_en. It is placed beside
# the register that drives its pad in operation and takes that register's clock net, behind the packer's output
# clock gate, which scan_en holds open in shift. A tail hung straight on group 0 reached its leaf about 0.9 ns before
# the packer's output registers on a trial tree, over the 0.5 ns port skew limit of capture.
proc chain_tail {chain data} {
    set name scan_tail_$chain
    set neighbour [pad_register "out_data\[$chain\]" [dict get $::scan_port $chain]]
    set location [center $neighbour]
    set clock [[$neighbour findITerm CLK] getNet]
    lassign [clock_group [$neighbour findITerm CLK]] group inverted
    if {$group != $::common_group || $inverted} {
        error "scan chains: [$neighbour getName], which drives out_data\[$chain\], is not on the rising edge of group $::common_group"
    }
    set flop [add_cell sg13g2_dfrbpq_1 $name $location]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect [shift_gate ${name}_in $data $location]
    tie_reset $flop $location
    return [output_net $flop ${name}_q]
}

# Add a lockup latch, sg13g2_dllrq_1 with its reset tied off, open while the given clock is low
proc lockup_latch {name clock data location} {
    set latch [add_cell sg13g2_dllrq_1 $name $location]
    tie_reset $latch $location
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm D] connect $data
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

# Stitch each chain from its head through its flops to its tail.
# The head takes the tester's bit half a period after the tester's edge, and a group g flop takes it from the head
# half a period less the stagger later. The tail takes the last flop's bit on the next edge of the undelayed branch,
# which no group precedes.
# The falling-edge flops are followed by a latch on their clock pins' net, open while the core clock is high.
# The next rising flop then takes their bit a whole cycle later, and the chain still shifts one flop a cycle.
set map [open $::env(SCAN_MAP) w]
puts $map "chain\tgroup\tposition\tedge\tinstance\tx_um\ty_um"
foreach group {0 1 2 3} {
    dict set group_count $group 0
    dict set group_falling $group 0
}
foreach chain {0 1 2 3 4 5 6 7} {
    set group [expr {$chain / 2}]
    set flops [dict get $chains $chain]
    set location [lrange [lindex $flops 0] 1 2]
    set data [chain_head $chain [dict get $scan_input $chain] $location]
    puts $map [format "%d\t%d\t0\tfalling\tscan_head_%d\t%.2f\t%.2f" $chain $common_group $chain {*}$location]
    dict incr group_count $common_group
    dict incr group_falling $common_group

    set position 1
    set falling_count 0
    set previous_edge rising
    set previous_clock NULL
    foreach flop $flops {
        lassign $flop inst x y
        set edge rising
        if {[dict exists $falling_names [$inst getName]]} {
            set edge falling
            incr falling_count
            dict incr group_falling $group
        }
        if {$previous_edge eq "falling" && $edge eq "rising"} {
            set data [lockup_latch scan_edge_latch_$chain $previous_clock $data [list $x $y]]
        }
        connect $inst SCD $data
        set data [output_net $inst scan_chain_${chain}_$position]
        set previous_edge $edge
        set previous_clock [[$inst findITerm CLK] getNet]
        puts $map [format "%d\t%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $group $position $edge [$inst getName] $x $y]
        dict incr group_count $group
        incr position
    }
    if {$previous_edge eq "falling"} {
        error "scan chains: chain $chain ends on a falling-edge flop"
    }

    # End the chain in its tail
    set data [chain_tail $chain $data]
    puts $map [format "%d\t%d\t%d\trising\tscan_tail_%d\t%.2f\t%.2f" $chain $common_group $position $chain \
        {*}[center [$block findInst scan_tail_$chain]]]
    dict incr group_count $common_group

    # Free the scan port from its tie cell and drop the tie once it drives nothing. The port's buffer was kept
    # untouched only until its chain reaches it, and is released so that repair can size it.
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

# Report each group's share against the specification's limit, heads and tails with their branch
set share_limit 0.30
set total [::tcl::mathop::+ {*}[dict values $group_count]]
foreach group {0 1 2 3} {
    set count [dict get $group_count $group]
    set share [expr {double($count) / $total}]
    puts [format "scan chains: group %d holds %d of %d flops (%.1f%%), %d on the falling edge" \
        $group $count $total [expr {100.0 * $share}] [dict get $group_falling $group]]
    if {$share > $share_limit} {
        puts [format "scan chains: group %d is over the limit of %.0f%%" $group [expr {100.0 * $share_limit}]]
    }
}

# Hold spi_miso low in shift. Its flops shift with group 3, so it would leave from a port register one stagger
# away from the scan ports, and the tester does not read it while scan_en is 1.
set miso_pin [pad_pin spi_miso sg13g2_IOPadOut* c2p]
set miso_net [$miso_pin getNet]
set miso_gate [add_cell sg13g2_nor2b_1 spi_miso_shift_gate [center [[net_driver $miso_net] getInst]]]
[$miso_gate findITerm A] connect $scan_enable
[$miso_gate findITerm B_N] connect $miso_net
set miso_pad_net [odb::dbNet_create $::block spi_miso_shift_gate_y]
[$miso_gate findITerm Y] connect $miso_pad_net
set miso_pad [$miso_pin getInst]
set kept [$miso_pad isDoNotTouch]
$miso_pad setDoNotTouch 0
connect $miso_pad c2p $miso_pad_net
$miso_pad setDoNotTouch $kept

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
puts "scan chains: $flop_count flops on 8 chains, $added cells added, $joined_gates clock gates joined to scan_en"

# Buffer scan_en and the chain nets, then legalize the new cells.
# The test pins are freed meanwhile, since the repair leaves nets under case analysis unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement -verbose
global_connect

# Save
write_db $::env(SCAN_DB)
write_verilog [file rootname $::env(SCAN_DB)].v
puts "scan chains: done in [expr {[clock seconds] - $started}] s"
