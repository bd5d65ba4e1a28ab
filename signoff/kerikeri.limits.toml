# Kerikeri-Codec sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # the planned 31,000 placed cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the functional workload's power

[timing]
max_delay_ns = 27.5                # one core period; an asynchronous input adds its 20 ns board budget

# Shift clock from the core clock pad
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 7.5

[[timing.clock]]
name = "out_clk"
modes = ["func", "capture"]
period_ns = 15.0

[[timing.clock]]
name = "sensor_clk"
modes = ["func", "capture"]
period_ns = 20.0

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "capture"]
period_ns = 50.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Scan inputs and outputs on the shared data pads
[[timing.port]]
name = "sensor_data*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Sensor port, DDR on sensor_clk
[[timing.port]]
name = "sensor_data*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
both_edges = true

[[timing.port]]
name = "sensor_fval"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
both_edges = true

[[timing.port]]
name = "sensor_lval"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
both_edges = true

# Output port, SDR on the forwarded out_clk
[[timing.port]]
name = "out_data*"
modes = ["func", "capture"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "out_valid"
modes = ["func", "capture"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "out_sop"
modes = ["func", "capture"]
output_ns = [0.0, 6.0]

# SPI on spi_sclk
[[timing.port]]
name = "spi_mosi"
modes = ["func", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "capture"]
output_ns = [0.0, 20.0]

# Board drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 5000

# Signal routing on Metal1 to Metal5. The bond pads, which are the chip's ports, are TopMetal2, so the limit is held
# on the signal wiring of the two top metals instead of on routing.top_layer
[routing]
top_supply_layer = "TopMetal2"

[[goal]]
figure = "signal_wire_above_metal5_um"
value = "wire_length_TopMetal1_um + wire_length_TopMetal2_um"
max = 0.0

[decks]
density = true

# Throughput and latency, from the testbench's sustained workload
[[goal]]
figure = "bench_mpixel_per_s"
min = 100.0

[[goal]]
figure = "bench_latency_lines"
max = 4.0

# Outline at RTL freeze: 54% utilization gives a die of 2,259 x 3,194 um
[[goal]]
figure = "die_area_um2"
max = 7216000
