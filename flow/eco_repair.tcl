# Kerikeri ECO repair in one mode
source flow/setup.tcl

# Load the database and the mode's constraints as sign-off reads them, in a session of its own, since constraints
# read later add to those read before
read_db $::env(ECO_IN_DB)
set_wire_parasitics
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDCS) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set mode $::env(ECO_MODE)

# Take the fill out in the first mode and note every cell's master and place, against which the later modes and the
# route find what changed
set before_file $out/before.tsv
if {$mode eq [lindex $::env(ECO_MODES) 0]} {
    remove_fillers
    set file [open $before_file w]
    foreach inst [$block getInsts] {
        puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
    }
    close $file
}
set before [dict create]
set file [open $before_file]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# Estimate every net, then annotate the extracted wires, with the capacitance scaled to each corner's RC as sign-off
# reads them. Nets that an earlier mode's repair changed keep their estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $out/$corner.spef
}
set estimated {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $estimated} {
            lappend estimated [$net getName]
        }
    }
}
foreach name $estimated {
    est::estimate_parasitic_net [get_nets $name]
}
puts "eco: $mode, [llength $estimated] nets of earlier repairs estimated, the rest extracted"

# The resizer's database callbacks go to the global router, which needs its routes loaded
global_route -start_incremental -allow_congestion

# Leave out the output ports, whose forwarded clock takes a mix of both corners' latencies in one session. Sign-off
# times them one corner at a time, and they pass there.
if {$mode ne "shift"} {
    set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
}
puts "== $mode before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair in each mode what its constraints time: every check in func, the reset path from rst_n and hold in capture,
# and hold on the chain links in shift. Setup is repaired by sizing alone, which moves no cell; the buffering moves
# stopped on GRT-0703 at pins whose routes the incremental global route does not hold.
set margins [list -max_utilization $::env(MAX_UTILIZATION)]
set hold [list -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) {*}$margins]
switch $mode {
    func {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$margins
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup {*}$margins
        repair_timing {*}$hold
    }
    capture {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup {*}$margins
        repair_timing {*}$hold
    }
    shift {
        repair_timing {*}$hold
    }
}

# Mend the slew and capacitance of the hold buffers' nets
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) {*}$margins
if {$mode ne "shift"} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence sizeup {*}$margins
}

puts "== $mode after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $::env(ECO_OUT_DB)
