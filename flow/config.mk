# Kerikeri flow settings

# design
DESIGN_JSON ?= design.json
DESIGN_TOP = kerikeri_chip
CORE_MODULE = kerikeri_core
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
# The detailed route and the two ECO rounds, which are most of the flow's time and run alone, take 14 of the machine's
# 15 cores
ROUTE_CORES ?= 14

# kit views, the same ones that sign-off reads
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CORNERS = slow fast
# The hand-off views take the typical corner too
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
           $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# synthesis
# The area script met 7 ns on IHP where the speed script missed by 1.25 ns.
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
ABC_CLOCK_PS = 7500
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0
ADDER_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd*
CLOCK_GATE = sg13g2_slgcp_1 GATE:CLK:GCLK
TIE_HIGH = sg13g2_tiehi L_HI
TIE_LOW = sg13g2_tielo L_LO

# floorplan
PAD_TABLE = doc/pads.rst
PAD_GAP = 2
UTILIZATION = 0.54
ASPECT_RATIO = 1.6
# The rows are never narrower than the plan's three columns need
CORE_WIDTH_MIN = 1400
# The die of RTL freeze, width and height in um, which the limits hold. The floorplan keeps it and reports the core
# that UTILIZATION would give the netlist.
DIE_SIZE = 2259 3194
PAD_RING = 320
# A 10 um ring on each net, 5 um apart, fills the margin between the pads and the rows
RING_MARGIN = 30
# The channel west of the lane column carries the buses from the dispatcher past the SRAM pairs, which block every
# vertical layer. The packer fills the wider one east of it, in front of the FIFO's pins.
MACRO_CHANNEL = 80
PACKER_CHANNEL = 230
MACRO_HALO = 10
# Context store beside the upper line buffer (line_buffer) or against the lane column's channel (channel), and the
# turned SRAMs' supply stacks on every TopMetal1 strap column that crosses a pin (every_column) or on one a net
# (one_column). The signed layout has line_buffer and every_column; runs/global_route_model.rst gives the other pair.
CONTEXT_STORE_SIDE = line_buffer
TURNED_SRAM_STACKS = every_column
TIE_SEPARATION = 50
TIE_FANOUT = 8

# placement
PLACE_DENSITY = 0.62
# Repairs leave out the weakest buffer, and split any net longer than this, in um. At 500 um placement repair added
# 2,244 buffers and global route overflowed by 1,091; at 1,000 um, 884 buffers and 747 (runs/wire_estimate.rst).
# The resizer reads repeaters on nets under 1,257 um as slower than the bare wire (RSZ-0065).
REPAIR_DONT_USE = sg13g2_buf_1
MAX_WIRE_LENGTH = 1000
# The platform's wire capacitance per layer is multiplied by this before every estimate (runs/wire_estimate.rst)
WIRE_CAP_SCALE = 1.3
# Metal1 carries the cell pins and rails, so signals are routed from Metal2 up to Metal5
SIGNAL_LAYERS = Metal2-Metal5

# scan, clock tree and repair
SHIFT_SDC = flow/constraints/shift.sdc
# Hold of the scan data inputs is cut outside shift, as sign-off reads the functional and capture modes
SCAN_DATA_SDC = flow/constraints/test/scan_data.sdc
CTS_ROOT_BUFFER = sg13g2_buf_8
CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# The kit's fanout limit of 8 holds on clock nets too
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUFFER_DISTANCE = 100
# After the buffers move to their loads, in um: the largest spread of one tree net's loads (half-perimeter), and the
# longest wire from a tree buffer to one load before it is repeated. A buffer net of about 80 fF, 200 um, meets 150 ps
# at the slow corner on this layout (runs/clock_tree.rst).
CTS_SPLIT_REACH = 200
CTS_REPEAT_REACH = 250
SETUP_MARGIN = 0.0
HOLD_MARGIN = 0.05
HOLD_BUFFER_PERCENT = 10
MAX_UTILIZATION = 70

# routing
# Metal2 and Metal3 are kept free for pin access, which halves detailed routing on this kit. On the SRAMs' route
# view (SRAM_ROUTE_VIEW) the first global route's overflow was all vertical, beside the SRAM pairs, while Metal4
# carried 33% of its capacity; with no reserve on Metal4 (Metal4 0.0) 11 rounds cleared it with 6.98 m of wire,
# where the flow of commit 6c67f4f kept 0.15 and left 690 units (runs/global_route_model.rst).
ROUTE_ADJUSTMENTS = Metal2 0.65 Metal3 0.35 Metal4 0.0 Metal5 0.15
ROUTE_BOTTOM_LAYER = Metal1
ROUTE_TOP_LAYER = Metal5
DIODE_CELL = sg13g2_antennanp
# Rounds of congestion repair at global route. Antennas are repaired on the detailed routes instead: at global route
# the reroute of the 795 nets around the first 310 diodes and 157 jumpers had taken 12 minutes and was not done.
# The router stops its rounds once no overflow is left; on the SRAMs' route view and with Metal4 free it needed 11
# of them on the tree-stage database (runs/global_route_model.rst).
ROUTE_ROUNDS = 50
# Rounds of each reroute that a repair at global route makes
ROUTE_REPAIR_ROUNDS = $(ROUTE_ROUNDS)
# The SRAMs' view for the global router (flow/sram_route_view.tcl): metal4_blockages, or kit, on which the router
# takes each Metal4 obstruction of a view as Metal5 too. With metal4_blockages, Metal4 0.0 and 50 rounds the first
# global route and every reroute of the stage have no overflow, and with the view's obstructions widened by Metal4's
# spacing no guide crosses an SRAM on Metal4 (runs/global_route_model.rst).
SRAM_ROUTE_VIEW = metal4_blockages
ANTENNA_ROUNDS = 0
ROUTE_ANTENNA_ROUNDS = 2
# Decap cells first: they carry the Activ and GatPoly that the rows need for the kit's density rules (35% and 15%),
# and placed before the detailed route they leave Metal1 clean
FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
# The last detailed-route round, counted from 0. The router stops earlier once no marker is left.
ROUTE_ITERATIONS = 64

# ECO
# Sign-off reads the slow corner at the extraction's capacitance times 1.12 and the fast corner at 0.88. The first
# round read it unscaled, so its setup came out 0.47 ns better than sign-off's on the same wires.
RC_SCALE = slow 1.12 fast 0.88
ECO_MODES = func capture shift
# The SRAMs' input slew limit is 0.595 ns at the slow corner and 0.476 ns at the typical one, which sign-off also
# checks and the ECO does not load
ECO_SLEW_MARGIN = 20
ECO_CAP_MARGIN = 10
# The buffer that the ECO puts beside an SRAM pin over its limit, and after a cell whose output slew stays over the
# slew margin
ECO_PIN_BUFFER = sg13g2_buf_4
ECO_DRIVE_BUFFER = sg13g2_buf_8
# The delay cell that the ECO puts in front of a scan data pin that misses hold in shift, and the rounds it takes
ECO_SCAN_DELAY_CELL = sg13g2_dlygate4sd3_1
ECO_SCAN_DELAY_ROUNDS = 3
# The hold margin of the second round, against the first round's HOLD_MARGIN
ECO_HOLD_MARGIN = 0.1
# The hold margin of the link from each chain head to its first flop in shift: one delay cell at the slow corner more
# than ECO_HOLD_MARGIN, for the scan shift simulation's delay model, which lost chain 6's bit at its head on a layout
# whose second round had left that link at +0.263 ns (flow/eco_repair.tcl, runs/global_route_model.rst)
ECO_HEAD_HOLD_MARGIN = 0.6
# The scan shift simulation's delay model (tests/scan/run.sh), in ns: each kit delay cell, each flop's clock to output,
# and the shift period. The second round also gives each chain head's link the delay cells that this model needs to
# hold it by ECO_HEAD_SIM_MARGIN (flow/eco_repair.tcl).
SCAN_SIM_CELL_DELAY = 0.6
SCAN_SIM_CLOCK_TO_OUTPUT = 0.1
SCAN_SIM_PERIOD = 40
ECO_HEAD_SIM_MARGIN = 0.6
# The setup margin of the second round's sizing, against SETUP_MARGIN of the earlier stages: its route moved the
# setup slack of u_core.u_context_store.write_word[4] from +0.06 to -0.04 ns on the route view's layout, an endpoint
# whose hold left no room for the useful skew below (runs/global_route_model.rst)
ECO_SETUP_MARGIN = 0.1
# The output slew over which the setup ECO buffers a cell on a path under ECO_SETUP_MARGIN (flow/eco_setup.tcl)
ECO_SETUP_SLEW = 0.4
# The port-register ECO (flow/eco_ports.tcl): a chain head whose clock comes this much later than the mean of the
# heads and tails in shift, in ns, takes its clock from a copy of a buffer up its branch that stands within the reach,
# in um; the copy's delay is estimated at the buffer delay, in ns, and its wire at the delay per mm, in ns
ECO_PORT_SKEW_BOUND = 0.8
ECO_PORT_REACH = 550
ECO_PORT_BUFFER_DELAY = 0.15
ECO_PORT_WIRE_DELAY = 0.2
# The same ECO splits a signal net over the slew or capacitance limit: loads farther than this from the driver, in um,
# go to a buffer (ECO_DRIVE_BUFFER)
ECO_SPLIT_NEAR = 200
# Passes of the second round's repair and route (flow/eco_modes.sh): a later pass runs only where the route before it
# left setup or hold under 0 in func on its own extraction
ECO_PASSES = 2
# Useful skew at setup endpoints that sizing leaves under the margin, in ns: the buffer in front of the capture
# register's clock pin, the delay that one such buffer adds at the slow corner, and the rounds
ECO_SKEW_MARGIN = 0.1
ECO_SKEW_BUFFER = sg13g2_buf_2
ECO_SKEW_STEP = 0.12
ECO_SKEW_ROUNDS = 3
# The global route of the second round's changes sees more of each layer than the route stage's did: with the route
# stage's adjustments its incremental route went round the full cells: a new net of 500 um into the FIFO's A_DIN[17]
# was routed at 0.49 pF, and the pin saw a 1.89 ns slew (runs/eco_modes.rst)
ECO_ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.05
# Sign-off's clock-pin slew limit at the typical corner, the ECO's bound under it, and the buffer and rounds with which
# it splits the slow pins off their clock nets. No round is run: splitting took the pins over 150 ps from 41 to 0 on the
# ECO's figures, but the leaf nets that it changed were routed again with detours (the packer's clock gate got 1.4 ns
# of wire delay), and func hold fell to -1.39 ns (runs/eco_modes.rst). The session still reports the pins.
CLOCK_SLEW_LIMIT_PS = 150
ECO_CLOCK_SLEW_PS = 135
ECO_CLOCK_BUFFER = sg13g2_buf_8
ECO_CLOCK_ROUNDS = 0
