# Unit timing at the slow corner

read_liberty $::env(CELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_verilog $::env(UNIT_DIR)/$::env(UNIT_TOP).v
link_design $::env(UNIT_TOP)

# Clock with the chip's uncertainty and 5% derate
create_clock -name core_clk -period 7.5 [get_ports clock]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Neighbour units launch and capture in flops; allow them a share of the period
set inputs [delete_from_list [all_inputs] [get_ports clock]]
set_input_delay $::env(BOUNDARY_DELAY) -clock core_clk $inputs
set_output_delay $::env(BOUNDARY_DELAY) -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.02 [all_outputs]

# The reset tree is buffered in placement and its recovery is timed at sign-off
set_false_path -from [get_ports reset_n]

# Scan shift is constant in operation
set_case_analysis 0 [get_ports shift -quiet]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_wns -digits 3
report_tns -digits 3
