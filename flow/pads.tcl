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

# Read the ring order from the pad table of the chapter Pads and test pins
set ring {}
set table [open $::env(PAD_TABLE)]
foreach line [split [read $table] \n] {
    if {[regexp {^(west|east|north|south)\s+(\d+)\s+(\S+)\s+(sg13g2_\S+)} $line -> edge position name master]} {
        dict lappend ring $edge [list $position $name $master]
    }
}
close $table
foreach edge {west east north south} {
    if {![dict exists $ring $edge]} {
        error "pads: the pad table has no row for the $edge edge"
    }
    dict set ring $edge [lsort -integer -index 0 [dict get $ring $edge]]
}

# Take the supply pads by master. Pads of one kind are interchangeable, and one named after the edge goes first
set supply_left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        dict lappend supply_left $master $inst
    }
}
proc take_supply {master edge} {
    upvar supply_left supply_left
    if {![dict exists $supply_left $master] || ![llength [dict get $supply_left $master]]} {
        error "pads: the pad table has more $master pads than the netlist"
    }
    set pads [dict get $supply_left $master]
    set index [lsearch -glob [lmap pad $pads {$pad getName}] *$edge*]
    if {$index < 0} {
        set index 0
    }
    dict set supply_left $master [lreplace $pads $index $index]
    return [lindex $pads $index]
}

# Make the pad rows, 70 um of seal ring gap and 70 um of bond pad outside them
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Place each edge from its start: south to north on the sides, west to east on top and bottom.
# The sensor and output groups are centred and packed at the pad pitch with the core supply pads at the ends.
# The north and south pads are spread evenly. A gap of at least one filler separates every two pads.
set row_of {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
set pitch [expr {80.0 + $::env(PAD_GAP)}]
dict for {edge pads} $ring {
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
    set count [llength $pads]
    set offsets {}
    if {$edge in {west east}} {
        set first 0
        while {[lindex $pads $first 1] in {VDD VSS}} {
            incr first
        }
        set last [expr {$count - 1}]
        while {[lindex $pads $last 1] in {VDD VSS}} {
            incr last -1
        }
        set group_start [expr {$start + ($length - ($last - $first + 1) * $pitch) / 2.0}]
        for {set index 0} {$index < $count} {incr index} {
            if {$index < $first} {
                lappend offsets [expr {$start + $::env(PAD_GAP) + $index * $pitch}]
            } elseif {$index > $last} {
                lappend offsets [expr {$start + $length - ($count - $index) * $pitch}]
            } else {
                lappend offsets [expr {$group_start + ($index - $first) * $pitch}]
            }
        }
    } else {
        set gap [expr {($length - 80.0 * $count) / ($count + 1)}]
        for {set index 0} {$index < $count} {incr index} {
            lappend offsets [expr {$start + $gap + $index * (80.0 + $gap)}]
        }
    }
    set previous -1e9
    foreach pad $pads offset $offsets {
        lassign $pad position name master
        set offset [expr {round($offset)}]
        if {$offset < $previous + $::env(PAD_GAP) || $offset < $start || $offset + 80 > $start + $length} {
            error "pads: the $edge edge of $length um cannot hold its $count pads"
        }
        if {$name in {VDD VSS IOVDD IOVSS}} {
            set inst [take_supply $master $edge]
        } elseif {[dict exists $pad_of_port $name]} {
            set inst [dict get $pad_of_port $name]
        } else {
            error "pads: no pad drives or reads port $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
            error "pads: $name is a [[$inst getMaster] getName], the pad table has $master"
        }
        place_pad -row [dict get $row_of $edge] -location $offset [$inst getName]
        set previous [expr {$offset + 80}]
    }
    puts "pads: $edge edge, $count pads on $length um"
}

# Check that every pad found a place
dict for {master pads} $supply_left {
    if {[llength $pads]} {
        error "pads: [llength $pads] $master pads have no place in the pad table"
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![$inst isPlaced]} {
        error "pads: [$inst getName] has no place in the pad table"
    }
}

# Fill the corners and the gaps, so that no supply pad abuts another pad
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
