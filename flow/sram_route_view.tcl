# The SRAMs' view for the global router
#
# The global router takes a macro's Metal4 obstructions as obstructions on Metal5 as well: over a turned SRAM, whose
# Metal4 obstructions run east to west, it leaves Metal5 no capacity at all, and over the others little. The SRAMs'
# views have no shape on Metal5, the detailed router crosses them there, and a routing obstruction of the block's own
# on Metal4 takes Metal4 alone (runs/global_route_model.rst). With SRAM_ROUTE_VIEW = metal4_blockages, the global-route
# stage therefore routes with each SRAM on a copy of its view that lacks the Metal4 obstructions, under routing
# obstructions of the block that repeat those rectangles where the SRAM stands, and puts every SRAM back on the kit's
# view, without those obstructions, before it writes the database. The copies (views named ROUTE_VIEW_PREFIX and the
# kit's name, with Liberty copies under the same names, so that timing is unchanged) are written into the stage's
# folder from the kit's files; none is kept in the repository. With SRAM_ROUTE_VIEW = kit, the stage routes on the
# kit's views, as the signed flow of commit 6c67f4f did.

set ::route_view_prefix ROUTE_VIEW_
set ::route_view_obstructions {}

# Write the copies of one macro's LEF and Liberty files: the macro renamed, the Metal4 obstructions left out
proc write_route_view {lef folder} {
    set name [file rootname [file tail $lef]]
    set copy $::route_view_prefix$name
    set in [open $lef]
    set text [read $in]
    close $in
    set lines {}
    set in_obs 0
    set skipping 0
    set skipped 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skipping 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skipping [expr {$layer eq "Metal4"}]
        }
        if {$skipping} {
            if {[regexp {^\s*RECT\s} $line]} { incr skipped }
            continue
        }
        if {[regexp "^(MACRO|END)\\s+$name\\s*\$" $line -> keyword]} {
            set line "$keyword $copy"
        }
        lappend lines $line
    }
    if {$skipped == 0} {
        error "sram_route_view: no Metal4 obstruction in $lef"
    }
    set out [open $folder/$copy.lef w]
    puts $out [join $lines "\n"]
    close $out
    puts "sram_route_view: $copy.lef without $skipped Metal4 obstructions"
    return $folder/$copy.lef
}

proc write_route_liberty {lib folder} {
    set tail [file tail $lib]
    set in [open $lib]
    set text [read $in]
    close $in
    set cells [regexp -all -inline {\ncell\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text]
    if {[llength $cells] != 2} {
        error "sram_route_view: $lib holds [expr {[llength $cells] / 2}] cells, not one"
    }
    set name [lindex $cells 1]
    set copy $::route_view_prefix$name
    regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library($::route_view_prefix\\1)" text
    regsub "\ncell\\s*\\(\\s*$name\\s*\\)" $text "\ncell($copy)" text
    set out [open $folder/$::route_view_prefix$tail w]
    puts -nonewline $out $text
    close $out
    return $folder/$::route_view_prefix$tail
}

# Read the copies, move every SRAM onto its copy and draw its Metal4 obstructions into the block
proc use_route_views {folder} {
    file mkdir $folder
    foreach lef $::env(MACRO_LEFS) {
        read_lef [write_route_view $lef $folder]
    }
    foreach lib $::env(SLOW_LIBS) {
        if {[string match RM_* [file tail $lib]]} {
            read_liberty -corner slow [write_route_liberty $lib $folder]
        }
    }
    foreach lib $::env(FAST_LIBS) {
        if {[string match RM_* [file tail $lib]]} {
            read_liberty -corner fast [write_route_liberty $lib $folder]
        }
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set copy [$db findMaster $::route_view_prefix[$master getName]]
        if {$copy eq "NULL"} {
            error "sram_route_view: no copy of [$master getName]"
        }
        set_dont_use [get_lib_cells */[$copy getName]]
        lassign [$inst getOrigin] ox oy
        set orient [$inst getOrient]
        set box [$inst getBBox]
        foreach shape [$master getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "Metal4"} continue
            set xs {}
            set ys {}
            foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                switch -- $orient {
                    R0 {lappend xs [expr {$ox + $x}]; lappend ys [expr {$oy + $y}]}
                    R90 {lappend xs [expr {$ox - $y}]; lappend ys [expr {$oy + $x}]}
                    R180 {lappend xs [expr {$ox - $x}]; lappend ys [expr {$oy - $y}]}
                    R270 {lappend xs [expr {$ox + $y}]; lappend ys [expr {$oy - $x}]}
                    MY {lappend xs [expr {$ox - $x}]; lappend ys [expr {$oy + $y}]}
                    MX {lappend xs [expr {$ox + $x}]; lappend ys [expr {$oy - $y}]}
                    MXR90 {lappend xs [expr {$ox + $y}]; lappend ys [expr {$oy + $x}]}
                    MYR90 {lappend xs [expr {$ox - $y}]; lappend ys [expr {$oy - $x}]}
                    default {error "sram_route_view: orientation $orient of [$inst getName]"}
                }
            }
            set x0 [tcl::mathfunc::min {*}$xs]
            set x1 [tcl::mathfunc::max {*}$xs]
            set y0 [tcl::mathfunc::min {*}$ys]
            set y1 [tcl::mathfunc::max {*}$ys]
            if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} {
                error "sram_route_view: obstruction ($x0 $y0 $x1 $y1) outside [$inst getName] ($orient)"
            }
            # Widened by the layer's spacing, within the SRAM: the router reads a track between two rectangles as free
            # where a wire fits without its spacing, so that the 0.26 um gaps between a lane SRAM's Metal4
            # obstructions, drawn into the block, and its supply pins gave one free track in some 7.2 um cells over
            # it, and one net's guide crossed the lane 1 and 2 pair on that track (runs/global_route_model.rst)
            set spacing [$layer getSpacing]
            set x0 [expr {max($x0 - $spacing, [$box xMin])}]
            set y0 [expr {max($y0 - $spacing, [$box yMin])}]
            set x1 [expr {min($x1 + $spacing, [$box xMax])}]
            set y1 [expr {min($y1 + $spacing, [$box yMax])}]
            lappend ::route_view_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
        if {![$inst swapMaster $copy]} {
            error "sram_route_view: [$inst getName] does not take [$copy getName]"
        }
        incr moved
    }
    puts "sram_route_view: $moved SRAMs on the router's view, [llength $::route_view_obstructions] Metal4 obstructions"
}

# Put every SRAM back on the kit's view and remove the obstructions
proc restore_kit_views {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set restored 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match $::route_view_prefix* $name]} continue
        set kit [$db findMaster [string range $name [string length $::route_view_prefix] end]]
        if {$kit eq "NULL" || ![$inst swapMaster $kit]} {
            error "sram_route_view: [$inst getName] does not go back to the kit's view"
        }
        incr restored
    }
    # Take the copies out of the database, so that it holds the kit's views alone
    set libs {}
    foreach lib [$db getLibs] {
        set masters [$lib getMasters]
        if {[llength $masters] > 0 && [llength [lsearch -all -not -glob [lmap m $masters {$m getName}] $::route_view_prefix*]] == 0} {
            lappend libs $lib
        }
    }
    foreach lib $libs {
        odb::dbLib_destroy $lib
    }
    foreach obstruction $::route_view_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set left [llength [$block getObstructions]]
    puts "sram_route_view: $restored SRAMs back on the kit's views, [llength $libs] libraries of copies and\
        [llength $::route_view_obstructions] obstructions removed, $left obstructions left"
    set ::route_view_obstructions {}
    foreach inst [$block getInsts] {
        if {[string match $::route_view_prefix* [[$inst getMaster] getName]]} {
            error "sram_route_view: [$inst getName] is still on a copy"
        }
    }
}
