`verilator_config

// Kit SRAM models are linted by their owner
lint_off -file "*/sg13g2_sram/verilog/*"
