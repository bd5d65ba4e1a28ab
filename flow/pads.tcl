# Pad ring

# Find each signal pad by the port on its pad pin
set block [ord::get_db_block]
set pad_of_port {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm pad]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    foreach port [[$pin getNet] getBTerms] {
        dict set pad_of_port [$port getName] $inst
    }
}

# Find the supply pads by master, in name order, and take an edge named in the instance when there is one
proc supply_pads {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_left {}
dict for {kind master} $supply_masters {
    dict set supply_left $kind [supply_pads $block $master]
}
proc take_supply {kind edge} {
    upvar supply_left supply_left
    set pads [dict get $supply_left $kind]
    set index [lsearch -glob -nocase [lmap pad $pads {$pad getName}] *$edge*]
    if {$index < 0} {
        set index 0
    }
    if {![llength $pads]} {
        error "pads: no $kind pad left for the $edge edge"
    }
    dict set supply_left $kind [lreplace $pads $index $index]
    return [lindex $pads $index]
}

# Order each edge: south to north on the sides, west to east on top and bottom
set sensor_ports {}
foreach index {0 1 2 3 4 5} {
    lappend sensor_ports sensor_data[$index]
}
lappend sensor_ports sensor_fval sensor_clk sensor_lval
foreach index {6 7 8 9 10 11} {
    lappend sensor_ports sensor_data[$index]
}
set output_ports {}
foreach index {0 1 2 3 4 5 6 7} {
    lappend output_ports out_data[$index]
}
lappend output_ports out_valid out_clk out_sop
foreach index {8 9 10 11 12 13 14 15} {
    lappend output_ports out_data[$index]
}
set edges [dict create \
    west [list VDD VSS IOVDD {*}$sensor_ports IOVSS VSS VDD] \
    east [list VDD IOVDD IOVSS {*}$output_ports IOVSS IOVDD VSS] \
    north [list VDD VSS IOVDD spi_sclk spi_cs_n core_clk rst_n spi_mosi spi_miso IOVSS VSS VDD] \
    south [list VDD IOVDD test_mode scan_en IOVSS VSS]]

# Make the pad rows, 70 um of seal ring gap and 70 um of bond pad outside them
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Spread each edge's pads evenly, on whole microns
set row_of {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
dict for {edge names} $edges {
    set box NULL
    foreach row [$block getRows] {
        if {[$row getName] eq [dict get $row_of $edge]} {
            set box [$row getBBox]
        }
    }
    if {$edge in {west east}} {
        set start [expr {[$box yMin] / 1000.0}]
        set length [expr {[$box dy] / 1000.0}]
    } else {
        set start [expr {[$box xMin] / 1000.0}]
        set length [expr {[$box dx] / 1000.0}]
    }
    set count [llength $names]
    set gap [expr {($length - 80.0 * $count) / ($count + 1)}]
    if {$gap < 2.0} {
        error "pads: $count pads do not fit the $length um $edge edge with a filler between each"
    }
    puts "pads: $edge edge, $count pads, [format %.1f $gap] um apart"
    set index 0
    foreach name $names {
        if {[dict exists $supply_masters $name]} {
            set inst [take_supply $name $edge]
        } elseif {[dict exists $pad_of_port $name]} {
            set inst [dict get $pad_of_port $name]
        } else {
            error "pads: no pad drives or reads port $name"
        }
        set offset [expr {round($start + $gap + $index * (80.0 + $gap))}]
        place_pad -row [dict get $row_of $edge] -location $offset [$inst getName]
        incr index
    }
}

# Check that every pad found a place
dict for {kind pads} $supply_left {
    if {[llength $pads]} {
        error "pads: [llength $pads] $kind pads have no place in the pad table"
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "pads: [$inst getName] has no place in the pad table"
    }
}

# Fill the corners and the gaps; a filler between every two pads keeps supply pads from abutting
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
dict for {edge row} $row_of {
    place_io_fill -row $row {*}$fillers
}

# Join the ring's supply rails to the chip's supply nets, then through the abutting cells
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Place the bond pads outside the I/O cells
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows
