# Functional clocks

create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name sensor_clk -period 20.0 [get_ports sensor_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Forwarded output clock, divided by one core_clk register and timed at its own pin
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
