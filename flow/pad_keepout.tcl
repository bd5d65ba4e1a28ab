# Pad body keep-out for the global router

# Keep the signal routes out of the pad bodies. The pads' supply rails run through them on Metal3 to Metal5, and
# routes round the FIFO went that way and shorted with them. The pad pins lie in the 13 um of each pad nearest the
# core, which stays open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad_depth [expr {round($::env(PAD_RING) * $dbu)}]
set pin_reach [expr {round(15.0 * $dbu)}]
set pad_rows [list \
    [list [$die xMin] [$die yMin] [expr {[$die xMin] + $pad_depth - $pin_reach}] [$die yMax]] \
    [list [expr {[$die xMax] - $pad_depth + $pin_reach}] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $pad_depth - $pin_reach}]] \
    [list [$die xMin] [expr {[$die yMax] - $pad_depth + $pin_reach}] [$die xMax] [$die yMax]]]
foreach row $pad_rows {
    set region [lmap value $row {expr {$value / double($dbu)}}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
