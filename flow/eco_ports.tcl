# Kerikeri port-register ECO on the setup ECO's routed database: chain heads' clocks in shift
#
# Sign-off judges the skew of the registers behind the ports in shift as each one's clock latency against their mean,
# within 1.2 ns. The heads sit beside the scan input pads, on the far leaves of group 0's register tree, and on the
# layout of the flow of commit 65da0bf the branch to scan_head_3 ran 540 um north and 650 um back south, so that its
# clock came 6.02 ns after the edge at the slow corner against a mean of 4.55 ns (1.47 ns, runs/clock_drivers.rst).
# Each head whose latency is over ECO_PORT_SKEW_BOUND later than the mean of the heads and tails gets its clock from a
# copy of a buffer higher up its own branch, never past the group clock mux: the copy stands beside that buffer on the
# same input net and drives the head's inverter alone, over a wire of its own. Of the buffers within ECO_PORT_REACH um
# of the inverter, the one that brings the head's latency nearest that mean is taken. The branch's own nets are long:
# its repeaters drove 0.44 and 0.49 pF with 0.7 ns of wire delay each, so a tap on one of them would take its
# lateness along. This session takes the fill out, notes every cell's master and place, makes the change and splits
# the nets over the slew and capacitance limits; the route session (flow/eco_route.tcl) routes what changed.
source flow/setup.tcl

read_db $::env(ECO_IN_DB)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_IN_SPEF_DIR)/$corner.final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc input_loads {net} {
    return [llength [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
}

# Latency of each head (falling edge, through its inverter) and tail (rising edge) at the clock pin, in ns from the
# edge, the late arrival over both corners' sessions
proc latencies {} {
    set result [dict create]
    for {set chain 0} {$chain < 8} {incr chain} {
        dict set result scan_head_$chain \
            [expr {[get_property [get_pins scan_head_$chain/CLK] arrival_max_rise] - $::half}]
        dict set result scan_tail_$chain [get_property [get_pins scan_tail_$chain/CLK] arrival_max_rise]
    }
    return $result
}
puts "== shift before the ECO, extracted"
report_worst_slack -max
report_worst_slack -min
set before_latency [latencies]
set target [expr {[tcl::mathop::+ {*}[dict values $before_latency]] / 16.0}]
dict for {name latency} $before_latency {
    puts [format "eco: %s clock %.3f ns, %+.3f ns from the mean of %.3f ns" $name $latency [expr {$latency - $target}] \
        $target]
}

# With ECO_PORTS_REPORT set, the session only reports the latencies, as on the routed result
if {[info exists ::env(ECO_PORTS_REPORT)]} {
    exit
}
remove_fillers
set file [open $out/before.tsv w]
foreach inst [$block getInsts] {
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
}
close $file
global_route -start_incremental -allow_congestion
set moved 0
for {set chain 0} {$chain < 8} {incr chain} {
    set head scan_head_$chain
    set latency [dict get $before_latency $head]
    if {$latency - $target <= $::env(ECO_PORT_SKEW_BOUND)} continue
    set inverter [[[[$block findInst $head] findITerm CLK] getNet] getFirstOutput]
    if {$inverter eq "NULL"} {
        error "eco: $head has no clock driver"
    }
    set inverter [$inverter getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        error "eco: $head is clocked by [$inverter getName], not by its inverter"
    }
    set inverter_delay [expr {[get_property [get_pins $head/CLK] arrival_max_rise] \
                                  - [get_property [get_pins [$inverter getName]/A] arrival_max_fall]}]
    lassign [centre $inverter] x y
    set best NULL
    set best_error [expr {abs($latency - $target)}]
    set net [[$inverter findITerm A] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        lassign [centre $buffer] bx by
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance <= $::env(ECO_PORT_REACH) && [input_loads $above] < $::env(CTS_CLUSTER_SIZE)} {
            # The copy's own delay, with a light load, is taken as the buffer's on its leaf nets
            set estimate [expr {[get_property [get_pins [$buffer getName]/A] arrival_max_fall] - $half \
                                    + $::env(ECO_PORT_BUFFER_DELAY) + $distance * $::env(ECO_PORT_WIRE_DELAY) / 1000.0 \
                                    + $inverter_delay}]
            if {abs($estimate - $target) < $best_error} {
                set best $buffer
                set best_error [expr {abs($estimate - $target)}]
                set best_estimate $estimate
            }
        }
        set net $above
    }
    if {$best eq "NULL"} {
        puts "eco: $head, no buffer within reach brings its clock nearer the mean"
        continue
    }
    set master [$best getMaster]
    set copy [odb::dbInst_create $block $master clkport_$head]
    set copy_net [odb::dbNet_create $block clkport_${head}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set old [[$inverter findITerm A] getNet]
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $copy_net
    lassign [centre $best] bx by
    $copy setLocation [expr {$bx - [$master getWidth] / 2}] [expr {$by - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    # The old net keeps its other loads; its wire to the inverter goes, and the route session routes it from its guides
    set wire [$old getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr moved
    puts [format "eco: %s clock from clkport_%s, a copy of %s, %.2f ns expected against a mean of %.2f ns" $head \
        $head [$best getName] $best_estimate $target]
}
puts "eco: $moved chain head clocks moved"

# Split the signal nets whose loads the extraction puts over the kit's slew or capacitance limit. The setup ECO's
# route on the layout of the flow of commit 65da0bf took net44374, from an sg13g2_buf_16 to five loads 760 um apart in
# front of the FIFO's pins, 1.25 pF round, and the loads saw slews of 4.0 to 4.4 ns against 2.51 (runs/clock_drivers.rst).
# The resizer estimates such a net by its placement and sees nothing to mend, so the loads farther than ECO_SPLIT_NEAR um
# from the driver move to a buffer at the far load nearest the driver. Each part is then routed anew, and the route
# session guides a part that it takes far round over its pins' box.
proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set violating [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    if {[string match u_pad_* $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        error "eco: pin $name of the limit report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict set violating [get_full_name $net] $net
}
set split 0
dict for {name net} $violating {
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] x0 y0
    set far {}
    set nearest ""
    set nearest_distance 1e18
    foreach pin $loads {
        lassign [pin_centre $pin] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance <= $::env(ECO_SPLIT_NEAR)} continue
        lappend far $pin
        if {$distance < $nearest_distance} {
            set nearest $pin
            set nearest_distance $distance
        }
    }
    if {[llength $far] == 0} {
        puts "eco: $name over a limit with every load within $::env(ECO_SPLIT_NEAR) um of its driver, left"
        continue
    }
    set location [pin_centre $nearest]
    insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $far -location $location \
        -buffer_name eco_split_buffer -net_name eco_split_net
    puts [format "eco: %s split, %d of %d loads to a buffer at (%.0f, %.0f)" $name [llength $far] [llength $loads] \
        {*}$location]
    incr split
}
puts "eco: [dict size $violating] signal nets over the slew or capacitance limit, $split split"
write_db $::env(ECO_OUT_DB)
