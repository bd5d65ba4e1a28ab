# Hold buffer share of the cell area

# The repair names every buffer that it adds for hold "hold" and a number. The functional and the shift repair both
# add them, so their total bounds the share of either mode.
set limit_pct 8.0
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS HOLD_DB} {
    if {![info exists ::env($name)]} {
        puts "hold buffers: FAIL, $name is not set (run through make)"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the area of the standard cells, fill and taps aside, and of the hold buffers among them
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "${prefix}*" [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "hold buffers: FAIL, no standard cell in $::env(HOLD_DB)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells named %s*, %.0f um2 of %.0f um2 of standard cells, %.2f%%, limit %.0f%%" \
    $hold_count $prefix $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "hold buffers: FAIL"
    exit 1
}
puts "hold buffers: PASS"
