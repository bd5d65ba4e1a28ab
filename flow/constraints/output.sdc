# Output port

# Time the words against the forwarded out_clk at its pin
set output_ports [get_ports {out_data[*] out_valid out_sop}]
set_output_delay -clock out_clk -max 6.0 $output_ports
set_output_delay -clock out_clk -min 0.0 $output_ports

# The output registers load only on the core edge at which out_clk falls, half an out_clk period before it rises.
# No word is launched on the edge at which out_clk rises, so the hold check moves one core period earlier.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $output_ports
