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

# Snap a coordinate to the routing grid, 0.48 um across and 0.42 um up, rounding up or down
proc snap {value step way} {
    return [expr {($way eq "up" ? ceil($value / $step - 1e-9) : floor($value / $step + 1e-9)) * $step}]
}

# Place one macro by its lower left corner in microns, snapped by the caller away from the edge it meets
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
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

# Output FIFO on the east edge at the output pads, rotated so that its pins face west. Nothing is placed east of
# it: a channel there drew the packer's output logic across the FIFO, which only Metal5 crosses, between supply vias.
lassign [size_of [lindex $output_fifos 0]] fifo_length fifo_depth
set fifo_x [snap [expr {$core_x1 - $fifo_depth}] 0.48 down]
place_at [lindex $output_fifos 0] $fifo_x [snap [expr {$core_middle - $fifo_length / 2.0}] 0.42 down] R270

# Lane buffers in the centre column, in back-to-back pairs. The first of a pair faces its pins down and the second
# up, so that both lanes' logic lies between them. The packer sits between the column and the FIFO's pins, where the
# lanes' segments arrive and the FIFO's 370 pins, tied ones included, are reached without turning.
lassign [size_of [lindex $lane_buffers 0]] lane_length lane_depth
set lane_x [snap [expr {$fifo_x - $::env(PACKER_CHANNEL) - $lane_length}] 0.48 down]
set pairs [expr {($lanes + 1) / 2}]
set pair_height [expr {($core_y1 - $core_y0) / $pairs}]
# Pairs that meet back to back keep their wells 1.8 um apart (NW.b1), so each SRAM stands a little off the boundary.
set well_gap 1.8
set index 0
foreach inst $lane_buffers {
    set pair [expr {$index / 2}]
    set pair_top [expr {$core_y1 - $pair * $pair_height}]
    set pair_bottom [expr {$pair_top - $pair_height}]
    if {$index % 2 == 0} {
        set upper [expr {$pair == 0 ? $pair_top : $pair_top - $well_gap / 2.0}]
        place_at $inst $lane_x [snap [expr {$upper - $lane_depth}] 0.42 down] R0
    } else {
        set lower [expr {$pair == $pairs - 1 ? $pair_bottom : $pair_bottom + $well_gap / 2.0}]
        place_at $inst $lane_x [snap $lower 0.42 up] MX
    }
    incr index
}

# Line buffers on the west edge, rotated so that their pins face east, at its two ends with the receiver between them
lassign [size_of [lindex $line_buffers 0]] line_length line_depth
place_at [lindex $line_buffers 0] [snap $core_x0 0.48 up] [snap [expr {$core_y1 - $line_length}] 0.42 down] R90
place_at [lindex $line_buffers 1] [snap $core_x0 0.48 up] [snap $core_y0 0.42 up] R90

# Context store at the top of the west column, rotated so that its pins face the dispatcher east of it. There it
# blocks none of the wiring from the west column into the lane bands. CONTEXT_STORE_SIDE line_buffer sets it beside
# the upper line buffer, 20 um from it, which hides 78 of the line buffer's nets behind it; channel pushes it east to
# the lane column's channel and leaves a band of rows in front of the line buffer's pins (runs/global_route_model.rst).
lassign [size_of [lindex $context_stores 0]] context_length context_depth
switch -- $::env(CONTEXT_STORE_SIDE) {
    line_buffer {
        set context_x [snap [expr {$core_x0 + $line_depth + 2 * $halo}] 0.48 up]
    }
    channel {
        set context_x [snap [expr {$lane_x - $channel - $context_depth}] 0.48 down]
    }
    default {
        error "macros: CONTEXT_STORE_SIDE is '$::env(CONTEXT_STORE_SIDE)', not line_buffer or channel"
    }
}
place_at [lindex $context_stores 0] $context_x [snap [expr {$core_y1 - $context_length}] 0.42 down] R90

# Keep cells a halo away from every macro by cutting the rows there
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channel at the west end of the lane column is left to the placer, where it puts the dispatcher beside the lane
# bands that it feeds. A soft blockage there would be counted as taken area inside every lane region (GPL-0301).
