# Global-route trials on the tree-stage database, to locate the global route's overflow
#
# Reads TRIAL_DB (the tree stage's database) and routes it globally as the global-route stage does: the same signal
# layers, layer adjustments and pad keep-out, but without the stage's SRAM-pin diodes and without timing. Nothing is
# written back to the database.
#
#   TRIAL_ROUNDS   congestion rounds of the global router (the stage uses ROUTE_ROUNDS)
#   TRIAL_STACKS   keep: the grid as built; drop: delete, in memory only, the Metal4-Metal5 and Metal5-TopMetal1 vias
#                  of the supply stacks over the turned SRAMs (an experiment that locates a cause, not a design)
#   TRIAL_PROBE    none: route every net and write the congestion report TRIAL_OUT/congestion.rpt;
#                  otherwise route one two-pin net alone, so that the use of each grid cell is the router's blockage
#                  model, and print the Metal4 and Metal5 use in the cells along TRIAL_ROWS (um). The probe may
#                  first change the packer's SRAM: keep, remove, or R0/R90/R270 (moved to TRIAL_MOVE_TO in open rows);
#                  TRIAL_VIEW replaces that SRAM by a copy of its view with some of its shapes, and TRIAL_OBSTRUCTION
#                  ("x0 y0 x1 y1", um) draws a Metal4 obstruction. TRIAL_PROBE_LAYERS names the layers printed
#                  (Metal4 Metal5 by default).
#   TRIAL_ROUTE_VIEW  kit (default): the SRAMs as placed; metal4_blockages: the global-route stage's view of them
#                  (flow/sram_route_view.tcl), read here without Liberty
#   TRIAL_MAP      1: after a full route, write every grid cell's use and capacity to TRIAL_OUT/map.txt
#   TRIAL_OUT      folder for the report and the SRAM boxes (macros.txt)
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set turned {R90 R270 MXR90 MYR90}
set out $::env(TRIAL_OUT)
file mkdir $out

# The SRAM boxes, for the report's reader
set boxes [open $out/macros.txt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    puts $boxes [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
        [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
}
close $boxes

if {[info exists ::env(TRIAL_ROUTE_VIEW)] && $::env(TRIAL_ROUTE_VIEW) eq "metal4_blockages"} {
    # The stage's procedure, with the Liberty copies neither read nor needed: this session has no timing
    source flow/sram_route_view.tcl
    rename read_liberty trial_read_liberty
    proc read_liberty {args} {}
    rename set_dont_use trial_set_dont_use
    proc set_dont_use {args} {}
    rename get_lib_cells trial_get_lib_cells
    proc get_lib_cells {args} {}
    use_route_views $out/route_view
} elseif {[info exists ::env(TRIAL_ROUTE_VIEW)] && $::env(TRIAL_ROUTE_VIEW) ne "kit"} {
    error "grt_trial: TRIAL_ROUTE_VIEW is '$::env(TRIAL_ROUTE_VIEW)', not kit or metal4_blockages"
}

if {$::env(TRIAL_STACKS) eq "drop"} {
    set dropped 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ni $turned} continue
        set b [$inst getBBox]
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    if {[$box xMin] < [$b xMin] || [$box xMax] > [$b xMax] || [$box yMin] < [$b yMin] || [$box yMax] > [$b yMax]} continue
                    set via [$box getTechVia]
                    set via_name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                    if {[string match via4_5* $via_name] || [string match via5_6* $via_name]} {
                        odb::dbSBox_destroy $box
                        incr dropped
                    }
                }
            }
        }
    }
    puts "grt_trial: dropped $dropped stack vias over the turned SRAMs"
} elseif {$::env(TRIAL_STACKS) ne "keep"} {
    error "grt_trial: TRIAL_STACKS is '$::env(TRIAL_STACKS)', not keep or drop"
}

if {$::env(TRIAL_PROBE) ne "none"} {
    # Keep one two-pin signal net, so that the router runs, and remove every other signal net
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    set kept ""
    foreach net [$block getNets] {
        $net setDoNotTouch 0
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$kept eq "" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
            set kept [$net getName]
            continue
        }
        odb::dbNet_destroy $net
    }
    if {$kept eq ""} {
        error "grt_trial: no two-pin net to keep"
    }
    set fifo [$block findInst u_core.u_packer.u_fifo.u_macro]
    if {$fifo eq "NULL"} {
        error "grt_trial: the packer's SRAM u_core.u_packer.u_fifo.u_macro is not in the database"
    }
    switch -- $::env(TRIAL_PROBE) {
        keep {}
        remove {
            odb::dbInst_destroy $fifo
        }
        R0 - R90 - R270 {
            lassign $::env(TRIAL_MOVE_TO) x y
            $fifo setPlacementStatus PLACED
            $fifo setOrient $::env(TRIAL_PROBE)
            $fifo setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $fifo setPlacementStatus FIRM
        }
        default {
            error "grt_trial: TRIAL_PROBE is '$::env(TRIAL_PROBE)'"
        }
    }
    # Optionally replace the packer's SRAM by a copy of its view with only some of its shapes. A frozen master's
    # shapes cannot be deleted (dbBox_destroy leaves them in place without an error), and swapMaster onto a master
    # without a Liberty cell stops the timer, so the copy is a new master, placed as a new instance in the same place
    # and orientation. TRIAL_VIEW: copy (every shape), no_obstructions, no_supply_pins, signal_pins_only,
    # obstructions_below LAYER (the obstructions on routing layers below LAYER, and every pin), or bars (the signal
    # pins and the obstructions in TRIAL_BARS, "LAYER x0 y0 x1 y1 ..." in um in the view's own frame)
    if {[info exists ::env(TRIAL_VIEW)] && $::env(TRIAL_VIEW) ne ""} {
        set view [lindex $::env(TRIAL_VIEW) 0]
        if {$view ni {copy no_obstructions no_supply_pins signal_pins_only obstructions_below bars}} {
            error "grt_trial: TRIAL_VIEW is '$::env(TRIAL_VIEW)'"
        }
        set master [$fifo getMaster]
        set copy [odb::dbMaster_create [$master getLib] PROBE_[string toupper $view]]
        $copy setWidth [$master getWidth]
        $copy setHeight [$master getHeight]
        $copy setType [$master getType]
        set kept_shapes 0
        foreach mterm [$master getMTerms] {
            set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
            set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
            foreach mpin [$mterm getMPins] {
                set pin [odb::dbMPin_create $term]
                if {$supply && $view in {no_supply_pins signal_pins_only bars}} continue
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] eq "NULL"} continue
                    odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    incr kept_shapes
                }
            }
        }
        if {$view eq "bars"} {
            foreach {layer_name x0 y0 x1 y1} $::env(TRIAL_BARS) {
                odb::dbBox_create $copy [$tech findLayer $layer_name] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
                incr kept_shapes
            }
        } elseif {$view ni {no_obstructions signal_pins_only}} {
            set below 99
            if {$view eq "obstructions_below"} {
                set below [[$tech findLayer [lindex $::env(TRIAL_VIEW) 1]] getRoutingLevel]
            }
            foreach shape [$master getObstructions] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getRoutingLevel] >= $below} continue
                odb::dbBox_create $copy $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                incr kept_shapes
            }
        }
        $copy setFrozen
        set location [$fifo getLocation]
        set orient [$fifo getOrient]
        odb::dbInst_destroy $fifo
        set fifo [odb::dbInst_create $block $copy u_core.u_packer.u_fifo.u_probe]
        $fifo setOrient $orient
        $fifo setLocation {*}$location
        $fifo setPlacementStatus FIRM
        puts "grt_trial: the packer's SRAM replaced by a copy of its view, $view, with $kept_shapes shapes"
    }
    if {[info exists ::env(TRIAL_OBSTRUCTION)] && $::env(TRIAL_OBSTRUCTION) ne ""} {
        lassign $::env(TRIAL_OBSTRUCTION) x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer Metal4] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        puts "grt_trial: Metal4 obstruction drawn at $::env(TRIAL_OBSTRUCTION) um"
    }
    puts "grt_trial: probe '$::env(TRIAL_PROBE)' with one net, $kept"
}

set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/pad_keepout.tcl

if {$::env(TRIAL_PROBE) eq "none"} {
    global_route -congestion_iterations $::env(TRIAL_ROUNDS) -congestion_report_file $out/congestion.rpt \
        -allow_congestion -verbose
    write_guides $out/guides.txt
    # With TRIAL_MAP, write each grid cell's use and capacity on the four signal layers (um of the cell's corner)
    if {[info exists ::env(TRIAL_MAP)] && $::env(TRIAL_MAP)} {
        set grid [$block getGCellGrid]
        set xs [$grid getGridX]
        set ys [$grid getGridY]
        set map [open $out/map.txt w]
        foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
            set layer [$tech findLayer $layer_name]
            for {set gy 0} {$gy < [llength $ys]} {incr gy} {
                for {set gx 0} {$gx < [llength $xs]} {incr gx} {
                    puts $map [format "%s %.2f %.2f %d %d" $layer_name [expr {[lindex $xs $gx] / double($dbu)}] \
                        [expr {[lindex $ys $gy] / double($dbu)}] [expr {int([$grid getUsage $layer $gx $gy])}] \
                        [expr {int([$grid getCapacity $layer $gx $gy])}]]
                }
            }
        }
        close $map
    }
    exit
}

global_route -congestion_iterations 0 -allow_congestion
set grid [$block getGCellGrid]
set probe_layers {Metal4 Metal5}
if {[info exists ::env(TRIAL_PROBE_LAYERS)]} {
    set probe_layers $::env(TRIAL_PROBE_LAYERS)
}
foreach layer_name $probe_layers {
    set layer [$tech findLayer $layer_name]
    foreach {y x0 x1} $::env(TRIAL_ROWS) {
        set line "grt_trial: $layer_name use of capacity along y = $y um, x = $x0 to $x1 um:"
        set gy [$grid getYIdx [expr {round($y * $dbu)}]]
        set last -1
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
            set gx [$grid getXIdx [expr {round($x * $dbu)}]]
            if {$gx == $last} continue
            set last $gx
            append line [format " %.0f:%d/%d" $x [expr {int([$grid getUsage $layer $gx $gy])}] \
                [expr {int([$grid getCapacity $layer $gx $gy])}]]
        }
        puts $line
    }
}
