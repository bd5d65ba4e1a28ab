# Chip reset

# rst_n asserts asynchronously and is released through each domain's synchronizer, or in test mode by the tester
# with the clocks stopped, so it needs only to reach every register within one core period and has no hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
