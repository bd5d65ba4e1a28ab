# Kerikeri sign-off configuration

include = "signoff/kerikeri.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kerikeri_chip.v"
odb = "build/flow/final/kerikeri_chip.odb"
gds = "build/flow/final/kerikeri_chip.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Pad views at each corner of the limits
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# In shift the tester drives and strobes the other signal pins with the scan pins' budgets
[[timing.port]]
name = "sensor_fval"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "sensor_lval"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "out_clk"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "out_sop"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan chains are stitched and the clock gates' test enables joined to scan_en after synthesis; with test_mode and scan_en at 0 the chip works as its RTL"
