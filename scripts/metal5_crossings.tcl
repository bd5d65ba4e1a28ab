# Signal wires on Metal5 that cross a vertical line over an SRAM in a routed database
#
# Reads CROSS_DB and, for each "x y0 y1" (um) in CROSS_LINES, counts the Metal5 wire segments of signal nets that
# cross x between y0 and y1. Used in runs/global_route_model.rst to set the detailed route against the global
# router's model of Metal5 over the SRAMs.
read_db $::env(CROSS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach {x y0 y1} $::env(CROSS_LINES) {
    lappend lines [list [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}] 0]
}
if {![llength $lines]} {
    error "metal5_crossings: CROSS_LINES is empty"
}
set shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] ne "Metal5"} continue
            incr shapes
            set index 0
            foreach line $lines {
                lassign $line x y0 y1 count
                if {[$shape xMin] < $x && [$shape xMax] > $x && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
                    lset lines $index 3 [expr {$count + 1}]
                }
                incr index
            }
        }
    }
}
if {$shapes == 0} {
    error "metal5_crossings: no Metal5 signal wire in $::env(CROSS_DB)"
}
foreach line $lines {
    lassign $line x y0 y1 count
    puts [format "metal5_crossings: x = %.1f um, y = %.0f to %.0f um: %d wires" \
        [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $count]
}
