# Kerikeri ECO repair in one mode
source flow/setup.tcl

# Load the database and the mode's constraints as sign-off reads them, in a session of its own, since constraints
# read later add to those read before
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
set mode $::env(ECO_MODE)

# The clock session took the fill out and noted every cell's master and place, against which the repairs and the
# route find what changed
set before_file $out/before.tsv
set before [dict create]
set file [open $before_file]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# Estimate every net, then annotate the extracted wires, with the capacitance scaled to each corner's RC as sign-off
# reads them. Nets that an earlier session changed keep their estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$corner.spef
}
set estimated {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $estimated} {
            lappend estimated [$net getName]
        }
    }
}
foreach name $estimated {
    est::estimate_parasitic_net [get_nets $name]
}
puts "eco: $mode, [llength $estimated] nets of earlier repairs estimated, the rest extracted"

# The resizer's database callbacks go to the global router, which needs its routes loaded
global_route -start_incremental -allow_congestion

# Leave out the output ports, whose forwarded clock takes a mix of both corners' latencies in one session. Sign-off
# times them one corner at a time, and they pass there.
if {$mode ne "shift"} {
    set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
}

# The tightest slew and capacitance limits in each SRAM's Liberty at the slow corner
proc macro_limits {} {
    set limits [dict create]
    foreach lib $::env(SLOW_LIBS) {
        if {![regexp {(RM_IHPSG13_\w+?)_slow} [file tail $lib] -> master]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set slews [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text]
        set caps [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)} $text]
        if {$slews eq {} || $caps eq {}} {
            error "eco: no slew or capacitance limit in $lib"
        }
        set slew [tcl::mathfunc::min {*}[lmap {all value} $slews {set value}]]
        set cap [tcl::mathfunc::min {*}[lmap {all value} $caps {set value}]]
        dict set limits $master [list $slew [expr {$cap * 1e-12}]]
    }
    return $limits
}

# SRAM pins near or over their limits. repair_design counts them and changes nothing, since the fix is a buffer at the
# pin: an input whose long wire slows it gets a buffer beside it that drives it alone, and an output whose net is
# over the capacitance limit gets one beside it that takes over every load. The slew bound keeps the repair's margin,
# which covers the typical corner's input limit (0.476 ns against 0.595 ns at the slow corner). Each buffer stands
# outside the halo of the macro edge that the pin is on, and the route stage's legalization finds it a site.
proc buffer_macro_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limits [macro_limits]
    set keep [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
    set keep_cap [expr {1.0 - $::env(ECO_CAP_MARGIN) / 100.0}]
    set offset [expr {$::env(MACRO_HALO) + 2.0}]
    set count 0
    foreach cell [get_cells * -filter "ref_name =~ RM_IHPSG13*"] {
        set master [get_property $cell ref_name]
        if {![dict exists $limits $master]} {
            error "eco: no Liberty limits read for $master"
        }
        lassign [dict get $limits $master] slew_limit cap_limit
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set xl [expr {[$box xMin] / double($dbu)}]
        set yl [expr {[$box yMin] / double($dbu)}]
        set xh [expr {[$box xMax] / double($dbu)}]
        set yh [expr {[$box yMax] / double($dbu)}]
        foreach pin [get_pins -of_objects $cell] {
            set net [get_nets -quiet -of_objects $pin]
            # Clock pins stay with the tree: a buffer there changes the latency of every register that the SRAM
            # talks to, and the leaf net, routed again, took a detour in a trial
            if {$net eq "" || [sta::Pin_is_pwr_gnd $pin] || [string match *_CLK [get_full_name $pin]]} continue
            set direction [get_property $pin direction]
            set slew [get_property $pin slew_max]
            if {$direction eq "input" && $slew ne "" && $slew > $keep * $slew_limit} {
                set kind input
            } elseif {$direction eq "output"
                      && [sta::Net_capacitance $net [sta::cmd_scene] max] > $keep_cap * $cap_limit} {
                set kind output
            } else {
                continue
            }
            set pin_box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            set edges [list [expr {$x - $xl}] west [expr {$xh - $x}] east [expr {$y - $yl}] south [expr {$yh - $y}] north]
            set edge [lindex [lsort -real -stride 2 -index 0 $edges] 1]
            switch $edge {
                west {set x [expr {$xl - $offset}]}
                east {set x [expr {$xh + $offset}]}
                south {set y [expr {$yl - $offset}]}
                north {set y [expr {$yh + $offset}]}
            }
            set name [get_full_name $pin]
            if {$kind eq "input"} {
                insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $pin -location [list $x $y] \
                    -buffer_name eco_pin_buffer -net_name eco_pin_net
                puts [format "eco: buffer before %s, slew %.3f ns against %.3f, at (%.1f, %.1f) %s of the macro" \
                          $name $slew $slew_limit $x $y $edge]
            } else {
                set cap [sta::Net_capacitance $net [sta::cmd_scene] max]
                insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net $net -location [list $x $y] \
                    -buffer_name eco_pin_buffer -net_name eco_pin_net
                puts [format "eco: buffer after %s, %.1f fF against %.1f, at (%.1f, %.1f) %s of the macro" \
                          $name [expr {$cap * 1e15}] [expr {$cap_limit * 1e15}] $x $y $edge]
            }
            incr count
        }
    }
    puts "eco: $count SRAM pins buffered"
}
# Standard-cell outputs whose slew stays over the bound after repair_design, which counts them and leaves them: a
# sg13g2_nand3_1 in lane 2's byte buffer drove 0.19 pF of routed wire at a 2.59 ns slew against 2.51, and the kit has
# no stronger nand3. A buffer beside the driver takes over its loads.
proc buffer_slow_drivers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit ""
    foreach lib $::env(SLOW_LIBS) {
        if {[string match *stdcell* [file tail $lib]]} {
            set file [open $lib]
            regexp {default_max_transition\s*:\s*([0-9.]+)} [read $file] -> limit
            close $file
        }
    }
    if {$limit eq ""} {
        error "eco: no default_max_transition in the standard cells' Liberty at the slow corner"
    }
    set bound [expr {(1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) * $limit}]
    set count 0
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name =~ sg13g2_*"] -filter "direction == output"] {
        if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $bound} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [sta::Pin_is_pwr_gnd $pin]} continue
        set name [get_full_name $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net $net -location [list $x $y] \
            -buffer_name eco_drive_buffer -net_name eco_drive_net
        puts [format "eco: buffer after %s, slew %.3f ns against a bound of %.3f" $name $slew $bound]
        incr count
    }
    puts "eco: $count slow drivers buffered"
}

# The delay cells on a clock path by the scan shift simulation's delay model: from a clock pin back through buffers,
# inverters, delay cells, clock gates and the shift arm (A1) of each clock mux to a pad
proc model_clock_cells {net} {
    set count 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_dlygate* {incr count; set input A}
            sg13g2_buf_* - sg13g2_inv_* {set input A}
            sg13g2_slgcp_* - sg13g2_lgcp_* {set input CLK}
            sg13g2_mux2_* {set input A1}
            sg13g2_IOPad* {return $count}
            default {error "eco: clock path through [$inst getName] ($master), which the delay model does not know"}
        }
        set net [[$inst findITerm $input] getNet]
    }
}

# The delay cells on a chain head's link, from a scan data pin back through buffers, delay cells and the head's shift
# gate to the head
proc model_link_cells {net head} {
    set count 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: chain link net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {$inst eq $head} {
            return $count
        }
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_dlygate* {incr count}
            sg13g2_buf_* {}
            sg13g2_and2_* {
                if {![string match scan_head_?_out [$inst getName]]} {
                    error "eco: chain link through [$inst getName], not a chain head's shift gate"
                }
            }
            default {error "eco: chain link through [$inst getName] ($master), which the delay model does not know"}
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Hold each chain head's link to its first flop in the scan shift simulation's delay model (tests/scan/run.sh): each
# kit delay cell SCAN_SIM_CELL_DELAY, each flop's clock to output SCAN_SIM_CLOCK_TO_OUTPUT, other cells and wires
# none, at a period of SCAN_SIM_PERIOD. The head launches on the falling edge, and its first flop must not take that bit
# at the rising edge before, delayed by its group's line: the link then needs delay cells for the line's delay past
# the half period, and ECO_HEAD_SIM_MARGIN more. The timer's margin (ECO_HEAD_HOLD_MARGIN) alone had left chain 6's
# link with 5 delay cells on the layout of the flow of commit e5b3942, where this model needs 6, and the simulation
# lost the bit (runs/frame_bit.rst).
proc delay_head_links {heads} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_delay $::env(SCAN_SIM_CELL_DELAY)
    foreach head $heads {
        set head_inst [sta::sta_to_db_inst $head]
        set path_end [lindex [find_timing_paths -from $head -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            error "eco: no timed path from [get_full_name $head]"
        }
        set pin [sta::sta_to_db_pin [$path_end pin]]
        if {[[$pin getMTerm] getName] ne "SCD"} {
            error "eco: chain head path ends at [get_full_name [$path_end pin]], not at a scan data pin"
        }
        set flop [$pin getInst]
        set launch [model_clock_cells [[$head_inst findITerm CLK] getNet]]
        set capture [model_clock_cells [[$flop findITerm CLK] getNet]]
        set link [model_link_cells [$pin getNet] $head_inst]
        set need [expr {int(ceil((($capture - $launch) * $cell_delay - $::env(SCAN_SIM_PERIOD) / 2.0 \
                                   - $::env(SCAN_SIM_CLOCK_TO_OUTPUT) + $::env(ECO_HEAD_SIM_MARGIN)) / $cell_delay - 1e-9))}]
        puts [format "eco: chain head %s to %s: %d delay cells on the launch clock, %d on the capture clock, %d on the\
                      link, %d needed by the simulation's model" [$head_inst getName] [$flop getName] $launch $capture \
                  $link [expr {max($need, 0)}]]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {} {$link < $need} {incr link} {
            insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins [$path_end pin] -location [list $x $y] \
                -buffer_name hold_head_delay -net_name hold_head_net
        }
    }
}

# Hold at the scan data pins in shift, with a delay cell in front of each pin alone. The resizer's hold repair put its
# delay cells at the driver, ahead of the functional loads, which shift leaves untimed: one of them cost func setup
# 0.64 ns (runs/eco_modes.rst). A cell at the SCD pin delays the chain link and nothing else.
# The first flop after each chain head keeps a wider margin, ECO_HEAD_HOLD_MARGIN. The head launches on the falling
# edge of group 0 and its first flop takes the bit on the rising edge of its own group, which for chains 6 and 7 is
# group 3, 23.1 ns after group 0 at the slow corner: the hold of that link is the difference of the 39 delay cells of
# the stagger line and the 5 to 10 after the head. The scan shift simulation times every delay cell at 0.6 ns and the
# other cells at 0.1 ns or none, and on the route view's layout it lost chain 6's bit at the head, with 5 delay cells
# there, where OpenROAD's timer read +0.263 ns of hold with the slow corner alone (runs/global_route_model.rst). A
# margin one delay cell wider than the other scan data pins' keeps the link in both.
proc delay_scan_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set heads [get_cells -quiet scan_head_?]
    if {[llength $heads] != 8} {
        error "eco: [llength $heads] chain heads found, 8 expected"
    }
    delay_head_links $heads
    for {set round 1} {$round <= $::env(ECO_SCAN_DELAY_ROUNDS)} {incr round} {
        set pins {}
        set names {}
        set others {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 \
                              -endpoint_path_count 1] {
            set pin [$path_end pin]
            if {[string match */SCD [get_full_name $pin]]} {
                lappend pins $pin
                lappend names [get_full_name $pin]
            } else {
                lappend others [get_full_name $pin]
            }
        }
        set head_pins 0
        foreach path_end [find_timing_paths -from $heads -path_delay min -slack_max $::env(ECO_HEAD_HOLD_MARGIN) \
                              -group_path_count 100 -endpoint_path_count 1] {
            set pin [$path_end pin]
            set name [get_full_name $pin]
            if {![string match */SCD $name]} {
                error "eco: chain head path ends at $name, not at a scan data pin"
            }
            puts [format "eco:   chain head link to %s, hold %.3f ns" $name [sta::time_sta_ui [$path_end slack]]]
            incr head_pins
            if {$name ni $names} {
                lappend pins $pin
                lappend names $name
            }
        }
        puts "eco: shift round $round, [llength $pins] scan data pins under the hold margin ($head_pins after a chain\
              head under its margin), [llength $others] other endpoints"
        foreach name [lrange $others 0 9] {
            puts "eco:   other endpoint $name"
        }
        if {$pins eq {}} break
        foreach pin $pins {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::env(ECO_SCAN_DELAY_CELL) -load_pins $pin -location [list $x $y] \
                -buffer_name hold_scan_delay -net_name hold_scan_net
        }
    }
}

# Nets that the first round's router left shorted with the supply straps over an SRAM. Such a net has loads on the far
# side of the SRAM from its driver, and its route crossed the SRAM on Metal5, where the straps run the full width:
# net30247 and _028938_ over the lane 2 and 3 SRAMs, in the route stage and again in the first round, which had kept
# Metal5 over the SRAMs out of its global route. The loads whose box with the driver meets the SRAM move to a buffer
# outside the SRAM's halo, at the corner that gives the shortest way round, so that neither leg meets any SRAM.
# Where no corner of the SRAM serves, as for an SRAM of an abutting pair, the buffer goes to a corner of the pair, the
# SRAMs that stand closer than two offsets to each other taken as one box, and a leg may be either of its two L shapes:
# net30230 of the route-view trial ran from above the lane 1 SRAM to loads below the lane 2 SRAM, its pair partner 2.5 um
# away (runs/global_route_model.rst).
proc boxes_meet {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc span {x0 y0 x1 y1} {
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
# A leg from (x0, y0) to (x1, y1) is clear of the macros as a box, or with its L shapes as either of them
proc leg_clear {x0 y0 x1 y1 macros l_shapes} {
    if {$l_shapes} {
        set ways [list [list [span $x0 $y0 $x1 $y0] [span $x1 $y0 $x1 $y1]] [list [span $x0 $y0 $x0 $y1] [span $x0 $y1 $x1 $y1]]]
    } else {
        set ways [list [list [span $x0 $y0 $x1 $y1]]]
    }
    foreach way $ways {
        set clear 1
        foreach piece $way {
            foreach macro $macros {
                if {[boxes_meet $piece [lindex $macro 1]]} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return 1
        }
    }
    return 0
}
# The box of a macro together with every macro that stands less than the gap from it, and from those in turn
proc macro_cluster {box macros gap} {
    set grown 1
    while {$grown} {
        set grown 0
        lassign $box x0 y0 x1 y1
        foreach macro $macros {
            lassign [lindex $macro 1] mx0 my0 mx1 my1
            if {$mx0 >= $x0 && $my0 >= $y0 && $mx1 <= $x1 && $my1 <= $y1} continue
            if {[boxes_meet [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]] \
                     [lindex $macro 1]]} {
                set box [list [expr {min($x0, $mx0)}] [expr {min($y0, $my0)}] [expr {max($x1, $mx1)}] [expr {max($y1, $my1)}]]
                set grown 1
                break
            }
        }
    }
    return $box
}
# The corner of a box, an offset out, with the shortest way from the driver round to the loads' centre, every leg clear
proc detour_corner {box offset driver far macros l_shapes} {
    lassign $box x0 y0 x1 y1
    lassign $driver dx dy
    set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    set best ""
    set best_length 1e18
    foreach corner [list [list [expr {$x0 - $offset}] [expr {$y0 - $offset}]] [list [expr {$x1 + $offset}] [expr {$y0 - $offset}]] \
                        [list [expr {$x0 - $offset}] [expr {$y1 + $offset}]] [list [expr {$x1 + $offset}] [expr {$y1 + $offset}]]] {
        lassign $corner kx ky
        set clear [leg_clear $dx $dy $kx $ky $macros $l_shapes]
        foreach load $far {
            if {![leg_clear $kx $ky [lindex $load 1] [lindex $load 2] $macros $l_shapes]} {
                set clear 0
            }
        }
        set length [expr {abs($kx - $dx) + abs($ky - $dy) + abs($cx - $kx) + abs($cy - $ky)}]
        if {$clear && $length < $best_length} {
            set best $corner
            set best_length $length
        }
    }
    return $best
}
proc sta_pin {iterm} {
    set name [[$iterm getMTerm] getName]
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[get_property $pin name] eq $name} {
            return $pin
        }
    }
    error "eco: no timing pin for [[$iterm getInst] getName]/$name"
}
proc detour_shorted_nets {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![file exists $report]} {
        error "eco: no marker report $report from the first round"
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list $inst [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {$value / double($dbu)}}]]
        }
    }
    # Each shorted signal net with the SRAM that its markers lie on
    set shorted [dict create]
    set file [open $report]
    set sources {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x y]} continue
        # The names as the report writes them: a Tcl list would take the backslashes out of an escaped name
        foreach {source name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name in {VDD VSS}} continue
            foreach macro $macros {
                if {[boxes_meet [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]] [lindex $macro 1]]} {
                    dict set shorted $name [lindex $macro 0]
                }
            }
        }
    }
    close $file
    set offset [expr {$::env(MACRO_HALO) + 2.0}]
    set count 0
    dict for {name macro} $shorted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of the marker report is not in the database"
        }
        set box [$macro getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
            x0 y0 x1 y1
        set driver ""
        set far {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] ok x y
            set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            if {[$pin isOutputSignal]} {
                set driver $place
            } elseif {[$pin getInst] ne $macro} {
                lappend far [list $pin {*}$place]
            }
        }
        if {$driver eq ""} {
            error "eco: shorted net $name has no driver"
        }
        lassign $driver dx dy
        set far [lmap load $far {
            lassign $load pin x y
            if {![boxes_meet [span $dx $dy $x $y] [list $x0 $y0 $x1 $y1]]} continue
            set load
        }]
        if {$far eq {}} {
            puts "eco: $name shorted over [$macro getName], no load across it"
            continue
        }
        set best [detour_corner [list $x0 $y0 $x1 $y1] $offset $driver $far $macros 0]
        set round [$macro getName]
        if {$best eq ""} {
            set best [detour_corner [macro_cluster [list $x0 $y0 $x1 $y1] $macros [expr {2 * $offset}]] $offset $driver \
                          $far $macros 1]
            set round "the SRAMs beside [$macro getName]"
        }
        if {$best eq ""} {
            error "eco: no corner of [$macro getName], or of the SRAMs beside it, leads $name round it"
        }
        set pins [lmap load $far {sta_pin [lindex $load 0]}]
        insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -load_pins $pins -location $best \
            -buffer_name eco_detour_buffer -net_name eco_detour_net
        puts [format "eco: %s shorted over %s, %d loads across it moved to a buffer at (%.1f, %.1f) round %s" $name \
                  [$macro getName] [llength $far] {*}$best $round]
        incr count
    }
    puts "eco: $count shorted nets led round their SRAMs"
}

# Setup endpoints that sizing leaves under the margin: a clock buffer in front of the capture register's clock pin
# alone delays its clock, where the register's own paths and its hold have the slack to give. Lane 4's done flag
# missed setup by 0.08 ns at sign-off with its clock 0.91 ns ahead of the launch's, which came through a clock gate
# (runs/eco_modes.rst). Each round adds one buffer per endpoint and times it again.
proc delay_capture_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin $::env(ECO_SKEW_MARGIN)
    set count 0
    for {set round 1} {$round <= $::env(ECO_SKEW_ROUNDS)} {incr round} {
        # Read every endpoint first, since a change to the netlist leaves the path objects stale
        set candidates {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                              -endpoint_path_count 1] {
            set end_pin [$path_end pin]
            set register [get_cells -of_objects $end_pin]
            if {[get_property $end_pin name] ne "D" || ![string match sg13g2_sdf* [get_property $register ref_name]]} continue
            lappend candidates [list $end_pin [get_property $path_end startpoint] [get_property $path_end slack]]
        }
        set delayed 0
        foreach candidate $candidates {
            lassign $candidate end_pin start_pin slack
            set clock_pin ""
            set output_pin ""
            foreach pin [get_pins -of_objects [get_cells -of_objects $end_pin]] {
                switch [get_property $pin name] {
                    CLK {set clock_pin $pin}
                    Q {set output_pin $pin}
                }
            }
            if {$clock_pin eq "" || $output_pin eq ""} continue
            set name [get_full_name $end_pin]
            set needed [expr {$margin - $slack}]
            set capture [get_property $clock_pin arrival_max_rise]
            set launch [get_property $start_pin arrival_max_rise]
            set given [get_property $output_pin slack_max]
            set hold [get_property $end_pin slack_min]
            set shift [expr {max($needed, $::env(ECO_SKEW_STEP))}]
            if {$given < $shift + $margin || $hold < $shift + $::env(ECO_HOLD_MARGIN)} {
                puts [format "eco: %s at %.3f ns left, launch %.3f ns after capture, %.3f ns on its own paths, hold %.3f" \
                          $name $slack [expr {$launch - $capture}] $given $hold]
                continue
            }
            set box [[sta::sta_to_db_pin $clock_pin] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $::env(ECO_SKEW_BUFFER) -load_pins $clock_pin -location [list $x $y] \
                -buffer_name eco_skew_buffer -net_name eco_skew_net
            [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
            est::estimate_parasitic_net [get_nets -of_objects $clock_pin]
            puts [format "eco: round %d, clock of %s delayed, slack %.3f ns, launch %.3f ns after capture" \
                      $round $name $slack [expr {$launch - $capture}]]
            incr delayed
        }
        incr count $delayed
        if {$delayed == 0} break
    }
    puts "eco: $count clock buffers for setup"
}

puts "== $mode before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair in each mode what its constraints time: every check in func, with a buffer at each SRAM pin over its limits and
# after each slow driver; the reset path from rst_n and hold in capture; hold on the chain links in shift, at the scan
# data pins first. Setup is repaired by sizing alone, which moves no cell; the buffering moves stopped on GRT-0703 at
# pins whose routes the incremental global route does not hold. Hold keeps a wider margin than the first round's, since
# the route of the changed nets moved hold by up to 0.07 ns (runs/eco_modes.rst), and setup a margin of its own, since
# that route moved setup by 0.10 ns at u_core.u_context_store.write_word[4], from +0.06 to -0.04 ns, on the route
# view's layout (runs/global_route_model.rst).
# No pin swaps: a swap changes which net meets which pin of a cell that keeps its master and place, which the route
# session does not see, so the old wires stayed on the old pins: net30376 was left open at a swapped input of an xnor in
# the signed database of commit 499a01b (runs/eco_modes.rst).
set margins [list -max_utilization $::env(MAX_UTILIZATION)]
set setup [list -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap {*}$margins]
set hold [list -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -skip_pin_swap \
              {*}$margins]
switch $mode {
    func {
        detour_shorted_nets [file dirname $::env(ECO_DB)]/eco_drc.rpt
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$margins
        buffer_macro_pins
        buffer_slow_drivers
        repair_timing {*}$setup
        delay_capture_clocks
        repair_timing {*}$hold
    }
    capture {
        repair_timing {*}$setup
        repair_timing {*}$hold
    }
    shift {
        delay_scan_pins
        repair_timing {*}$hold
    }
}

# Mend the slew and capacitance of the hold buffers' nets
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$margins
if {$mode ne "shift"} {
    repair_timing {*}$setup
}

puts "== $mode after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $::env(ECO_OUT_DB)
