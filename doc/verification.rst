Verification
============

The Kerikeri-Codec is verified against the chapters *Interface* and *Coding algorithm* at four levels. The reference model is checked against a direct transform and its own decoder. Each unit is checked against the model in its own bench. The chip bench drives the pads and compares every packet with the model, on the RTL and on the netlists. Sign-off and a few checks of the project's own judge the layout. This chapter lists what each level ran, the run behind each figure, and what was not run.

Four runs give the figures below:

===========================  ===========================================================================================
run                          what it is
===========================  ===========================================================================================
``make test``                the model's tests, the unit benches, the chip bench and the four-state check on the frozen
                             RTL. CI runs it with every change, and its figures repeat exactly from run to run
sign-off run                 ``signoff run`` on the signed database, the setup ECO's, and its GDS, every check,
                             every mode, three corners. Its record is *Frame bit, and the placement of the placer's
                             repair buffers*, section *Sign-off*
own checks                   ``make signoff-scripts`` on the same signed database and its extraction
CI function checks           ``make function``: sign-off's bench, mutant and coverage checks on the RTL, run in CI
===========================  ===========================================================================================

Figures that rest on the kit's SRAM views beyond timing are marked as estimates. The kit gives each SRAM a Liberty view at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -55 C) corners, a LEF abstract, a GDS and a netlist for LVS. Power is computed at the typical corner only, the IR analysis draws each SRAM's current at the supply pins of its LEF abstract, DRC and LVS treat the SRAMs as black boxes, and the fast SRAM view is 15 C colder than the fast corner of the cells.

Reference model
---------------

``make model-test`` runs the model's 47 tests, and all pass in ``make test``. They compare the line-buffer form of the vertical level with a direct 5/3 transform on frame heights 2 to 12, 15 to 17, 31 to 33, 64, 65, 100 and 127 to 129. They code and decode 600 random blocks at budgets of 1 to 1,024 and caps of 2 to 255, and 256 more cut by the budget or the cap, and check that the decoded bins and states equal the coded ones. They rebuild whole frames exactly, follow streams with frames cut short and with frames that send no packet through the frame bit, and run the schedule model, in which six lanes keep up at the full budget and four drop blocks. ``make tables`` regenerates the coder and stabilizer tables and fails if they differ from the RTL's.

Unit benches
------------

``make unit`` runs one self-checking bench for each group of units, in Verilator and, where the code allows, in Icarus. All pass in ``make test``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - unit
     - what the bench checks
   * - coder lane
     - 124 blocks in 51 groups, 75,232 bins, bit-exact against the model: packets, stop points and saved contexts. Budgets of 1 to 1,024, caps of 2 to 255, sign bins cut by the stop, stalls from the packer (3,297 hold cycles), the context bypass (32,864 bypassed reads) and the wrap of the precinct and sequence numbers. A 1,024-bin block takes 1,049 cycles back to back, 25 cycles of overhead against the plan's 40.
   * - front end
     - The stabilizer on 32,872 items in seven configurations. Both wavelet levels and the receiver against the model on frame heights 2 to 6, 8 and 13, with aborts, extra lines and back-to-back frames. The receiver with two resets in mid-traffic and a receiver overflow, reached by slowing the core clock to a 60 ns period.
   * - back end
     - At ``LANES`` 4, 6 and 7. The dispatcher's slot choice and ties, drops with every slot in use, successors that start from the initial states, frame aborts with open blocks, and a slow drop stream. Drops of both rows in one cycle must enter the drop queue alternately, the L row first after a reset. The frame bit is checked against a model of the output port that reports each packet after its last word: a frame that opens no block leaves it as it is, and after a soft reset the next frame takes the inverse of the last whole packet, also when the frame before lost every packet in the reset or had its first packet cut on the port. The context store's bursts at every position and half, round robin with every lane requesting, and the scoreboard's wrap. The packer's lengths of 0 to 32 bytes, round robin over every stream, stalls inside packets with whole-packet commit, and a full output FIFO. Its report of a whole packet must come once per packet, in the cycle after the last word, with the header's frame bit, and a reset in that cycle or inside a packet must clear it.
   * - SPI registers
     - 1,793 checks, from flops at zeros, at ones and at three random states in Verilator, and in Icarus. Every register, short and long transfers, the ``STATUS`` and ``DROPS`` collisions of the chapter *Interface* forced in their exact cycle, saturation of ``DROPS`` and wrap of ``FRAMES``, ``FRAMES`` read while it counts every cycle, ``rst_n`` at each of 40 bits of a transfer and in each core cycle of a write's and a read's crossing, and ``spi_cs_n`` falling from 60 ns before to 20 ns after the rise of ``rst_n``.
   * - chip
     - 37 checks on the chip with its pads: outputs known after reset, the ``out_clk`` rate, soft resets, the test-mode reset bypass, the scan output multiplexers and the sensor and SPI domains shifting on ``core_clk``. The elaborated chip has ten SRAMs, 64 pads and 75 stagger delay cells.

Chip bench
----------

``make bench`` builds the chip bench with the RTL and the kit's cell, pad and SRAM models in Verilator and runs its twelve runs. The bench drives the sensor port, SPI and resets at the pads and compares every packet with the model's packets for the same frames. Packets of one block must come in order, blocks in any order. Every run that sends frames asserts a latency of at most four line times and no dropped block at or above the minimum blanking. The bench assigns each block to a frame by its precinct, its time and its content, never by its frame bit. It then splits the packet stream at each change of the frame bit, as a decoder that follows the chapter *Coding algorithm* does, and fails unless each part holds the packets of exactly one frame, with frame bit 0 first after ``rst_n``. After each release of the core pipeline reset, the first packet must carry the inverse of the frame bit of the last packet that arrived whole. The bench also fails if ``out_data``, ``out_valid`` or ``out_sop`` changes at any time other than a fall of ``out_clk``, also when a soft reset clears them. Only ``rst_n`` may clear them at another time. All twelve pass in ``make test``, and the sign-off run that the sections below report ran all twelve.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - run
     - covers
     - figures
   * - ``workload``
     - three 16-line flat-field frames with shot noise at 100 Mpixel/s and the minimum blanking, every lane busy
     - 100.0 Mpixel/s, 3.24 line times
   * - ``noise``
     - noise frames at the full budget and at a lowered cap, empty blocks among long ones
     - 3.07 line times
   * - ``heights``
     - heights 2, 3, 5 and 8, changed stabilizer settings, registers written in mid-frame and out of range, ``FRAMES`` read across a frame start
     - 2.94 line times
   * - ``drops``
     - too-short line blanking that drops blocks, then a frame that must match the model, ``DROPS`` and ``STATUS`` against the drop packets
     - 2.40 line times
   * - ``framing``
     - short and long lines, an early fall of ``sensor_fval``, unequal pairs, extra lines, ``sensor_lval`` outside a frame and rising with ``sensor_fval``, a frame start that cuts the last precinct
     - 2.39 line times
   * - ``reset_chip``
     - ``rst_n`` at its minimum length in mid-traffic at eight clock phases, an SPI transfer starting 0.5 ns after each release, ``rst_n`` inside a write at bits 4, 20 and 31 and at eight points of its crossing, transfers whose ``spi_cs_n`` falls 15 to 95 ns before ``rst_n`` rises
     - 2.24 line times
   * - ``reset_soft``
     - ``CONTROL`` bits 0 and 1 alone and together for one transfer in mid-traffic, bit 1 held across a frame start and released in mid-frame, bits 0 and 1 under ``rst_n``, a frame 200 ns after each release, the frame bit after a soft reset
     - 2.24 line times
   * - ``spi``
     - reset values, read and write of every register, unused addresses, short transfers, clear-on-write registers, a ``STATUS`` clear swept across a framing event in 1 ns steps
     -
   * - ``wrap``
     - a 129-line frame whose precinct count wraps, then a 2-line frame
     - 2.49 line times
   * - ``no_packet``
     - 130-line frames whose ``sensor_fval`` falls after line 128, each followed by a frame that sends no packet: a receiver reset in line 0, a short line 0, or ``sensor_fval`` high for one pair with no line. Under one frame bit, precinct 0 of the next frame would pass for precinct 64 of the cut one
     - 2.50 line times
   * - ``held_frames``
     - at ``LINES`` 2 to 6, a frame blanking of 1 to 100 ``sensor_clk`` periods, then two or four frames of one to three pairs without a line, which start while the last precinct is emitted, then a whole frame
     - 2.30 line times
   * - ``cut_first``
     - 2-line frames whose first packet a ``CONTROL`` bit 0 pulse cuts on the port, once in its middle and then in 7.5 ns steps of the write's last SPI edge across its last word, each followed by the next frame. Six cuts fall before the last word and five after it
     - 2.24 line times

The throughput and latency figures are the workload run's. Sign-off's ``goals`` check reads the same figures (100.0 Mpixel/s against at least 100, 3.24 line times against at most 4).

Gate-level simulation and equivalence
-------------------------------------

The sign-off run simulated all twelve bench runs on the synthesized netlist and on the netlist of the routed database, each from three random states and from all ones, with zero-delay cells and ``test_mode`` and ``scan_en`` at 0. All 24 passed. Its equivalence checks proved the routed netlist equal to the synthesized one and to the RTL, both with ``test_mode`` and ``scan_en`` at 0 (6 of 6 items).

Mutants and coverage
--------------------

Sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more in control logic, and the chip bench must catch them. In the sign-off run it caught 27 of 30 (90%, against 26 needed), after three more were proved equivalent and replaced, and 19 of 20 in control logic (95%, against 14). Four survive:

- the line buffer's read enable held during writes, which the bench cannot see because the read data of a write cycle is never used,
- an inverted tap in the group 3 stagger line, which acts only in shift,
- a lost reset of lane 0's ``slot_first`` flops, which are written before they are read,
- the dispatcher's drop-queue preference toggling in every cycle, which only reorders drop packets from both rows. The pads do not show in which cycle both rows dropped, so the chip bench cannot tell the order from a free one, but the dispatcher bench catches it.

Sign-off's ``coverage`` check measured 98.7% of lines and 97.7% of branches over the twelve bench runs, against 90% each. The check is part of ``make function``, so CI repeats it. Most of what the bench does not reach is test-mode logic, which the chip bench never enables, and the receiver's overflow, which the pads cannot cause at the specified clocks. Both are covered by the unit benches instead.

Four-state check
----------------

``make fourstate`` runs the RTL with the kit's models in Icarus with four-state logic. After a 100 ns ``rst_n``, it writes ``LINES``, reads ``ID`` and sends one frame of two lines, and it fails if ``out_valid``, ``out_sop``, ``out_clk``, ``spi_miso`` or any bit of ``out_data`` is unknown on any core edge. It passes in ``make test``. The same run without the reset must fail, and it does, with 23,461 unknown samples.

Scan shift simulation
---------------------

The own checks simulate shift on the netlist of the routed database in Icarus, with the kit's cell models given a 0.1 ns clock-to-output delay and every kit delay cell 0.6 ns, near its delay at the slow corner, so that group 3, behind 39 delay cells, samples 23.4 ns after group 0, more than half a period late, as at the slow corner. Every other cell and every wire has no delay there, and only the delay cells after the heads of chains 6 and 7 keep those chains in step. The simulation shifts a random pattern through all eight chains for 3,378 cycles of 40 ns, drives each bit 5 ns after the rising edge and strobes 5 ns before the next. Meanwhile every functional input and every SRAM output changes at random every 1 to 6 ns, and an SRAM clock edge with an enable high fails the run. This is the assertion behind the false paths of the ``shift`` constraints.

In the latest whole run all eight chains passed on the routed netlist, with their head and tail registers and 1,688, 1,688, 1,603, 1,603, 1,505, 1,504, 1,614 and 1,614 flops between them. The three faulty runs, ``scan_en`` low for one edge, every length one too long and ``spi_miso`` expected high in shift, failed as they must.

Timing exceptions inside one clock
----------------------------------

Three exceptions of the constraints lie between registers of one clock, and each rests on a test or a proof.

==========================================  ==========================================  ==========================================================
exception                                   where                                       what holds it
==========================================  ==========================================  ==========================================================
hold multicycle of 1 from ``core_clk`` to   ``flow/constraints/output.sdc``, ``func``   the packer bench fails if an output changes at a core
the output ports, against ``out_clk``       and ``capture``                             edge at which ``out_clk`` does not fall, and the chip
                                                                                        bench checks ``out_clk`` at half the core rate and
                                                                                        fails on a port change at any other time
false paths to scan-flop D, clock-gate      ``flow/constraints/shift.sdc``              the scan shift simulation on the final netlist, with every
GATE and SRAM inputs in ``shift``                                                       functional input and SRAM output changing at random
false hold paths to scan-flop SCD pins      ``flow/constraints/test/scan_data.sdc``,    sign-off's equivalence of the final netlist with the RTL
in ``func`` and ``capture``                 ``func`` and ``capture``                    and the gate-level bench runs, both with ``scan_en`` at 0
==========================================  ==========================================  ==========================================================

The other exceptions bound asynchronous inputs and crossings between clocks (``rst_n``, ``spi_cs_n``, the sensor FIFO and the SPI requests), and sign-off's crossing check judges those.

Layout
------

The latest whole run judged every check on the signed database, the port-register ECO's of the flow of commit d930d29, and its record in ``runs/`` gives each figure. Its verdict was ``SIGNOFF OPEN``: 28 checks passed, and ``size`` is open under its pending row. Slack passed in every mode at every corner (setup +0.044 ns, hold +0.085 ns, shift hold +0.041 ns), DRC passed with the kit's decks, LVS, routing, antennas, parasitics and electrical passed, the die met its goal of RTL freeze, the clock-pin slew passed at 130.9 ps, the port skew passed in every mode, in shift at 0.945 ns against 1.2 ns with the stagger groups read as clocks of their own (*Plan*, Clocks), and the functional IR drop passed at 0.61% (VDD) and 0.50% (VSS) at 1 x. The own checks passed but for utilization (63.5% against 54% within 4 points): the scan shift simulation through all eight chains with their head and tail registers on the final netlist, the stagger (smallest gap 2.36 ns at the fast corner on the extraction), the hold-buffer share (3.96%), the shift IR drop (0.980% and 0.680% at 1.25 x on the extraction), the TopMetal2 spacing and the four-state check. The release run's figures are in its own record.

The functional IR figure is an estimate for two reasons. The SRAMs' power comes from their typical Liberty view alone, and their current enters the grid at the pins of their LEF abstracts. The shift figure rests on the same two views.

What was not run
----------------

- No test patterns were generated, so the fault coverage of the scan chains is not known. Capture is checked only by static timing.
- The gate-level runs use zero-delay cells. No simulation with back-annotated delays was run.
- The hand-off SPEF of the signed database (``make handoff`` on the flow of commit 243778a, read back with every check of the read-back passing) leaves 881 drivers without parasitics. On the database of the flow of commit 3741ffe, with the same count, they were listed one by one: the outputs of the 611 dummy loads of the clock trees and the 228 unused SRAM data outputs, which drive no net, the 20 output pads' pad pins and the 22 input ports, whose nets to the bond pads the extraction does not reach. Its port section is empty.
- The chip bench starts its first frame 1 us after ``rst_n`` rises and 200 ns after the write that ends a soft reset. The shorter bounds of the chapter *Interface* (80 ns after ``rst_n``, and the 32nd edge of the clearing write for the core pipeline) are derived from the RTL and not simulated.
- The 15 ns window around the rise of ``rst_n``, inside which a transfer may be accepted or ignored, is derived from the constraints. The benches run the RTL with zero delays, where the boundary lies exactly at the rise.
- The replacement of a drop record that has not yet entered the drop queue is reached by no bench.
- A receiver overflow, the exact cycle of the ``STATUS`` and ``DROPS`` collisions, the saturation of ``DROPS`` and the wrap of ``FRAMES`` are tested only in the unit benches, because the pads cannot time or reach them.
