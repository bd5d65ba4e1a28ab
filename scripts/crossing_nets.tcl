# The nets that a global-route congestion report names in the cells of a box, sorted by their ends
#
# Reads NETS_DB and the congestion report NETS_REPORT, takes every net that the report names in a horizontal-overflow
# cell whose lower left corner lies in NETS_BOX ("x0 y0 x1 y1", um), and counts how many join a pin of the SRAM
# NETS_SRAM to a cell east of NETS_EAST (um), and how many of those are tie nets.
read_db $::env(NETS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(NETS_BOX) bx0 by0 bx1 by1
set report [open $::env(NETS_REPORT)]
set text [read $report]
close $report
set records [regexp -all -inline {violation type: Horizontal congestion\n\tsrcs:([^\n]*)\n[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\)} $text]
if {![llength $records]} {
    error "crossing_nets: no horizontal congestion record in $::env(NETS_REPORT)"
}
set names [dict create]
foreach {whole sources x y} $records {
    if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} continue
    foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> name]} {
            dict set names $name 1
        }
    }
}
set sram [$block findInst $::env(NETS_SRAM)]
if {$sram eq "NULL"} {
    error "crossing_nets: no instance $::env(NETS_SRAM)"
}
set east [expr {round($::env(NETS_EAST) * $dbu)}]
set total 0
set behind 0
set ties 0
foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "crossing_nets: the report names $name, which is not in the database"
    }
    incr total
    set on_sram 0
    set beyond 0
    set tie 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $sram} {
            set on_sram 1
        } elseif {![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > $east} {
            set beyond 1
        }
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set tie 1
        }
    }
    if {$on_sram && $beyond} {
        incr behind
        incr ties $tie
    }
}
puts "crossing_nets: $total nets named in the box; $behind join a pin of $::env(NETS_SRAM) to a cell east of\
    $::env(NETS_EAST) um, $ties of them tie nets"
