# Kerikeri clock buffer placement after the tree builder
#
# The builder places its buffers on the points of an H-tree over each group's sinks. Where such a point falls on the
# lane SRAM column, legalization pushes the buffer to the edge of the SRAM pair, and on the lane-region placement
# 616 of 5,954 clock drivers stood over 100 um from the loads they drive, leaves among them (980 um at worst).
# The routed slew misses, the late gated branch of the dispatcher's queue and the hold misses that it causes come
# from those wires (runs/clock_tree.rst). This pass moves each tree buffer, leaves first, to the centre of the pins
# that it drives, so that each net of the tree spans its own loads and the long wire, if any, is driven by the buffer
# above on a net with few loads. The builder's repeaters on long trunks keep their places. A buffer that is the only load of a clock gate or a clock mux is put beside that
# cell instead, since those cells drive weakly (sg13g2_slgcp_1). The caller legalizes afterwards.

namespace eval clock_placement {}

# The output net of an instance, or NULL
proc clock_placement::output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

# The centre of an instance's box
proc clock_placement::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The mean place of the loads of a net, leaving out the builder's dummy loads, which go beside their driver
proc clock_placement::load_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
        lassign [clock_placement::centre [$pin getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The distances of the tree buffers from their loads' centre, in um: count over 50 and 100 um, and the worst
proc clock_placement::report {block label} {
    set dbu [$block getDbUnitsPerMicron]
    set over_50 0
    set over_100 0
    set worst 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [clock_placement::output_net $inst]
        if {$net eq "NULL"} continue
        set target [clock_placement::load_centre $net]
        if {$target eq {}} continue
        lassign [clock_placement::centre $inst] x y
        set distance [expr {(abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y)) / double($dbu)}]
        incr count
        if {$distance > 50} {incr over_50}
        if {$distance > 100} {incr over_100}
        if {$distance > $worst} {set worst $distance}
    }
    puts [format "clock placement %s: %d tree buffers, %d over 50 um and %d over 100 um from their loads, worst %.0f um" \
        $label $count $over_50 $over_100 $worst]
}

# Move the tree buffers. Returns the number moved.
proc clock_placement::place {block} {
    set dbu [$block getDbUnitsPerMicron]
    # Height of each tree buffer above its leaves: 0 for a buffer that drives no tree buffer
    set buffers {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]] && [clock_placement::output_net $inst] ne "NULL"} {
            lappend buffers $inst
        }
    }
    set height [dict create]
    set changed 1
    foreach inst $buffers {
        dict set height [$inst getName] 0
    }
    while {$changed} {
        set changed 0
        foreach inst $buffers {
            set level 0
            foreach pin [[clock_placement::output_net $inst] getITerms] {
                if {![$pin isInputSignal]} continue
                set load [$pin getInst]
                if {[dict exists $height [$load getName]]} {
                    set level [expr {max($level, [dict get $height [$load getName]] + 1)}]
                }
            }
            if {$level > [dict get $height [$inst getName]]} {
                dict set height [$inst getName] $level
                set changed 1
            }
        }
    }
    set order {}
    foreach inst $buffers {
        lappend order [list [dict get $height [$inst getName]] $inst]
    }
    set moved 0
    foreach entry [lsort -integer -index 0 $order] {
        set inst [lindex $entry 1]
        if {[$inst isFixed]} continue
        # A buffer that is the only load of a clock gate or mux goes beside it
        set input_net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                set input_net [$pin getNet]
            }
        }
        set target {}
        if {$input_net ne "NULL"} {
            set driver NULL
            set loads 0
            foreach pin [$input_net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                } elseif {[$pin isInputSignal]} {
                    incr loads
                }
            }
            if {$driver ne "NULL" && $loads == 1 && [[$driver getMaster] getType] eq "CORE"
                    && [regexp {slgcp|lgcp|mux2} [[$driver getMaster] getName]]} {
                set target [clock_placement::centre $driver]
            }
        }
        # A repeater of the builder's, with one tree buffer as its load, keeps its place on the trunk
        if {$target eq {}} {
            set net [clock_placement::output_net $inst]
            set loads [lmap pin [$net getITerms] {
                if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
                set pin
            }]
            if {[llength $loads] == 1 && [string match clkbuf* [[[lindex $loads 0] getInst] getName]]} continue
            set target [clock_placement::load_centre $net]
        }
        if {$target eq {}} continue
        lassign [clock_placement::centre $inst] x y
        if {abs([lindex $target 0] - $x) + abs([lindex $target 1] - $y) < 20 * $dbu} continue
        set master [$inst getMaster]
        $inst setLocation [expr {[lindex $target 0] - [$master getWidth] / 2}] \
            [expr {[lindex $target 1] - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "clock placement: $moved tree buffers moved to their loads"
    return $moved
}

# Drive the sinks of a small tree from its root buffer alone.
# The builder splits every net at least once, so a clock gate with three registers got a root buffer and two leaf
# buffers: 606 of its 829 nets had three buffers, and a register behind a gate sat two buffer levels below the gate
# where one serves. Where a buffer's loads are leaf buffers with at most a cluster's sinks in all, within a cluster's
# reach, the buffer takes the sinks and the leaves and their dummy loads are removed.
proc clock_placement::collapse_small_trees {block cluster_size reach} {
    set dbu [$block getDbUnitsPerMicron]
    set removed 0
    set collapsed 0
    set names [lmap inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        $inst getName
    }]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [clock_placement::output_net $inst]
        if {$net eq "NULL"} continue
        set leaves {}
        set sinks {}
        set dummies {}
        set small 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set load [$pin getInst]
            if {[string match clkload* [$load getName]]} {
                lappend dummies $load
                continue
            }
            if {![string match clkbuf* [$load getName]]} {
                set small 0
                break
            }
            lappend leaves $load
            foreach leaf_pin [[clock_placement::output_net $load] getITerms] {
                if {![$leaf_pin isInputSignal]} continue
                set sink [$leaf_pin getInst]
                if {[string match clkload* [$sink getName]]} {
                    lappend dummies $sink
                } elseif {[string match clkbuf* [$sink getName]] || [[$sink getMaster] findMTerm GCLK] ne "NULL"} {
                    set small 0
                } else {
                    lappend sinks $leaf_pin
                }
            }
        }
        if {!$small || [llength $leaves] == 0 || [llength $sinks] > $cluster_size} continue
        set xs [lmap pin $sinks {lindex [clock_placement::centre [$pin getInst]] 0}]
        set ys [lmap pin $sinks {lindex [clock_placement::centre [$pin getInst]] 1}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                          - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span > $reach} continue
        foreach pin $sinks {
            $pin disconnect
            $pin connect $net
        }
        foreach cell [concat $leaves $dummies] {
            set leaf_net [clock_placement::output_net $cell]
            foreach pin [$cell getITerms] {
                $pin disconnect
            }
            odb::dbInst_destroy $cell
            if {$leaf_net ne "NULL" && [llength [$leaf_net getITerms]] == 0} {
                odb::dbNet_destroy $leaf_net
            }
            incr removed
        }
        incr collapsed
    }
    puts "clock placement: $collapsed small trees collapsed onto their root buffers, $removed buffers and dummy loads removed"
    return $collapsed
}

# Clusters of pins within the reach, by halving along the longer side
proc clock_placement::bisect {pins reach dbu} {
    set xs [lmap pin $pins {lindex [clock_placement::centre [$pin getInst]] 0}]
    set ys [lmap pin $pins {lindex [clock_placement::centre [$pin getInst]] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || ($width + $height) <= $reach * $dbu} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [clock_placement::centre [$pin getInst]] $axis]}]]
    set sorted [lmap entry $sorted {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_placement::bisect [lrange $sorted 0 [expr {$half - 1}]] $reach $dbu] \
                [clock_placement::bisect [lrange $sorted $half end] $reach $dbu]]
}

# Split the loads of a tree buffer that spread past the reach into clusters within it, by halving along the longer
# side, and give each further cluster a copy of the buffer at its centre. The builder's H-tree hangs registers that
# lie far apart on one net: on the tree-stage database of commit 62cbbb6, 32 register clock pins were over 0.2 ns of
# slew at the slow corner, on nets of 4 to 8 loads spread over 1,000 to 1,500 um (the vertical wavelet's write
# registers along the SRAM column, the FIFO's clock pin). A copy hangs beside the buffer on its input net where that
# has room under the fanout limit, and below the buffer otherwise, which then drives only the copies.
proc clock_placement::split_spread_nets {block reach fanout} {
    set dbu [$block getDbUnitsPerMicron]
    set clones 0
    set split 0
    set names [lmap inst [$block getInsts] {if {![string match clkbuf* [$inst getName]]} continue; $inst getName}]
    foreach name $names {
        set inst [$block findInst $name]
        set net [clock_placement::output_net $inst]
        if {$net eq "NULL"} continue
        set input [$inst findITerm A]
        set above [$input getNet]
        if {$above eq "NULL"} continue
        set loads [lmap pin [$net getITerms] {
            if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
            set pin
        }]
        if {[llength $loads] < 2} continue
        # Trunk nets, which drive tree buffers alone, keep the builder's repeaters
        set sinks 0
        set kept 0
        foreach pin $loads {
            if {![string match clkbuf* [[$pin getInst] getName]]} {
                incr sinks
            }
            if {[[$pin getInst] isDoNotTouch]} {
                set kept 1
            }
        }
        if {$sinks == 0 || $kept} continue
        set groups [clock_placement::bisect $loads $reach $dbu]
        if {[llength $groups] < 2} continue
        # The clones hang beside the buffer on its input net where that has room under the fanout limit, and below it
        # otherwise, where the buffer then drives only them
        set above_loads [llength [lmap pin [$above getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
        set source $above
        set first 1
        if {$above_loads + [llength $groups] - 1 > $fanout} {
            set source $net
            set first 0
        }
        set master [$inst getMaster]
        set index 0
        foreach group [lrange $groups $first end] {
            set clone [odb::dbInst_create $block $master ${name}_split$index]
            set clone_net [odb::dbNet_create $block [$net getName]_split$index]
            $clone_net setSigType CLOCK
            [$clone findITerm A] connect $source
            [$clone findITerm X] connect $clone_net
            foreach pin $group {
                $pin disconnect
                $pin connect $clone_net
            }
            lassign [clock_placement::load_centre $clone_net] x y
            $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $clone setPlacementStatus PLACED
            incr index
            incr clones
        }
        if {$first} {
            lassign [clock_placement::load_centre $net] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        incr split
    }
    puts "clock placement: $split spread nets split, $clones buffers added"
    return $clones
}

# Repeat the long branches of the tree: each load farther than the reach from its driver gets a chain of buffers,
# evenly spaced on the way. Moving the buffers to their loads stretched the nets from the builder's repeaters, which
# keep their places, to the branch points that moved (one load 760 to 990 um away), and a buffer with such an input
# passes on a slow edge however short its own net is.
proc clock_placement::repeat_long_branches {block reach buffer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_name]
    set added 0
    set branches 0
    set names [lmap inst [$block getInsts] {if {![string match clkbuf* [$inst getName]]} continue; $inst getName}]
    foreach name $names {
        set inst [$block findInst $name]
        set net [clock_placement::output_net $inst]
        if {$net eq "NULL"} continue
        lassign [clock_placement::centre $inst] x0 y0
        set index 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [string match clkload* [[$pin getInst] getName]]} continue
            if {[[$pin getInst] isDoNotTouch]} continue
            lassign [clock_placement::centre [$pin getInst]] x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            set count [expr {int(ceil($distance / $reach)) - 1}]
            if {$count < 1} continue
            set source $net
            for {set step 1} {$step <= $count} {incr step} {
                set repeater [odb::dbInst_create $block $master ${name}_repeat${index}_$step]
                set repeater_net [odb::dbNet_create $block [$net getName]_repeat${index}_$step]
                $repeater_net setSigType CLOCK
                [$repeater findITerm A] connect $source
                [$repeater findITerm X] connect $repeater_net
                set fraction [expr {double($step) / ($count + 1)}]
                $repeater setLocation [expr {int($x0 + ($x1 - $x0) * $fraction - [$master getWidth] / 2)}] \
                    [expr {int($y0 + ($y1 - $y0) * $fraction - [$master getHeight] / 2)}]
                $repeater setPlacementStatus PLACED
                set source $repeater_net
                incr added
            }
            $pin disconnect
            $pin connect $source
            incr index
            incr branches
        }
    }
    puts "clock placement: $branches branches longer than $reach um repeated with $added buffers"
    return $added
}

# Put each dummy load of the builder beside the buffer that drives it.
# The builder adds them to even out a level's loads, but they stay where it first put the buffer. Once the buffers
# had moved to their loads, 41 of 838 stood over 100 um from their drivers (853 um at worst), and the leaf nets that
# they stretched gave the context store's registers a clock-pin slew of 290 ps at the typical corner.
proc clock_placement::place_dummy_loads {block} {
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![string match clkload* [$inst getName]]} continue
        set driver NULL
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            foreach other [[$pin getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "NULL"} continue
        lassign [clock_placement::centre $driver] x y
        lassign [clock_placement::centre $inst] old_x old_y
        set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
        set worst [expr {max($worst, $distance)}]
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts [format "clock placement: %d dummy loads put beside their drivers, the farthest had stood %.0f um away" \
        $moved $worst]
    return $moved
}

# Drive a clock's inverted sinks from inverters at the clock's root, one sg13g2_inv_4 for each cluster of at most
# eight sinks, beside them. Synthesis gives the sensor's falling-edge registers one inverter, which the tree builder
# takes for a sink: an sg13g2_inv_1 at the bottom of the tree with 15 loads across 350 um, which added 0.67 ns to
# the falling branch at the slow corner on top of the pad's falling edge, 0.58 ns behind its rising one. From the
# root, the inverted branch skips the builder's buffer levels instead.
proc clock_placement::invert_at_root {block root cluster_size} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_inv_4]
    set leaves [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || ![string match clkbuf* [[$pin getInst] getName]]} continue
            set next [clock_placement::output_net [$pin getInst]]
            if {$next ne "NULL"} {
                lappend leaves $next
                lappend queue $next
            }
        }
    }
    set count 0
    foreach net $leaves {
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inverter [$pin getInst]
            if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
            set output [clock_placement::output_net $inverter]
            if {$output eq "NULL"} continue
            set loads [lsort -integer -index 1 [lmap load [$output getITerms] {
                if {![$load isInputSignal]} continue
                list $load [lindex [clock_placement::centre [$load getInst]] 1]
            }]]
            if {[llength $loads] == 0} continue
            set clusters [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
            set share [expr {([llength $loads] + $clusters - 1) / $clusters}]
            for {set first 0} {$first < [llength $loads]} {incr first $share} {
                set name clkinv_[$inverter getName]_$count
                set new [odb::dbInst_create $block $master $name]
                set new_net [odb::dbNet_create $block ${name}_net]
                $new_net setSigType CLOCK
                [$new findITerm A] connect $root
                [$new findITerm Y] connect $new_net
                set cluster {}
                foreach entry [lrange $loads $first [expr {$first + $share - 1}]] {
                    set load [lindex $entry 0]
                    $load disconnect
                    $load connect $new_net
                    lappend cluster $load
                }
                lassign [clock_placement::load_centre $new_net] x y
                $new setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $new setPlacementStatus PLACED
                puts "clock placement: $name drives [llength $cluster] sinks from [$root getName]"
                incr count
            }
            foreach load [$inverter getITerms] {
                $load disconnect
            }
            odb::dbInst_destroy $inverter
            odb::dbNet_destroy $output
        }
    }
    return $count
}

# Clock the registers behind output ports near the clock's mean latency, which sets the port budgets.
# The packer's output registers load through a clock gate, and the gate with the tree below it put them 1.5 ns after
# the core clock's mean at the slow corner, against a port skew limit of 0.5 ns. Each such gate is moved up its own
# tree, never past the group's clock mux, to the net whose arrival brings the registers closest to the mean.
# The registers behind an output port, through its pad, buffers and the scan-out selection
proc clock_placement::port_registers {block port} {
    set found {}
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isOutputSignal] || [string match bondpad* [[$inst getMaster] getName]]} continue
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
                continue
            }
            if {$depth >= 6} continue
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] in [list NULL $net]} continue
                if {[[$input getNet] getSigType] in {POWER GROUND}} continue
                lappend queue [list [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

proc clock_placement::hoist_port_gates {block clock ports cluster_size} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend latencies [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set gates [dict create]
    set registers {}
    foreach port $ports {
        set behind [clock_placement::port_registers $block $port]
        if {[llength $behind] == 0} {
            puts "clock placement: no register found behind $port"
        }
        lappend registers {*}$behind
    }
    foreach inst [lsort -unique $registers] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        while {[$net getFirstOutput] ne "NULL" && [string match clkbuf* [[[$net getFirstOutput] getInst] getName]]} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} continue
        dict lappend gates [[$driver getInst] getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    dict for {name arrivals} $gates {
        set gate [$block findInst $name]
        set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        set best NULL
        set best_error [expr {abs($registers - $mean)}]
        set net [[$gate findITerm CLK] getNet]
        while {[$net getFirstOutput] ne "NULL" && [string match clkbuf* [[[$net getFirstOutput] getInst] getName]]} {
            set buffer [[$net getFirstOutput] getInst]
            set net [[$buffer findITerm A] getNet]
            set arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
            set error [expr {abs($registers - $gate_arrival + $arrival - $mean)}]
            set loads [llength [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
            if {$error < $best_error && $loads < $cluster_size} {
                set best $net
                set best_error $error
            }
        }
        puts [format "clock placement: %s with %d port registers at %.2f ns against a mean of %.2f ns" $name \
            [llength $arrivals] $registers $mean]
        if {$best eq "NULL"} continue
        set old [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
        puts [format "clock placement: %s moves to %s, registers expected %.2f ns from the mean" $name [$best getName] \
            $best_error]
        # Remove buffers left without loads
        while {$old ne "NULL" && [llength [lmap pin [$old getITerms] {if {![$pin isInputSignal]} continue; set pin}]] == 0} {
            set driver [$old getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
            set buffer [$driver getInst]
            set above [[$buffer findITerm A] getNet]
            foreach pin [$buffer getITerms] {
                $pin disconnect
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $above
        }
    }
}

# Buffer the net from each stagger delay line's last cell to its group clock mux. The delay cell drives weakly: with
# 1,470 um of wire to its mux a line's last cell drove 418 fF against the limit of 300 fF at the slow corner, and with
# 410 um, left unbuffered under a reach of 1,000 um, 489 fF at a slew of 3.08 ns (the layout of the flow of commit
# e5b3942). A buffer beside the delay cell now drives the wire, with a repeater every reach um on the way.
proc clock_placement::repeat_delay_lines {block reach buffer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} continue
        set net [clock_placement::output_net $inst]
        if {$net eq "NULL"} continue
        set loads [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] eq "sg13g2_dlygate4sd3_1"} continue
        lassign [clock_placement::centre $inst] x y
        lassign [clock_placement::centre [[lindex $loads 0] getInst]] load_x load_y
        set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
        set steps [expr {max(0, int(ceil($distance / $reach)) - 1)}]
        set load [lindex $loads 0]
        set source $net
        for {set step 0} {$step <= $steps} {incr step} {
            set name clkrepeat_[string map {\\ {} [ _ ] _ . _} [$inst getName]]_$step
            set buffer [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $new_net
            set fraction [expr {double($step) / ($steps + 1)}]
            $buffer setLocation [expr {int($x + ($load_x - $x) * $fraction - [$master getWidth] / 2)}] \
                [expr {int($y + ($load_y - $y) * $fraction - [$master getHeight] / 2)}]
            $buffer setPlacementStatus PLACED
            set source $new_net
            incr count
        }
        $load disconnect
        $load connect $source
        puts [format "clock placement: %s drives %s through %d buffers, %.0f um to its load" [$inst getName] \
            [[$load getInst] getName] [expr {$steps + 1}] $distance]
    }
    return $count
}

# The instances that pass a clock on from an input to their output: buffers, inverters, delay cells, clock gates and
# clock muxes
proc clock_placement::passes_clock {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} [[$inst getMaster] getName]]
}

# Split every net of the clock network whose driver has more loads than the kit's fanout limit.
# The tree builder drove three gated clocks' 16 level-4 buffers straight from their root buffer
# (clkbuf_0__091844_, _091847_ and _091849_ on the layout of the flow of commit e5b3942), where sign-off allows 8, and
# no later step repairs a clock net's driver. The nets are found by tracing forward from the clock pads through the
# cells that pass a clock on. The loads are halved along the longer side of their box until each part is within the
# limit. A buffer driver gets a copy for each further part on its own input net where that net has room under the
# limit, as split_spread_nets does, so that no level is added; any other driver, and a buffer whose input net has no
# room, drives one new buffer for each part at the part's centre.
proc clock_placement::bisect_count {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [clock_placement::centre [$pin getInst]] 0}]
    set ys [lmap pin $pins {lindex [clock_placement::centre [$pin getInst]] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [clock_placement::centre [$pin getInst]] $axis]}]]
    set sorted [lmap entry $sorted {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_placement::bisect_count [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [clock_placement::bisect_count [lrange $sorted $half end] $limit]]
}

proc clock_placement::clock_nets {block ports} {
    set nets {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "clock placement: no port $port"
        }
        foreach pin [[$bterm getNet] getITerms] {
            foreach out [[$pin getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![clock_placement::passes_clock $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc clock_placement::split_wide_nets {block ports fanout buffer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    set split 0
    set added 0
    set nets [clock_placement::clock_nets $block $ports]
    foreach net $nets {
        set loads [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]
        if {[llength $loads] <= $fanout} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set groups [clock_placement::bisect_count $loads $fanout]
        set above NULL
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set above [[$inst findITerm A] getNet]
        }
        set copy 0
        if {$above ne "NULL"} {
            set above_loads [llength [lmap pin [$above getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
            set copy [expr {$above_loads + [llength $groups] - 1 <= $fanout}]
        }
        if {!$copy && [llength $groups] > $fanout} {
            error "clock placement: [$net getName] has [llength $loads] loads, over $fanout parts of $fanout"
        }
        set base [string map {\\ {} [ _ ] _ . _} [$net getName]]
        set index 0
        if {$copy} {
            set parts [lrange $groups 1 end]
            set master [$inst getMaster]
            set source $above
        } else {
            set parts $groups
            set master $buffer_master
            set source $net
        }
        foreach group $parts {
            set name clkwide_${base}_$index
            set new [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block ${name}_net]
            $new_net setSigType CLOCK
            [$new findITerm A] connect $source
            [$new findITerm X] connect $new_net
            foreach pin $group {
                $pin disconnect
                $pin connect $new_net
            }
            lassign [clock_placement::load_centre $new_net] x y
            $new setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $new setPlacementStatus PLACED
            incr index
            incr added
        }
        if {$copy} {
            lassign [clock_placement::load_centre $net] x y
            set master [$inst getMaster]
            if {![$inst isFixed]} {
                $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $inst setPlacementStatus PLACED
            }
        }
        puts [format "clock placement: %s (%s) drove %d loads, now %d parts%s" [$net getName] [[$inst getMaster] getName] \
            [llength $loads] [llength $groups] [expr {$copy ? " by copies of its driver" : " below new buffers"}]]
        incr split
    }
    puts "clock placement: [llength $nets] clock nets, $split over the fanout of $fanout split with $added buffers"
    return $split
}

# Report the clock nets whose driver has more loads than the limit; the count of them
proc clock_placement::wide_nets {block ports fanout} {
    set count 0
    foreach net [clock_placement::clock_nets $block $ports] {
        set loads [llength [lmap pin [$net getITerms] {if {![$pin isInputSignal]} continue; set pin}]]
        if {$loads > $fanout} {
            puts "clock placement: [$net getName] drives $loads loads, over $fanout"
            incr count
        }
    }
    return $count
}
