# Shift mode

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Shift through the chains: every domain and stagger group runs from core_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/board.sdc
source flow/constraints/reset.sdc

# Scan inputs and outputs on the shared data pads, and the other data pins, which the tester drives and strobes alike
set tester_inputs [get_ports {sensor_data[*] sensor_fval sensor_lval spi_mosi}]
set tester_outputs [get_ports {out_data[*] out_clk out_valid out_sop spi_miso}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# In test mode the SPI shifter and the chip-select synchronizer are reset by rst_n alone, so spi_cs_n reaches only D
# inputs. The netlist shares rst_n between both arms of that reset mux, and the timer still sees a path from spi_cs_n
# to the shifter's reset. The port is bounded like rst_n, as an asynchronous input with no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# Find the scan flops and clock gates by cell type
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *]
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# A scan flop takes SCD while SCE is 1, so what reaches its D input is never captured in shift.
# This keeps functional paths between stagger groups from being held to the stagger. The chain heads and tails are
# plain flops, so their D inputs stay timed.
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# SCE holds every clock gate open in shift, so its GATE input decides nothing
set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]

# The SRAM inputs need no false path: case analysis holds every SRAM enable off, which turns off the SRAMs' own checks
