# Stagger report in shift mode at the fast corner

# Load the fast corner alone, since a second corner mixes into clock latencies
define_corners fast
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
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
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Read each flop's group and edge from the chain map
set map [open $::env(SCAN_MAP)]
gets $map header
if {$header ne "chain\tgroup\tposition\tedge\tinstance\tx_um\ty_um"} {
    error "stagger: $::env(SCAN_MAP) is not a chain map"
}
set total 0
set ends [dict create head {} tail {}]
foreach group {0 1 2 3} {
    dict set flops $group 0
    dict set arrivals $group {}
}
while {[gets $map line] >= 0} {
    lassign [split $line \t] chain group position edge instance
    dict incr flops $group
    incr total

    set pin [get_pins -quiet "$instance/CLK"]
    if {[llength $pin] != 1} {
        error "stagger: no clock pin on $instance"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "stagger: the shift clock does not reach $instance"
    }

    # Keep the chain heads and tails apart as well, and time only the rising-edge flops in the groups, since the
    # falling ones switch half a period away
    if {[regexp {^scan_(head|tail)_} $instance -> end]} {
        dict lappend ends $end $arrival
    }
    if {$edge eq "rising"} {
        dict lappend arrivals $group $arrival
    }
}
close $map

# Measure each delay line where it enters its group's clock mux, which the tree below does not load
foreach group {0 1 2 3} {
    dict set line_arrival $group [get_property [get_pins "u_core.u_group_clock_mux_$group.u_cell/A1"] arrival_max_rise]
}

# Write one line a group
set report [open $::env(STAGGER_REPORT) w]
puts $report "# stagger in shift mode at the fast corner, propagated clocks, parasitics $parasitics"
puts $report "# database $::env(STAGGER_DB)"
puts $report "group  flops  share   line_ns  earliest_ns  mean_ns  latest_ns"
foreach group {0 1 2 3} {
    set times [dict get $arrivals $group]
    if {[llength $times] == 0} {
        error "stagger: group $group has no rising-edge flop"
    }
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%5d  %5d  %6.4f  %7.3f  %11.3f  %7.3f  %9.3f" $group [dict get $flops $group] \
        [expr {double([dict get $flops $group]) / $total}] [dict get $line_arrival $group] \
        [::tcl::mathfunc::min {*}$times] $mean [::tcl::mathfunc::max {*}$times]]
    puts $report $line
    puts "stagger: $line"
}

# Note where the heads' falling edge and the tails' rising edge arrive, the heads counted from the falling edge
set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach end {head tail} offset [list $half 0.0] {
    set times [lmap time [dict get $ends $end] {expr {$time - $offset}}]
    if {[llength $times] == 0} {
        error "stagger: the chain map has no chain ${end}s"
    }
    set line [format "# %d chain %ss on the undelayed branch, edges %.3f to %.3f ns" [llength $times] $end \
        [::tcl::mathfunc::min {*}$times] [::tcl::mathfunc::max {*}$times]]
    puts $report $line
    puts "stagger: $line"
}
close $report
