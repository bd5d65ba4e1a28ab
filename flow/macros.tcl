# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

# Find the macros by master and instance path
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set line_buffers [macros_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
set context_stores [macros_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
set lane_buffers {}
set output_fifos {}
foreach inst [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist] {
    if {[string match -nocase *lane* [$inst getName]]} {
        lappend lane_buffers $inst
    } else {
        lappend output_fifos $inst
    }
}
foreach {name list count} [list "line buffers" $line_buffers 2 "context stores" $context_stores 1 \
                               "output FIFOs" $output_fifos 1] {
    if {[llength $list] != $count} {
        error "macros: found [llength $list] $name, the floorplan has $count"
    }
}
set lanes [llength $lane_buffers]
if {$lanes < 4 || $lanes > 7} {
    error "macros: found $lanes lane buffers, the floorplan takes four to seven"
}
puts "macros: 2 line buffers, 1 context store, $lanes lane buffers, 1 output FIFO"

# Place one macro by its lower left corner, in microns, on the routing grid
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x / 0.48) * 480 * $dbu / 1000}] [expr {round($y / 0.42) * 420 * $dbu / 1000}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-48s %-4s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Core box in microns
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]

# Output FIFO on the east edge at the output pads, rotated so that its pins face west
lassign [size_of [lindex $output_fifos 0]] fifo_length fifo_depth
place_at [lindex $output_fifos 0] [expr {$core_x1 - $fifo_depth}] [expr {$core_middle - $fifo_length / 2.0}] R270

# Lane buffers in the centre column, one channel west of the east column, in back-to-back pairs.
# The first of a pair faces its pins down and the second up, so that both lanes' logic lies between them.
lassign [size_of [lindex $lane_buffers 0]] lane_length lane_depth
set lane_x [expr {$core_x1 - $fifo_depth - 2 * $channel - $lane_length}]
set pairs [expr {($lanes + 1) / 2}]
set pair_height [expr {($core_y1 - $core_y0) / $pairs}]
set index 0
foreach inst $lane_buffers {
    set pair [expr {$index / 2}]
    set pair_top [expr {$core_y1 - $pair * $pair_height}]
    if {$index % 2 == 0} {
        place_at $inst $lane_x [expr {$pair_top - $lane_depth}] R0
    } else {
        place_at $inst $lane_x [expr {$pair_top - $pair_height}] MX
    }
    incr index
}

# Line buffers on the west edge, rotated so that their pins face east, one above and one below the receiver
lassign [size_of [lindex $line_buffers 0]] line_length line_depth
set receiver_band [expr {5 * $channel}]
place_at [lindex $line_buffers 0] $core_x0 [expr {$core_middle + $receiver_band / 2.0}] R90
place_at [lindex $line_buffers 1] $core_x0 [expr {$core_middle - $receiver_band / 2.0 - $line_length}] R90

# Context store at the east side of the west column, rotated so that its pins face the dispatcher west of it
lassign [size_of [lindex $context_stores 0]] context_length context_depth
set west_column_end [expr {$lane_x - $channel}]
place_at [lindex $context_stores 0] [expr {$west_column_end - $context_depth}] [expr {$core_middle - $context_length / 2.0}] R270

# Keep cells a halo away from every macro by cutting the rows there
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channels at both ends of the lane column free for the clock trunk, scan and control wiring
foreach x [list [expr {$lane_x - $channel}] [expr {$lane_x + $lane_length}]] {
    set x0 [expr {round(($x + $halo) * $dbu)}]
    set x1 [expr {round(($x + $channel - $halo) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]]
    $blockage setSoft
}
