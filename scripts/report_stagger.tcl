# Stagger report in shift mode

# Load one corner alone, since a second corner mixes into clock latencies
set corner $::env(STAGGER_CORNER)
define_corners $corner
foreach lib $::env(STAGGER_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(STAGGER_DB)
set_thread_count $::env(NUM_CORES)
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Take extracted parasitics where there are any, else estimate them from placement
if {[info exists ::env(STAGGER_SPEF)] && $::env(STAGGER_SPEF) ne ""} {
    read_spef $::env(STAGGER_SPEF)
    set parasitics "extracted from $::env(STAGGER_SPEF)"
    # Time the design once before the arrivals are read by property, which crashed on a graph not yet built
    report_worst_slack -max
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# Follow a net back through buffers to the net that no buffer drives
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Name each group by the delay line on its clock mux's A1, the arm that shift selects
foreach group {0 1 2 3} {
    set mux [$block findInst "u_core.u_group_clock_mux_$group.u_cell"]
    if {$mux eq "NULL"} {
        error "stagger: no clock mux of group $group"
    }
    set line [source_net [[$mux findITerm A1] getNet]]
    if {$line eq "NULL"} {
        error "stagger: the shift input of group $group's clock mux is not driven"
    }
    dict set line_group [$line getName] $group
    dict set line_arrival $group [get_property [get_pins "u_core.u_group_clock_mux_$group.u_cell/A1"] arrival_max_rise]
}
if {[dict size $line_group] != 4} {
    error "stagger: the four group clock muxes do not take four delay lines"
}

# Trace a clock pin back to a clock mux, counting inversions. Any mux whose A1 comes from a group's delay line
# belongs to that group, the sensor and SPI muxes included.
proc clock_group {pin} {
    set inverted 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_mux2_* {
                set line [source_net [[$inst findITerm A1] getNet]]
                if {$line eq "NULL" || ![dict exists $::line_group [$line getName]]} {
                    error "stagger: the clock mux [$inst getName] takes no group's delay line"
                }
                return [list [dict get $::line_group [$line getName]] $inverted]
            }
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
                error "stagger: the clock of [[$pin getInst] getName] passes through $master [$inst getName]"
            }
        }
    }
    error "stagger: the clock of [[$pin getInst] getName] reaches no clock mux"
}

# Trace and time every flop. A falling-edge flop's arrival is that of its clock pin's rising edge, half a period
# after the pad's rising edge, and its latency leaves that half period out.
set flop_table [open $::env(STAGGER_FLOPS) w]
puts $flop_table "instance\tgroup\tedge\tlatency_ns"
set total 0
foreach group {0 1 2 3} {
    dict set flops $group 0
    dict set arrivals $group {}
}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master]} {
        continue
    }
    set name [$inst getName]
    lassign [clock_group [$inst findITerm CLK]] group inverted
    set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "stagger: the shift clock does not reach $name"
    }
    dict incr flops $group
    incr total
    if {$inverted} {
        lappend falling [list $name $group $arrival]
        set edge falling
        set latency [expr {$arrival - $period / 2.0}]
    } else {
        dict lappend arrivals $group $arrival
        set edge rising
        set latency $arrival
    }
    puts $flop_table [format "%s\t%d\t%s\t%.3f" $name $group $edge $latency]
}
close $flop_table
if {$total == 0} {
    error "stagger: no flop in $::env(STAGGER_DB)"
}

# Write one line a group, from its rising-edge flops
set report [open $::env(STAGGER_REPORT) w]
puts $report "# stagger in shift mode at the $corner corner, propagated clocks, parasitics $parasitics"
puts $report "# database $::env(STAGGER_DB)"
puts $report "group  flops  share   line_ns  earliest_ns  mean_ns  latest_ns"
foreach group {0 1 2 3} {
    set times [dict get $arrivals $group]
    if {[llength $times] == 0} {
        error "stagger: group $group has no rising-edge flop"
    }
    set earliest [::tcl::mathfunc::min {*}$times]
    set latest [::tcl::mathfunc::max {*}$times]
    dict set window $group [list $earliest $latest]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%5d  %5d  %6.4f  %7.3f  %11.3f  %7.3f  %9.3f" $group [dict get $flops $group] \
        [expr {double([dict get $flops $group]) / $total}] [dict get $line_arrival $group] $earliest $mean $latest]
    puts $report $line
    puts "stagger: $line"
}

# Give each falling-edge flop's edge within the period and its distance to the nearest group's window, taking the
# windows of the cycles before and after as well. The distance is negative inside a window.
if {[llength $falling] == 0} {
    error "stagger: no falling-edge flop, so the chain heads are missing"
}
puts $report "falling_edge_flop                                 group  edge_ns  nearest_group  gap_ns"
foreach flop [lsort -index 0 -dictionary $falling] {
    lassign $flop name group arrival
    set edge [expr {fmod($arrival, $period)}]
    set nearest {}
    foreach other {0 1 2 3} {
        lassign [dict get $window $other] earliest latest
        foreach shift [list [expr {-$period}] 0.0 $period] {
            set gap [expr {max($earliest + $shift - $edge, $edge - $latest - $shift)}]
            if {$nearest eq {} || $gap < [lindex $nearest 1]} {
                set nearest [list $other $gap]
            }
        }
    }
    set line [format "%-48s  %5d  %7.3f  %13d  %6.3f" $name $group $edge {*}$nearest]
    puts $report $line
    puts "stagger: $line"
}
close $report
puts "stagger: $total flops, [llength $falling] on the falling edge, traced to their groups in $::env(STAGGER_FLOPS)"
