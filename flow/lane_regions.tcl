# Placement regions of the lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set east_reach [expr {round($::env(PACKER_CHANNEL) / 2.0 * $dbu)}]

# Name the unit of every named cell: each lane, or another unit of the core
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_core\.u_lane\[(\d+)\]\.} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_core\.(u_[a-z_0-9]+)} $name -> unit]} {
        return $unit
    }
    return ""
}

# Number the core cells and label those whose names give their unit
set cells {}
set label {}
set index {}
set lane_srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    if {[$master isBlock]} {
        if {[string match lane* $unit]} {
            dict set lane_srams $unit $inst
        }
        continue
    }
    if {![$master isCore]} continue
    dict set index $inst [llength $cells]
    lappend cells $inst
    lappend label $unit
}
set lanes [lsort -dictionary [dict keys $lane_srams]]
puts "lane regions: [llength $cells] cells, [llength $lanes] lane SRAMs"

# Join cells that share a signal net. Nets with many pins (clocks, resets, enables) would tie every unit together.
set neighbours [lrepeat [llength $cells] {}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    set members {}
    foreach pin $pins {
        set inst [$pin getInst]
        if {[dict exists $index $inst]} {
            lappend members [dict get $index $inst]
        }
    }
    foreach member $members {
        lset neighbours $member [concat [lindex $neighbours $member] $members]
    }
}

# Give each unnamed cell the unit of its neighbours where they all agree, wave by wave out from the named cells.
# A cell between units, such as the packer's selection among the lanes' bytes, stays free for good, and so does one
# whose neighbours come to disagree in a later wave.
set named {}
foreach unit $label {
    lappend named [expr {$unit ne ""}]
}
for {set round 1} {$round <= 40} {incr round} {
    set changes {}
    for {set cell 0} {$cell < [llength $cells]} {incr cell} {
        if {[lindex $named $cell] || [lindex $label $cell] eq "mixed"} continue
        set units {}
        foreach other [lindex $neighbours $cell] {
            set unit [lindex $label $other]
            if {$other != $cell && $unit ne "" && $unit ne "mixed"} {
                dict set units $unit 1
            }
        }
        set unit [expr {[dict size $units] == 0 ? "" : [dict size $units] == 1 ? [lindex [dict keys $units] 0] : "mixed"}]
        if {$unit ne [lindex $label $cell]} {
            lappend changes $cell $unit
        }
    }
    foreach {cell unit} $changes {
        lset label $cell $unit
    }
    puts "lane regions: round $round changes [expr {[llength $changes] / 2}] labels"
    if {[llength $changes] == 0} break
}

# Shrink a box onto whole sites and rows
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc on_rows {x0 y0 x1 y1} {
    set core $::core
    set x0 [expr {[$core xMin] + int(ceil(($x0 - [$core xMin]) / double($::site_width))) * $::site_width}]
    set x1 [expr {[$core xMin] + int(floor(($x1 - [$core xMin]) / double($::site_width))) * $::site_width}]
    set y0 [expr {[$core yMin] + int(ceil(($y0 - [$core yMin]) / double($::row_height))) * $::row_height}]
    set y1 [expr {[$core yMin] + int(floor(($y1 - [$core yMin]) / double($::row_height))) * $::row_height}]
    return [list $x0 $y0 $x1 $y1]
}

# Split the rows at a band's sides. The placer counts the parts of a row outside a region as blocked area inside it,
# which a band only part of the row's length would overfill (GPL-0301).
proc split_rows {x0 y0 x1 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
        set cuts {}
        foreach x [list $x0 $x1] {
            if {$x > [$box xMin] && $x < [$box xMax]} {
                lappend cuts $x
            }
        }
        if {[llength $cuts] == 0} continue
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        set start [$box xMin]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set piece 0
        foreach x [concat $cuts [$box xMax]] {
            odb::dbRow_create $::block ${name}_$piece $site $start $y $orient $direction [expr {($x - $start) / $spacing}] $spacing
            set start $x
            incr piece
        }
    }
}

# Fence each lane's cells into the band along its SRAM's pin edge, out to halfway to the SRAM that faces it.
# The band reaches halfway across the packer channel, towards which the lane's bytes leave.
foreach lane $lanes {
    set sram [dict get $lane_srams $lane]
    set box [$sram getBBox]
    set facing_up [expr {[$sram getOrient] eq "MX"}]
    if {$facing_up} {
        set y0 [expr {[$box yMax] + $halo * $dbu}]
        set limit [$core yMax]
        dict for {other inst} $lane_srams {
            set other_box [$inst getBBox]
            if {[$other_box yMin] >= [$box yMax] && [$other_box yMin] < $limit} {
                set limit [$other_box yMin]
            }
        }
        set y1 [expr {([$box yMax] + $limit) / 2}]
    } else {
        set y1 [expr {[$box yMin] - $halo * $dbu}]
        set limit [$core yMin]
        dict for {other inst} $lane_srams {
            set other_box [$inst getBBox]
            if {[$other_box yMax] <= [$box yMin] && [$other_box yMax] > $limit} {
                set limit [$other_box yMax]
            }
        }
        set y0 [expr {([$box yMin] + $limit) / 2}]
    }
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] + $east_reach}]
    lassign [on_rows $x0 $y0 $x1 $y1] x0 y0 x1 y1
    split_rows $x0 $y0 $x1 $y1
    set region [odb::dbRegion_create $block ${lane}_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${lane}_cells]
    set members 0
    set area 0.0
    for {set cell 0} {$cell < [llength $cells]} {incr cell} {
        if {[lindex $label $cell] ne $lane} continue
        set inst [lindex $cells $cell]
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set band_area [expr {($x1 - $x0) * double($y1 - $y0)}]
    puts [format "lane regions: %s, %d cells in (%.1f %.1f) to (%.1f %.1f), %.0f%% of the band" $lane $members \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {100.0 * $area / $band_area}]]
}

# Leave the front end, the dispatcher, the context store, the SPI registers and the packer free. Fenced into the
# west column, the front end shut the dispatcher out of it, which the placer then put at the FIFO, with 6,551 units
# of overflow at global route; fenced in with the front end, the dispatcher and context store stretched the lane
# logic between them and the packer, to -12.4 ns at placement.
set free 0
foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
        incr free
    }
}
puts "lane regions: $free cells free"
