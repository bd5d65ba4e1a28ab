# Kerikeri setup ECO on the second round's routed database
source flow/setup.tcl

# Load the database and the functional constraints as sign-off reads them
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
set dbu [$block getDbUnitsPerMicron]

# Annotate the extracted wires, scaled to each corner, and estimate the nets that the clock session changed
set before [dict create]
set file [open $out/before.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    dict set before [lindex $fields 0] [lrange $fields 1 end]
}
close $file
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
puts "eco: [llength $estimated] nets of the clock session estimated, the rest extracted"

# The resizer's database callbacks go to the global router, which needs its routes loaded
global_route -start_incremental -allow_congestion

# Leave out the output ports, whose forwarded clock takes a mix of both corners' latencies in one session
set_false_path -to [get_ports {out_data[*] out_valid out_sop}]

puts "== func before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end

# Put a buffer beside each cell on a path under the setup margin whose output slew is over ECO_SETUP_SLEW.
# The second round sizes alone, and the kit has no stronger o21ai or a22oi: on the context store's round robin an
# sg13g2_a22oi_1 drove 0.08 pF of routed wire at a 1.13 ns slew and cost 1.26 ns (runs/frame_bit.rst).
set nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 1000 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]
            || [string match sg13g2_buf_* $master]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(ECO_SETUP_SLEW)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        dict set nets [get_full_name $net] [list $pin $slew]
    }
}
dict for {name item} $nets {
    lassign $item pin slew
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets $name] -location [list $x $y] \
                    -buffer_name eco_setup_buffer -net_name eco_setup_net]
    foreach buffer_pin [get_pins -of_objects [get_cells $buffer]] {
        set buffer_net [get_nets -quiet -of_objects $buffer_pin]
        if {$buffer_net ne ""} {
            est::estimate_parasitic_net $buffer_net
        }
    }
    puts [format "eco: buffer after %s, slew %.3f ns" [get_full_name $pin] $slew]
}
puts "eco: [dict size $nets] drivers on setup paths buffered"

# Size on the setup paths, then repair hold with the second round's margin
set margins [list -max_utilization $::env(MAX_UTILIZATION)]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap {*}$margins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -skip_pin_swap \
    {*}$margins

puts "== func after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -group_path_count 10 -format end
report_design_area

write_db $::env(ECO_OUT_DB)
