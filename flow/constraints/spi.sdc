# SPI port

# Mode 0: the host launches on the falling edge of spi_sclk
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# spi_miso changes after a rising edge and the host samples it one period later
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Requests into the core clock.
# A request reaches the core as a toggle through a synchronizer, and its address and data hold still until the next
# transfer, so these paths need only one core period and no hold.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# spi_cs_n into the chip-select synchronizer, whose two stages it arms and clears.
# The port is asynchronous to the core clock, so it gets its 20 ns board budget plus one core period and no hold.
# Its clocked checks into the SPI shifter stay as they are.
set chip_select_sync [get_cells -hierarchical u_core.u_spi_regs.u_chip_select_sync.*]
set_max_delay 27.5 -ignore_clock_latency -from [get_ports spi_cs_n] \
    -to [get_pins -of_objects $chip_select_sync -filter "lib_pin_name == D || lib_pin_name == RESET_B"]
set_false_path -hold -from [get_ports spi_cs_n] -to $chip_select_sync

# Read data into the SPI clock.
# The acknowledge toggle passes a synchronizer, and the read data it qualifies holds still until the next request,
# so one core period and no hold suffice.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
