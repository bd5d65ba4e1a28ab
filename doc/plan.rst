Plan
====

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads. It sits between a 1,024-column, 12-bit sensor and the camera head's link FPGA. Pixels arrive at 100 Mpixel/s on a double-data-rate port. The chip stabilizes their noise, transforms each pair of lines into a wavelet precinct, codes the precinct's code blocks of 128 coefficients in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. It is a flat IHP SG13G2 chip with its own pad ring, ten SRAM macros, a 133.3 MHz core and full scan with a staggered shift. The specification asks for about 31,000 placed cells, and the layout places about 78,000, which misses that target (*Core size*).

This chapter gives the units, clocks, test structure and floorplan, and derives the sizes and margins that the design must keep. The chapters *Interface*, *Coding algorithm* and *Microarchitecture* are more specific, and where they differ from this plan they decide.

Names
-----

==============================  ===================================================
item                            name
==============================  ===================================================
chip top, pads and core         ``kerikeri_chip``
core                            ``kerikeri_core``
sign-off level                  ``kerikeri``, the whole chip, flat
modes                           ``func``, ``capture``, ``shift``
clocks                          ``core_clk``, ``sensor_clk``, ``spi_sclk``, ``out_clk``
chip reset                      ``rst_n``, asynchronous assert, active low
lane count                      ``LANES``, 6 by default, 4 to 7 allowed
==============================  ===================================================

The chip is hardened as one flat level. At about 78,000 cells and ten macros one run of the flow to the routed database takes about three hours, and a partition of the lanes would add abstract views, a shared IR budget and a second set of chains without removing the real risk, which is the coder loop beside each SRAM. The lanes are kept apart by placement regions instead.

Data path
---------

Pixels flow from the west pads to the east pads through the units below. The signals between them are given in the chapter *Microarchitecture*.

======================  ========================  ==============================================================  ==============================
unit                    clock                     function                                                        storage
======================  ========================  ==============================================================  ==============================
``sensor_rx``           ``sensor_clk``, core      captures both edges, pairs pixels, checks line and frame        flops
                                                  framing, crosses into the core clock through a FIFO with
                                                  Gray pointers
``stabilizer``          core                      offset, gain, square-root transform by a 33-entry table with    flops
                                                  interpolation, quantization by the reciprocal of the step
``wavelet_v``           core                      one vertical 5/3 level over line pairs, last precinct of a      two 1P 256x64 line buffers
                                                  frame from the buffers
``wavelet_h`` (two)     core                      three horizontal 5/3 levels of the L row and of the H row       flops
``dispatch``            core                      opens code-block slots in the lanes, writes coefficients,       flops
                                                  finds the top plane, drops blocks when no slot is free
``context_store``       core                      saved context states of every code-block position, shared by    one 1P 256x32
                                                  all lanes, with the save scoreboard
``coder_lane`` (x6)     core                      context modeler and binary arithmetic coder, one bin a cycle,   one 2P 256x32 each
                                                  byte segments of up to 32 bytes
``packer``              core, ``out_clk`` phase   merges lane segments into packets, output FIFO, 16-bit port      one 2P 256x32
``spi_regs``            ``spi_sclk``, core        SPI shifter, register file, status and soft resets              flops
======================  ========================  ==============================================================  ==============================

Each lane's coder loop reads a context state, subtracts and compares the interval, renormalizes and updates the probability in one cycle, so that the next bin sees the updated state. The next state is read a cycle early with a bypass, together with its LPS ranges and shifts for all four range quarters, and the renormalization shift of the less probable symbol comes from the table, which leaves a one-bit shift after the subtract. The loop is estimated at 5.4 ns of the 7.5 ns period at the slow corner before wires, from the kit's slow-corner cell delays. Its six copies, each beside its own SRAM, set the clock.

Clocks
------

=================  ================================  ============  ==================  ==============================================
clock              source                            period        modes               relation
=================  ================================  ============  ==================  ==============================================
``core_clk``       north pad                         7.5 ns        ``func``,           133.3 MHz, every core-domain flop         
                                                                   ``capture``
``core_clk``       north pad                         40 ns         ``shift``           25 MHz shift clock from the tester
``sensor_clk``     west pad                          20 ns         ``func``,           50 MHz, data on both edges, asynchronous to
                                                                   ``capture``         the core
``spi_sclk``       north pad                         50 ns         ``func``,           20 MHz, runs only during a transfer,
                                                                   ``capture``         asynchronous to the core
``out_clk``        one flop dividing ``core_clk``,   15 ns         ``func``,           generated, forwarded with the output data
                   through the east pad                            ``capture``
=================  ================================  ============  ==================  ==============================================

The sensor domain enters the core through the receiver's FIFO, and the SPI shifter through the register file. Every crossing goes through a ``synchronizer`` cell and is bounded in the constraints by a maximum delay of one core period. The one exception is ``spi_cs_n`` into its chip-select synchronizer, which is bounded by its 20 ns board budget plus one core period (27.5 ns), because the host drives it with no relation to any clock of the chip.

``out_clk`` is made by a single flop and leaves through an output pad like the data. The output data change on the core edge at which ``out_clk`` falls, so the FPGA captures them on the rising edge with half an ``out_clk`` period on either side. ``spi_miso`` changes just after a rising edge of ``spi_sclk``, so the host samples each bit a full period after it was launched.

For the staggered shift the flops fall into four clock groups, one branch of the clock tree each, with two scan chains in each group. In operation and capture every group takes ``core_clk`` directly. In shift group ``g`` takes it through ``g`` steps of a delay line of kit delay cells, so its edge comes at least ``g`` x 2 ns after group 0 at the fast corner. The groups are ordered against the data flow, so most functional paths run from a later edge to an earlier one.

======  ==========================================================  ===================
group   units                                                       shift edge
======  ==========================================================  ===================
0       ``packer``, the highest lanes, a byte buffer                first
1       the middle lanes, a byte buffer                             at least 2 ns later
2       the lowest lanes, ``dispatch``, ``context_store``           at least 4 ns later
3       ``sensor_rx``, ``stabilizer``, the wavelet, ``spi_regs``    at least 6 ns later
======  ==========================================================  ===================

The lane split is set from the flop counts of the first synthesis for the chosen ``LANES``, at about 25% of the flops a group and never over 27%, against the specification's limit of 30%. At six lanes no split of whole lanes meets that, so the byte buffers of the two lowest lanes run in groups 0 and 1. If you change ``LANES``, the groups and the core size are set again from the new netlist.

Test
----

Every flop is a scan flop, and every register enable is a kit clock gate (``sg13g2_slgcp_1``) whose test enable is ``scan_en``. The flops form eight chains. Chain ``i`` enters at ``sensor_data[i]`` and leaves at ``out_data[i]``. Between its head and its tail each chain stays inside one clock group, so no chain crosses a stagger step. The stagger check traces every flop's clock pin back to the delay line of its group and holds each chain to that group.

The scan stitching gives every chain a head and a tail register. Both hang on the branch of group 0, whose clock mux takes ``core_clk`` on both inputs, so they are clocked ahead of every delay line. The head samples the scan input on the falling edge, half a period after the tester changes it, and hands the bit to the chain's first flop at that flop's next rising edge. The tail takes the bit of the chain's last flop at the next rising edge of group 0 and drives the scan output multiplexer. In shift every register at a port is then on group 0, and each tail is clocked through the same clock gate as the packer register that drives the same ``out_data`` pad. AND gates with ``scan_en`` hold the heads' and tails' D inputs, and the heads' outputs, at 0 in ``func`` and ``capture``, so no path of those modes reaches a head or a tail or leaves a head. In ``capture`` the scan output multiplexers select the tails, which then drive ``out_data[7:0]`` with their D inputs held at 0. Their outputs are timed against ``out_clk`` but constant, since a tail keeps its last shifted bit until the packer's output clock gate first passes an edge and holds 0 after that. A chain shifts one bit a cycle through every register but its head, which samples in the cycle in which the tester drives the bit.

=============  ==============  ============  ==========================================================
mode           ``test_mode``   ``scan_en``   clocks
=============  ==============  ============  ==========================================================
``func``       0               0             every clock from its own pad
``capture``    1               0             every clock from its own pad, at functional frequency
``shift``      1               1             ``core_clk`` at 25 MHz for every flop, staggered by group
=============  ==============  ============  ==========================================================

In ``test_mode`` the sensor and SPI flops take ``core_clk`` of group 3 during shift, the reset synchronizers are bypassed so that ``rst_n`` is driven from the tester, and the SRAM enables are forced off while ``scan_en`` is 1. The SPI shifter and its chip-select synchronizer are then reset by ``rst_n`` alone, so ``spi_cs_n`` changes no register. The stitching holds ``spi_miso`` at 0 while ``scan_en`` is 1, since its register shifts with group 3 and the tester reads only the scan outputs.

The kit's scan flops and clock gates time D and GATE with no condition on the scan enable. In shift every functional path between two groups would then be held to the stagger, which needs about 4 ns of hold delay at the fast corner on a lane-to-packer path and about 10 ns at the slow corner. The ``shift`` constraints therefore set ``test_mode`` and ``scan_en`` by case analysis and declare false paths, each with its reason, to the D pins of scan flops, the GATE pins of clock gates and the SRAM inputs. Only the scan-in, chain and scan-out paths stay timed. The scan shift simulation on the final netlist toggles the functional inputs and the SRAM outputs at random during shift and is the assertion behind these false paths.

Sign-off reads one more file in ``shift``, ``flow/constraints/test/stagger_clocks.sdc``. It makes the output of each delay line a clock generated from ``core_clk``, so that stagger groups 1 to 3 are timed as the clocks that they are, each with its latency taken from ``core_clk`` through its line, and then applies the board's uncertainty and derates to them as to ``core_clk``. The mean clock arrival of ``core_clk``, from which sign-off counts the port skew, is then that of the undelayed branch, which clocks group 0, the chain heads and tails and the packer's output registers. Without it the mean of all four groups lies 11.9 ns after that branch at the slow corner, between groups 1 and 2, where no register is clocked. The flow's repair sessions load the slow and fast corners together, and a generated clock's latency then mixes the corners, so the flow times the groups as ``core_clk`` alone. On the routed database of the flow of commit 243778a, read at the slow corner in one session each way, both readings gave the same worst setup slack (+0.0588 ns) and hold slack (+0.1291 ns) in shift, and the same clock path, uncertainty and removal time on the reset path of the SPI domain.

Resets
------

``rst_n`` asserts every domain asynchronously. The core and the receiver's sensor domain release it through their own reset synchronizers. The SPI shifter has no clock outside a transfer, so it is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high and leaves reset when ``spi_cs_n`` falls. After ``rst_n`` rises, the shifter stays in reset until ``spi_cs_n`` has been seen high through a synchronizer, so a transfer that was running when the reset ended is ignored to its end. Two bits of the ``CONTROL`` register hold the core pipeline and the receiver in reset on their own. The chapter *Interface* gives each reset's effect and minimum length.

Floorplan
---------

Die and pad ring
~~~~~~~~~~~~~~~~

The chip has 64 pads: 42 signal pads, 6 VDD and 6 VSS core supply pads, and 5 IOVDD and 5 IOVSS pad supply pads. The sensor port is on the west edge and the output port on the east edge, as the camera-head board routes them, and the clock, reset, SPI and test pins are on the north and south edges.

======  ======  =========  ============  =====  ================  =========
edge    signal  VDD/VSS    IOVDD/IOVSS   total  pad row used      row
======  ======  =========  ============  =====  ================  =========
west    15      2/2        1/1           21     1,680 um          2,320 um
east    19      1/1        2/2           25     2,000 um          2,320 um
north   6       2/2        1/1           12     960 um            1,450 um
south   2       1/1        1/1           6      480 um            1,450 um
======  ======  =========  ============  =====  ================  =========

Each kit I/O cell is 80 x 180 um. A 70 um bond pad lies outside it and 70 um more reach to the seal ring, so the ring takes 320 um on every side, and the pad row along an edge is as long as the core side behind it. The east edge needs the longest row, 25 x 80 = 2,000 um, which the core height of 2,320 um gives with 320 um to spare. The sensor pads sit in the middle of the west edge and the output pads in the middle of the east edge. The order of every pad is in the chapter *Pads and test pins*.

Core size
~~~~~~~~~

The ten SRAMs take 0.910 mm2:

=======================================  ==================  =====  ===========
kit cell                                 size (um)           count  area (mm2)
=======================================  ==================  =====  ===========
``RM_IHPSG13_1P_256x64_c2_bm_bist``      784.48 x 118.78     2      0.186
``RM_IHPSG13_2P_256x32_c2_bm_bist``      702.83 x 136.97     7      0.674
``RM_IHPSG13_1P_256x32_c2_bm_bist``      416.64 x 118.78     1      0.049
=======================================  ==================  =====  ===========

The standard cells are estimated at 0.9 mm2 for about 31,000 placed cells, an average of 29 um2 a cell with the scan flops. At 54% utilization, counted as cell and macro area over core area, the core needs (0.910 + 0.9) / 0.54 = 3.35 mm2. A portrait ratio of 1.6 gives a core of about 1,450 x 2,320 um (3.36 mm2, 53.8%) and a die of about 2,090 x 2,960 um. The core is resized from the cell count of the first synthesis.

The specification's size of about 31,000 placed cells is not met. ``LANES`` is 6, the smallest count that carries 100 Mpixel/s with no block dropped (four and five lanes drop blocks in the schedule model), and the six lanes alone place about 36,000 cells. The final layout, of the flow of commit d930d29, places 78,936 cells without fill and decap, 2.5 times the target, and the synthesized netlist fails sign-off's ``size`` check, which allows 1.5 times the target. The first synthesis gave 1.21 mm2, and the core was sized from it at 54% (a core of 1,558 x 2,493 um, 3.884 mm2, in a die of 2,259 x 3,194 um). Placement and its fanout and slew repair added 0.07 mm2, and the clock trees, the timing and hold repair and the antenna diodes about 0.17 mm2 more. The split below counts the routed database of the lane-region run (``runs/lane_regions.rst``) without fill and decap cells, by the units that the placement regions use: a cell takes the unit of its name, or else the unit of all its labelled neighbours where they agree.

======================================  ======  =====
unit                                     cells  share
======================================  ======  =====
six coder lanes (5,903 to 6,150 each)   36,316  47.2%
dispatcher                               7,826  10.2%
clock trees and cells of no unit         6,234   8.1%
cells between units                      5,362   7.0%
SPI registers                            3,959   5.1%
vertical wavelet                         3,683   4.8%
horizontal wavelet, two rows             6,311   8.2%
stabilizer                               2,548   3.3%
context store                            1,770   2.3%
packer                                   1,492   1.9%
receiver                                 1,369   1.8%
stagger delay lines and others             104   0.1%
total                                   76,974
======================================  ======  =====

Columns and macros
~~~~~~~~~~~~~~~~~~

The data flow runs west to east through three columns, and the SRAMs are placed so that no lane signal has to cross one, because an SRAM blocks Metal1 to Metal4.

=========  ========  =====================================================================================
column     width     contents
=========  ========  =====================================================================================
west       410 um    the line buffers, the receiver at the sensor pads, the stabilizer, the wavelet, the
                     dispatcher, and the context store at the top beside the upper line buffer
centre     783 um    an 80 um channel kept free of cells, then the six lanes from north to south as
                     horizontal bands
east       367 um    the packer in a 230 um channel in front of the FIFO's pins, and the output FIFO on
                     the east edge at the output pads
=========  ========  =====================================================================================

The core is 1,558 um wide at 54% utilization. Only Metal5 crosses an SRAM, so every signal between the west column and a lane band, and the clock trunk, scan and control wiring, runs north to south in the channel west of the lane SRAMs, which is left to the placer. The lanes' segments and the FIFO's 370 pins, its tied test and mask pins included, meet in the packer channel. The first trial placement, with 40 um channels at both ends of the lane column, the FIFO on the east edge and the context store in the middle of the west column, left 3,496 units of global-route overflow, most of it where nets had to cross the SRAM pairs, the FIFO and the context store. The record of the runs in ``runs/floorplan.rst`` gives the steps from there. The global router takes each Metal4
obstruction of an SRAM's view as a Metal5 obstruction as well, which leaves it no way across a turned SRAM. A view of
the SRAMs for the global-route stage, with their Metal4 obstructions drawn into the block, where they take Metal4
alone, widened by Metal4's spacing, and no reserve on Metal4 end the first global route with no overflow and guide no
net on Metal4 across an SRAM. The signed layout is made with them, and with a hold margin of one delay cell more
at the link from each chain head to its first flop, without which the scan shift simulation had lost chain 6's bit
at its head (``runs/global_route_model.rst``).

=================  =======================================  =====  ===========================  ===========================================================
macro              kit cell                                 count  orientation                  place
=================  =======================================  =====  ===========================  ===========================================================
line buffers       ``RM_IHPSG13_1P_256x64_c2_bm_bist``      2      ``R90``, pins east           west core edge, one above and one below the receiver
lane buffers       ``RM_IHPSG13_2P_256x32_c2_bm_bist``      6      ``R0`` (pins south) and      centre column, three pairs
                                                                   ``MX`` (pins north)
context store      ``RM_IHPSG13_1P_256x32_c2_bm_bist``      1      ``R90``, pins east           top of the west column, beside the upper line buffer
output FIFO        ``RM_IHPSG13_2P_256x32_c2_bm_bist``      1      ``R270``, pins west          east core edge, centred on the output pads
=================  =======================================  =====  ===========================  ===========================================================

Set 20 um from the upper line buffer, the context store hides 78 of the line buffer's nets, which cross it on Metal5; the placement against the lane column's channel, which leaves a band of rows in front of the line buffer's pins, is a setting of the flow, tried and not adopted (``runs/global_route_model.rst``). In each pair of lane buffers the upper SRAM has its pins south and the lower one its pins north, and the logic bands of the two lanes lie between them, each along the pin edge of its own SRAM. Neighbouring pairs meet back to back. The six SRAMs take 822 um of the column's height and leave about 250 um for each lane band. Each lane band is fed from the west and drains to the east. The two rotated line buffers take 1,569 um of the west edge and leave about 750 um between them for the receiver, and the rotated FIFO takes 703 um of the east edge.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

=============  ==========  =================================================================================
layer          direction   use
=============  ==========  =================================================================================
Metal1         horizontal  cell rails, signals
Metal2         vertical    signals
Metal3         horizontal  signals
Metal4         vertical    signals, SRAM supply stripes
Metal5         horizontal  signals, supply straps across the lane SRAMs
TopMetal1      vertical    supply straps, core ring, feed of the rotated SRAMs
TopMetal2      horizontal  supply straps, core ring
=============  ==========  =================================================================================

Signals route on Metal1 to Metal5. The core ring on TopMetal1 and TopMetal2 is fed by the twelve core supply pads. An SRAM's supply pins are Metal4 stripes across its short side. On the unrotated lane SRAMs they run north to south, and the Metal5 straps cross them. On the rotated line buffers, context store and FIFO the stripes run east to west, parallel to Metal5, so these macros are fed from TopMetal1 straps with stacked vias down to Metal4. Each stack's 4 um wide landing on Metal5, the only layer across the SRAM, blocks that strap column for the nets that must cross it; a grid with one column a net over each of them is a setting of the flow, tried and not adopted (``runs/global_route_model.rst``). TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um, in the straps and the ring too, as the kit's rule TM2.bR requires.

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the north pad and splits at the four group clock multiplexers, below which the tree builder of the flow builds one tree for each group's clock gates and one for its ungated flops, with at most eight sinks on a leaf, since the kit's fanout limit of 8 binds clock nets too. ``sensor_clk`` and ``spi_sclk`` get trees of their own from their pads. The SRAM clock pins are taken off their nets while the trees are built and then hung on the nearest leaf of their own group that has room, so that an SRAM is clocked with the flops that write it and not on a macro tree of its own, clocked well ahead. Before the trees are built, a clock gate whose registers lie both west and east of the lane SRAM column gets a twin with the same enable, test enable and clock, which takes the registers on the far side; each gate then stands in the middle of its own registers, so that no net below a gate crosses the SRAMs.

The builder places its buffers on an H-tree over each group's sinks, and where such a point falls on the lane SRAM column, legalization pushes the buffer to the edge of the SRAM pair. The tree stage therefore moves every tree buffer, leaves first, to the centre of the pins that it drives, and puts a buffer that is a clock gate's only load beside that gate, whose ``sg13g2_slgcp_1`` output drives weakly. The long wire of a branch is then driven by the buffer above it, on a net with few loads. The sensor's falling-edge registers are driven by ``sg13g2_inv_4`` inverters at the sensor clock's root, one for each eight registers, so that both edges' capture flops see nearly the same latency. A buffer halves the long net from the group 2 delay line to its clock multiplexer. After the constraints are read with the trees built, the clock pin of the packer's output register gate is moved up its own tree to the net whose latency is nearest the core clock's mean, which sets the port skew of ``out_data``, ``out_valid`` and ``out_sop``. The record of the clock trees in ``runs/`` gives the figures.

Sizes and margins
-----------------

The figures below are derived for the minimum blanking of the chapter *Interface*, which is 64 pixel times a line and four line times a frame. Figures marked as estimates come from a model, not from a run.

Throughput
~~~~~~~~~~

==========================================  =====================================================================
figure                                      value
==========================================  =====================================================================
core period                                 7.5 ns (133.3 MHz)
pixels per core cycle during a line         100 / 133.3 = 0.75
line time, no blanking                      1,024 / 0.75 = 1,365 cycles
line time, minimum blanking                 1,088 / 0.75 = 1,451 cycles
precinct time                               two line times, 2,901 cycles at minimum blanking
lane cycles per code block                  6 lanes x 2 line times / 16 blocks = 1,088 at minimum blanking,
                                            1,024 at no blanking
cycles a block may take                     1,024 bins + 40 cycles of overhead = 1,064
margin                                      (1,088 - 1,064) / 1,088 = 2.2%
==========================================  =====================================================================

The 40 cycles of overhead cover the context save and load (two bursts of 8 words), the start of the modeler and the flush of the coder. They are an estimate, and the schedule model must show that they hold with the waits at the context store's arbiter. At no blanking the lanes would have no cycle for overhead. The budget needs a line time of at least 1,064 x 16 / 12 = 1,419 cycles, which is 40 pixel times of blanking, so the 64-pixel minimum keeps 24 pixel times in hand.

Output port
~~~~~~~~~~~

The port moves 16 bits each ``out_clk`` period of 15 ns, which is 133.3 MB/s or one byte a core cycle. A block of at most 144 bytes (``CAP`` at its default) is cut into five segments, and each packet adds a header of 4 bytes, so a block needs at most 144 + 5 x 4 = 164 bytes of port time. A precinct time at minimum blanking carries 2,901 bytes, which is 181 bytes a block, so the margin is 9%. At no blanking it would be 170 bytes. The margin holds for ``CAP`` up to 160 (160 + 5 x 4 = 180). If you set it higher, a frame in which every block reaches its cap can fill the output FIFO, stall the lanes and make blocks drop.

Buffers
~~~~~~~

=====================  ===========================================================  =================================================
buffer                 size                                                         derivation
=====================  ===========================================================  =================================================
line buffers           two of 256 x 64 bits                                         one line each, 1,024 columns of 16 bits, four
                                                                                    columns a word, one read and one write per four
                                                                                    pixels (37.5% of the single port)
lane SRAMs             256 x 32 bits, four slots of 64 words                        a slot holds 128 coefficients of 16 bits, two a
                                                                                    word. The dispatcher writes port A and the
                                                                                    modeler reads port B
context store          16 positions x 8 words x 2 = 256 x 32 bits                   32 contexts of 7 bits in 8-bit fields are 8
                                                                                    words. The two halves are precinct parities, so
                                                                                    a block loads from one and saves to the other
output FIFO            256 x 32 bits = 1 KB                                         at least one whole packet of 9 words (header and
                                                                                    32 bytes), drains in 1,024 cycles at most
=====================  ===========================================================  =================================================

The dispatcher writes every lane over one shared bus, one 32-bit word a cycle. While a precinct is emitted both rows bring 1.5 coefficients a cycle, so the bus is 75% busy during that line and 35% busy over a precinct time. The context store serves 16 loads and 16 saves of 8 cycles a precinct, 256 of 2,901 cycles (8.8%).

Slots and latency
~~~~~~~~~~~~~~~~~

The six lanes hold 24 slots, 1.5 precincts of 16 blocks. A slot is in use from the block's first coefficient until its lane has finished coding it. The peak is about 20 of 24 slots, an estimate from a schedule model of the slot and coding rules (assignment to the lane with the fewest slots in use, coding in closing order).

Latency counts from the last pixel of a precinct's two lines at the west pads to the last byte of its last packet at the east pads.

==============================================================  ===========================
part                                                            line times
==============================================================  ===========================
next line completes the precinct                                1.0
coding of the blocks that close at the end of that line         about 1.6 (estimate)
draining a full output FIFO, 1,024 bytes at a byte a cycle      at most 0.71
total                                                           about 3.3 (estimate),
                                                                against 4 allowed
==============================================================  ===========================

The total is the same schedule model's estimate. The last precinct of a frame is emitted from the line buffers during the line time that follows the frame's last line, so its latency has the same parts. The schedule model in ``model/schedule.py`` and the bench's runs at minimum blanking will replace these estimates with their own figures.

Port timing
~~~~~~~~~~~

=====================  ===============================================================================================
port                   margin
=====================  ===============================================================================================
sensor input           data valid 4.5 ns after each ``sensor_clk`` edge and held to the next, a window of 10 - 4.5 =
                       5.5 ns in which the chip's capture must fall
output port            data launched at the fall of ``out_clk`` and needed 6.0 ns before its next rise, which leaves
                       7.5 - 6.0 = 1.5 ns for the skew between ``out_clk`` and the data at the pads
``spi_miso``           launched after a rising edge of ``spi_sclk`` and needed 20 ns before the next, which leaves
                       50 - 20 = 30 ns for the clock tree, the flop and two pads
``spi_mosi``,          valid 20 ns after the falling edge that launches them and sampled on the rising edge 25 ns
``spi_cs_n``           after it
=====================  ===============================================================================================

Power
~~~~~

The specification's static IR-drop limit is 2% on each core rail at 1.25 times the power of the worse of two workloads: full-rate flat-field frames that keep every lane busy, and shift with random fill. Static drop scales with current, so this is 2 / 1.25 = 1.6% at each workload's own power, about 19 mV of the 1.2 V supply. Sign-off judges the functional workload at 1.6%, and a script of the project's own judges both.

Shift
~~~~~

The shift clock is 40 ns (25 MHz). The kit delay cell ``sg13g2_dlygate4sd3_1`` takes 0.244 to 0.254 ns at the fast corner and 0.56 to 0.61 ns at the slow corner in a chain, from the kit's cell tables with and without 2 fF of wire. A stagger step is twelve cells, at least 2.93 ns at the fast corner and about 7.0 ns at the slow corner. The step is longer than 2 ns because the gap is counted from the last edge of one group to the first edge of the next, and each group's tree spreads its edges over about 0.5 ns (ten cells left gaps of 1.85 to 2.18 ns at the fast corner on a trial tree). Group 3's line has three cells more, because its tree reached its first flops about 0.6 ns sooner after its line than group 2's did, which left 1.69 ns between those groups on a trial tree. Group 3 then sees its edge about 9.5 ns after group 0 at the fast corner. These step figures are estimates from the cell tables, before the tree is built. At the slow corner group 3's flops see the edge about 23 ns after group 0's, measured on the tree-stage database with parasitics estimated from placement (3.2 to 4.3 ns after the pad's edge for group 0, 25.3 to 27.7 ns for group 3, at nominal delays). No group holds more than 27% of the flops, counting the heads and tails in group 0, so no shift edge switches more than that share of them.

The chain ends take their margins from the half period of 20 ns and the stagger ``S`` of the chain's group ``g`` behind group 0.

====================  ==========================  ==========================  ====================================
link                  launch                      capture                     margin
====================  ==========================  ==========================  ====================================
scan input to head    tester, 0 to 10 ns          group 0, falling edge       setup 20 - 10 ns, hold 20 ns
head to first flop    group 0, falling edge       group ``g``, rising edge    hold 20 - ``S``, setup 20 + ``S``
last flop to tail     group ``g``, rising edge    group 0, next rising edge   setup 40 - ``S``, hold ``S``
tail to scan output   group 0, rising edge        tester strobe               setup 40 - 10 ns
====================  ==========================  ==========================  ====================================

Each margin loses the difference of the clock latencies and the delay of the path's cells, wires and pad. At the slow corner group 3 samples more than half a period after group 0, so the hold repair of the tree stage puts about 4 ns of delay cells between the heads of chains 6 and 7 and their first flops. The AND gate after each head keeps that delay out of ``func`` and ``capture``, where the link would be a half-period path.

Only the rising-edge flops are held to the 2 ns rule. The eight chain heads switch on the falling edge of group 0's branch, and the receiver's 14 falling-edge flops half a period after group 3's edge. Their edges are tied to the half period rather than to the delay lines, so at the slow corner they come close to a group. On the tree-stage database the heads switch 0.9 ns before group 3's first flops and the receiver's flops 2.3 ns before group 1's, at nominal delays. With the late arrivals of the stagger report, which take the constraints' 5% derate, these gaps read 2.0 and 1.4 ns. At the fast corner both are more than 9 ns from every group. The heads are 8 flops of about 12,825 and the receiver's flops another 14, together 0.17%, which makes no measurable current step. They therefore form edges of their own outside the 2 ns rule. The stagger report lists every falling-edge flop with its gap to the nearest group at both corners, so a change that moves more flops onto a falling edge shows there.

Estimates
---------

================================================  ==================================================================
figure                                            model
================================================  ==================================================================
peak slots in use, about 20 of 24                 schedule model of the slot and coding rules
latency, about 3.3 line times                     the same schedule model
block overhead of 40 cycles                       allowance of the plan, to be checked by the schedule model
coder loop, about 5.4 ns                          kit slow-corner cell delays of the loop, before wires
standard-cell area, about 0.9 mm2                 cell count times an average cell area
stagger step of twelve delay cells                kit cell tables at a light load, before wires
================================================  ==================================================================

Refinements by the specification
--------------------------------

The specification refines the plan in seven places.

==========================  ================================================================================  ==========================================
item                        refinement                                                                        where
==========================  ================================================================================  ==========================================
last precinct of a frame    emitted after the last line from the line buffers alone, paced like a line, so    *Coding algorithm*, Vertical level
                            that precincts close two line times apart at the frame's end as in its middle
frame bit                   the packet header carries a frame bit that differs between any two frames that    *Coding algorithm*, Segments and packets
                            send packets one after the other, and a decoder loads the initial context states
                            when it changes
packet header fields        position 4 bits, frame 1, precinct modulo 64 in 6 bits, last 1, length 6, top     *Coding algorithm*, Segments and packets
                            plane 4, stop point 10. A drop packet has length 0, top 15 and stop 1,023
deferred drop write         a dropped block's initial states are written only after the same position of the  *Microarchitecture*, Context store
                            previous precinct has been saved, so that a queued block still loads its own
                            states
SPI reset arming            after ``rst_n`` rises the SPI shifter stays in reset until ``spi_cs_n`` has been  *Interface*, Resets
                            seen high, so a transfer that was running is ignored to its end
floorplan columns           an 80 um channel west of the lane SRAMs, a 230 um packer channel east of them     *Plan*, Columns and macros
                            and the context store at the top of the west column, since the planned 40 um
                            channels left 3,496 units of global-route overflow
stagger groups              the byte buffers of lanes 0 and 1 run in groups 0 and 1, and a stagger step is    *Plan*, Clocks; *Microarchitecture*
                            twelve delay cells, with three more for group 3
==========================  ================================================================================  ==========================================

Targets
-------

==================  ================================================================  ===============================================
target              value                                                             judged by
==================  ================================================================  ===============================================
setup               0 ns or better in every mode, slow corner, 5% OCV                 sign-off
hold                0 ns or better in every mode, slow and fast corners               sign-off
uncertainty         setup 0.25 ns, hold 0.05 ns                                       sign-off limits
shift clock         40 ns                                                             sign-off limits
stagger             four groups at least 2 ns apart, none over 30% of the flops       own script
static IR drop      2% per core rail at 1.25 x the worse workload                     sign-off (functional, 1.6% at 1 x) and own
                                                                                      script (both workloads)
hold buffers        under 8% of cell area in each mode                                own script
latency             at most four line times                                           testbench figure
throughput          100 Mpixel/s with no block dropped                                testbench figure
utilization         54%, portrait near 1.6:1                                          own script, outline in the limits at RTL freeze
size                about 31,000 placed cells, ten SRAMs (missed, 78,936 placed)      sign-off ``size``, ``LANES`` set after first synthesis
==================  ================================================================  ===============================================
