# Sensor port

# Launch on both edges of sensor_clk
set sensor_inputs [get_ports {sensor_data[*] sensor_fval sensor_lval}]
set_input_delay -clock sensor_clk -max 4.5 $sensor_inputs
set_input_delay -clock sensor_clk -min 0.0 $sensor_inputs
set_input_delay -clock sensor_clk -clock_fall -max 4.5 -add_delay $sensor_inputs
set_input_delay -clock sensor_clk -clock_fall -min 0.0 -add_delay $sensor_inputs

# Receiver FIFO into the core clock.
# Its Gray write pointer passes a synchronizer and its words are read only behind that pointer, so every path from
# the sensor clock needs only to arrive within one core period, and hold across the crossing means nothing.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]

# Read pointer back into the sensor clock.
# The Gray read pointer passes a synchronizer in the sensor clock, so it too needs only one core period and no hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
