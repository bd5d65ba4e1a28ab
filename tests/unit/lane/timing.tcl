# Coder lane timing at the slow corner

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(LANE_BUILD)/coder_lane.v
link_design coder_lane

# Clock with the chip's uncertainty and 5% derate
create_clock -name core_clk -period 7.5 [get_ports clock]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Neighbour units launch and capture in flops; allow them a share of the period
set inputs [delete_from_list [all_inputs] [get_ports {clock reset_n}]]
set_input_delay $::env(BOUNDARY_DELAY) -clock core_clk $inputs
set_output_delay $::env(BOUNDARY_DELAY) -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.02 [all_outputs]

# Scan shift is constant in operation
set_case_analysis 0 [get_ports shift]

# Split the macro's read from the logic
set macro_clock [get_pins u_slots.u_macro/B_CLK]
set logic_clocks [delete_from_list [all_registers -clock_pins] $macro_clock]

puts "== SRAM read"
report_checks -path_delay max -from $macro_clock -digits 3
puts "== logic"
report_checks -path_delay max -from $logic_clocks -to [all_registers -data_pins] -digits 3 -fields {fanout cap slew}
report_checks -path_delay max -from $logic_clocks -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
puts "== boundary"
report_checks -path_delay max -from $inputs -to [all_outputs] -digits 3
report_checks -path_delay max -from $inputs -to [all_registers -data_pins] -digits 3
report_checks -path_delay max -from $logic_clocks -to [all_outputs] -digits 3
puts "== worst"
report_checks -path_delay max -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
