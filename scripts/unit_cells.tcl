# Cells by unit
source flow/setup.tcl

# Load a placed or routed database and label its cells as the placement regions do
read_db $::env(UNIT_DB)
source flow/lane_regions.tcl

# Count the cells of each unit, leaving out fill and decap cells, which serve no unit
set counts {}
set total 0
for {set cell 0} {$cell < [llength $cells]} {incr cell} {
    set master [[[lindex $cells $cell] getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    set unit [lindex $label $cell]
    if {$unit eq ""} {
        set unit "(no unit)"
    } elseif {$unit eq "mixed"} {
        set unit "(between units)"
    }
    dict incr counts $unit
    incr total
}
puts "unit cells: $total cells"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "unit cells: %-24s %7d %5.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
