# Kerikeri sign-off configuration

include = "signoff/kerikeri.limits.toml"
design = "design.json"
# A flat 3 x 3 mm die: every tool gets four times its time-out
patience = 4

# The signed database, the port-register ECO's, or another stage's folder with -D stage=NAME
[vars]
stage = "eco_ports"

[files]
synth = "build/flow/synth/kerikeri_chip.v"
odb = "build/flow/$stage/kerikeri_chip.odb"
gds = "build/flow/$stage/kerikeri_chip.gds"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/test/scan_data.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc", "flow/constraints/test/scan_data.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/test/stagger_clocks.sdc"]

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

# In shift the tester drives and strobes the other data pins with the scan pins' budgets. spi_cs_n has none there: in
# test mode it reaches no reset, and the shift constraints bound it like rst_n.
[[timing.port]]
name = "sensor_fval"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "sensor_lval"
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
reason = "scan chains with their head and tail flops are stitched, the clock gates' test enables joined to scan_en, and spi_miso held low while scan_en is 1, all after synthesis; the heads' and tails' inputs and the heads' outputs pass AND gates with scan_en, so with test_mode and scan_en at 0 the chip works as its RTL"

[[allow]]
what = "latch"
names = ["scan_edge_latch_*"]
reason = "the lockup latch that the scan stitching adds after the falling-edge flops of a chain, open while the core clock is high, so that the next rising flop takes their bit a whole cycle later"

# Pads driving the board
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF load is above the output cells' Liberty limit (2.1 pF, 0.66 pF for the 4 mA cell), which their delay tables reach beyond"

# Crossings, test modes first
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "u_core.u_spi_regs.control", "spi_cs_n"]
reason = "in test mode the reset synchronizers are bypassed and every reset is rst_n alone, which the tester changes only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.*"]
reason = "the SPI shifter has no clock outside a transfer, so rst_n resets it directly and it restarts at the first edge of each transfer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_spi_regs.control"]
reason = "the chip reset and the receiver's soft reset are released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
to = ["u_core.u_spi_regs.u_chip_select_sync.first_stage", "u_core.u_spi_regs.u_chip_select_sync.second_stage"]
reason = "spi_cs_n enters the core through the chip-select synchronizer, and while rst_n is low spi_cs_n low also clears it, so that a transfer begun inside the reset is not armed; both reach the synchronizer's two stages alone, and the clear is released with rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sensor_rx.u_fifo.write_gray", "u_core.u_sensor_rx.u_fifo.read_gray", "u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.acknowledge_toggle"]
reason = "Gray pointers of the receiver FIFO and the SPI request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sensor_rx.u_fifo.storage"]
reason = "receiver FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.request_write"]
reason = "SPI request fields, held from the toggle of the request until the next transfer and used only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.read_hold"]
reason = "read data, held from the acknowledge until the next request and loaded into the shifter only when the synchronized acknowledge matches"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.shifter_armed"]
reason = "shifter_armed rises once after reset, while spi_cs_n is high and spi_sclk idle, and only releases the shifter's reset"
