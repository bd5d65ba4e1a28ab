# Shift mode: the stagger groups as clocks of their own, read by sign-off after flow/constraints/shift.sdc
#
# In shift, stagger group g (1 to 3) takes core_clk through a delay line of g steps (Plan, Clocks), so its flops
# see the edge about 8, 16 and 25 ns after group 0's at the slow corner. Each line's output is a copy of core_clk,
# generated at the line's last delay cell, so that each group is timed as the clock that it is. The mean clock
# arrival of core_clk is then that of the undelayed branch, which clocks group 0 and every port register in shift
# (the chain heads and tails and the packer's output registers). Paths between the groups stay timed, since each
# copy takes its latency from core_clk through its line. The flow's own sessions load two corners at once, in which
# a generated clock's latency mixes them, so the flow times the groups as core_clk alone, with the same arrivals.

# The delay cell that ends group g's line, traced back from the group's clock multiplexer through the tree's buffers
proc stagger_line_end {group} {
    set pin [get_pins u_core.u_group_clock_mux_$group.u_cell/A1]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "sg13g2_dlygate4sd3_1"} {
            return $driver
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} break
    }
    error "stagger_clocks.sdc: no delay cell found ahead of group $group's clock multiplexer"
}

# One clock for each delayed group; group 3's line also clocks the sensor and SPI domains in shift
foreach group {1 2 3} {
    create_generated_clock -name core_clk_group_$group -source [get_ports core_clk] -combinational [stagger_line_end $group]
}

# The board's uncertainty, derates and pin loads again, so that the group clocks take core_clk's uncertainty
source flow/constraints/board.sdc
