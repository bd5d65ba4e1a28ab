Integration notes
=================

The Kerikeri-Codec is delivered as a whole die of 2,259 x 3,194 um: the core, the ring of 64 pads, the seal ring and the fill. You place it in a package and on the camera-head board between the sensor and the link FPGA. The pad ring belongs to the chip, so its timing and IR figures already include the pads, and nothing else is placed inside the seal ring. What you see at the pads and registers is specified in the chapter *Interface*, and the position of every pad in the chapter *Pads and test pins*.

Supplies and pads
-----------------

==========  =======================  =====  ==========================  ======================================================
net         voltage (slow, typ,      pads   pads by edge (west, east,   feeds
            fast)                           north, south)
==========  =======================  =====  ==========================  ======================================================
VDD         1.08, 1.20, 1.32 V       6      2, 1, 2, 1                  the core cells and SRAMs, through the core ring
VSS         0 V                      6      2, 1, 2, 1                  the core ground
IOVDD       3.0, 3.3, 3.6 V          5      1, 2, 1, 1                  the pad drivers and receivers
IOVSS       0 V                      5      1, 2, 1, 1                  the pad ground
==========  =======================  =====  ==========================  ======================================================

The 42 signal pads use the kit's ``sg13g2_IOPadIn`` for every input, ``sg13g2_IOPadOut16mA`` for ``out_clk``, ``out_data``, ``out_valid`` and ``out_sop``, and ``sg13g2_IOPadOut4mA`` for ``spi_miso``. Bond every supply pad. The twelve core supply pads feed a ring of TopMetal1 and TopMetal2 around the core, and the IOVDD and IOVSS pads of the east edge sit within four positions of every 16 mA output.

The specification's static IR-drop limit of 2% on each core rail at 1.25 times the workload's power counts from the core supply pads, so the drop in the package and on the board comes on top of it. The chip's own drop and power are given in the chapter *Verification*.

Board load and drive
--------------------

The constraints load every output with 5 pF and drive every input with the edge of a kit ``sg13g2_buf_8``, which is the board that the sign-off limits assume. Keep the load of each output at or below 5 pF. An input edge slower than that buffer's uses up margin of the budgets below. The 5 pF lie above the output cells' own capacitance limit in the kit (2.1 pF for the 16 mA cell and 0.66 pF for the 4 mA cell) but inside their delay tables, which reach 15 pF and 10 pF, so the output timing at 5 pF is read from the tables and not extrapolated.

Clocks
------

=================  =============  ================  ==========================================================================
clock              frequency      pad               relation
=================  =============  ================  ==========================================================================
``core_clk``       133.3 MHz      north 10          free-running core clock from the board, and the shift clock (25 MHz at
                                                    most) in test
``sensor_clk``     50 MHz at      west 11           from the sensor, asynchronous to ``core_clk``, data on both edges
                   most
``spi_sclk``       20 MHz at      north 2           from the host, asynchronous to ``core_clk``, low and still between
                   most                             transfers
``out_clk``        66.7 MHz       east 13           ``core_clk`` divided by two in one flop of the chip, forwarded with the
                                                    data through a 16 mA pad
=================  =============  ================  ==========================================================================

The chip crosses from ``sensor_clk`` and ``spi_sclk`` into ``core_clk`` through synchronizers, so their phases and frequencies need no relation to ``core_clk``. ``sensor_clk`` must run through the blanking, because the receiver measures blanking in its periods. ``out_clk`` runs as long as ``rst_n`` is high, through the soft resets too, and stops low while ``rst_n`` is low.

Each interface launches and captures on these edges:

==================  ==========================================================  ==========================================
interface           launch                                                      capture
==================  ==========================================================  ==========================================
sensor port         the sensor, on both edges of ``sensor_clk``                 the chip, on the next edge, 10 ns later
output port         the chip, on the ``core_clk`` edge at which ``out_clk``     the FPGA, on the rising edge of ``out_clk``
                    falls                                                       half an ``out_clk`` period later
SPI to the chip     the host, ``spi_mosi`` and ``spi_cs_n`` on the falling      the chip, on the next rising edge
                    edge of ``spi_sclk``
SPI to the host     the chip, ``spi_miso`` just after a rising edge             the host, on the next rising edge, a full
                                                                                period later
scan shift          the tester, after the rising edge of ``core_clk``           the chain heads, on the falling edge
scan out            the chain tails, on the rising edge of ``core_clk``         the tester, before the next rising edge
==================  ==========================================================  ==========================================

Board timing
------------

The budgets count at the pads, and the constraints hold the chip to them in every mode at every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - interface
     - what the board must meet
   * - sensor port
     - ``sensor_data``, ``sensor_fval`` and ``sensor_lval`` valid at most 4.5 ns after each edge of ``sensor_clk`` and held until the next edge. The chip's capture must fall in the remaining 5.5 ns of each half period.
   * - output port
     - The FPGA's setup and the board's skew of the data behind ``out_clk`` together at most 6.0 ns. The chip holds the data for 0 ns or more after the rising edge of ``out_clk``, and changes it at the next falling edge, half a period later. Within the chip, the data may lag ``out_clk`` at the pads by at most 7.5 - 6.0 = 1.5 ns. Route ``out_clk`` with the data and with matched lengths.
   * - SPI inputs
     - ``spi_mosi`` and ``spi_cs_n`` valid at most 20 ns after the falling edge of ``spi_sclk`` that launches them, and held until that edge's next fall. The chip samples them on the rising edge 25 ns after the fall at 20 MHz.
   * - SPI output
     - The host's setup and the board's delay for ``spi_miso`` together at most 20 ns before the rising edge on which the host samples. This leaves the chip 50 - 20 = 30 ns from the rising edge before.
   * - SPI framing
     - Mode 0 at 20 MHz at most. ``spi_cs_n`` falls at least half a period before the first rising edge and stays high for at least 100 ns between transfers.
   * - loads and edges
     - at most 5 pF on each output, input edges as fast as a kit ``sg13g2_buf_8``
   * - test pins
     - ``test_mode`` and ``scan_en`` held at 0 in operation

``spi_miso`` is driven at all times, also while ``spi_cs_n`` is high, because its pad has no output enable. If the host shares its SPI lines with other devices, put a buffer enabled by ``spi_cs_n`` between ``spi_miso`` and the shared line.

Resets
------

Use this sequence after power-up and whenever you need to reset the chip:

1. Hold ``test_mode`` and ``scan_en`` at 0, ``spi_cs_n`` high and ``sensor_fval`` low.
2. Pull ``rst_n`` low for at least 100 ns. No clock needs to run meanwhile.
3. Run ``core_clk`` and release ``rst_n``. The register file leaves reset on the second rising edge of ``core_clk``, the receiver and the core pipeline on the third, and ``out_clk`` starts on the third. The receiver's sensor side leaves reset on the second rising edge of ``sensor_clk``.
4. Configure the chip over SPI. The first transfer is accepted if its ``spi_cs_n`` falls 15 ns or more after ``rst_n`` rises, having been high for 15 ns before.
5. Start the first frame. Its ``sensor_fval`` must rise at least four ``sensor_clk`` periods (80 ns) after ``rst_n`` rises, having been low since.

The two soft resets are bits of ``CONTROL``, each set by one SPI write and cleared by the next. The chapter *Interface*, section Resets, gives what each reset clears and what the chip does in the first cycle after it.

Minimum lengths
~~~~~~~~~~~~~~~

=====================  ==========================  ===========================================================================
reset                  minimum                     derived from
=====================  ==========================  ===========================================================================
``rst_n`` low          100 ns                      the reset pulse of the kit's flops (at most 4.2 ns), with margin
``CONTROL`` bit 0      two core cycles (15 ns)     the flop that combines it with the chip reset sets only where ``out_clk`` falls
``CONTROL`` bit 1      one core cycle (7.5 ns)     one cycle of overlap of both sides of the crossing FIFO
``spi_cs_n`` high      100 ns between transfers    the four core cycles (30 ns) of a write's crossing, with margin
=====================  ==========================  ===========================================================================

Every register of the chip takes its reset asynchronously, and each reset synchronizer asserts its output at once. A synchronizer's two flops only delay the release, by two edges of its own clock (``core_clk`` for the core, ``sensor_clk`` for the receiver's sensor side). No clock therefore has to run while ``rst_n`` is low, and the length of ``rst_n`` has to cover only the reset pulse of a flop. The kit's flops need at most 4.2 ns of pulse on their reset pin at the slow corner, at the slowest input edge that the electrical limits allow (2.5 ns). The specification sets 100 ns, more than twenty times that, so that the edges of the pad and of the reset net cannot swallow the pulse. The bench applies exactly 100 ns.

``CONTROL`` bit 0 passes through one flop on ``core_clk`` that combines it with the synchronized chip reset, and that flop resets every register of the core pipeline at once. The pipeline has no handshake with a unit outside it: the receiver's stream into it has no back pressure, the registers are static while it runs, and its status events are single-cycle pulses. Since the flop sets only at an edge where ``out_clk`` falls, two core cycles of the bit clear the pipeline whole. ``CONTROL`` bit 1 resets the receiver's sensor side through its synchronizer at once and its core side one core cycle later, so one core cycle of the bit puts both sides of the crossing FIFO, with their pointer synchronizers, into reset together.

A write that sets a ``CONTROL`` bit and the write that clears it are at least 1.7 us apart at 20 MHz (31 bit periods, the 100 ns between transfers and two half periods), far more than one core cycle. The bench holds each soft reset for exactly one transfer.

``spi_cs_n`` resets the shifter's first flop asynchronously, so any pulse restarts a transfer. A write's request reaches the register file within four core cycles (30 ns) after its last edge, and after ``rst_n`` the chip-select synchronizer needs ``spi_cs_n`` high on two core edges (15 ns). The 100 ns between transfers cover both. The window of 15 ns around the rise of ``rst_n``, inside which a transfer may be accepted or ignored, is two core periods. The synchronizer needs two edges, and ``rst_n`` and ``spi_cs_n`` each reach it within one core period.

SPI access
----------

The host reaches the registers over SPI in mode 0 at up to 20 MHz. Each transfer is 32 bits, most significant first: a read flag, a 7-bit address, 8 ignored bits, and 16 bits of write data or, on a read, of register data on ``spi_miso``. The chapter *Interface*, section SPI, gives the bits and when they take effect. A write takes effect within four core cycles of its 32nd rising edge. A read returns the register's value at the third or fourth core clock edge after the 8th rising edge. The board timing table above gives the budgets.

Test
----

A tester drives the chip through its test pins and the port pads. Every flop is on one of eight scan chains, two in each of four stagger groups. Chain ``i`` (0 to 7) enters at ``sensor_data[i]`` and leaves at ``out_data[i]``.

Shift and capture
~~~~~~~~~~~~~~~~~

1. Hold ``test_mode`` at 1 for the whole test. The reset synchronizers are bypassed and the ``CONTROL`` bits reset nothing, so ``rst_n`` resets every flop directly. Change ``rst_n`` only while the clocks are stopped.
2. Set ``scan_en`` to 1 to shift. Run ``core_clk`` at 25 MHz at most (40 ns) with a high phase of at least 19.1 ns. The first flops of chains 6 and 7 take the heads' bits on group 3's delayed rising edge, so those links hold only by the high phase, and sign-off read 0.929 ns of shift hold on chain 6's link at the slow corner with the ideal 20 ns, on the layout of the flow of commit d930d29. Drive the bit of chain ``i`` on ``sensor_data[i]`` within 10 ns after each rising edge and hold it until the next rising edge. The chain head takes it on the falling edge, half a period later. Strobe ``out_data[i]`` in the last 10 ns before the next rising edge. The data stays valid until that edge.
3. Stop the clocks low and set ``scan_en`` to 0. Give the capture pulses at functional speed: ``core_clk`` at a 7.5 ns period for the core, and ``sensor_clk`` (both edges) and ``spi_sclk`` for the sensor and SPI flops, which run from their own clocks in capture. The SRAMs work in capture.
4. Stop the clocks low, set ``scan_en`` back to 1, and shift the result out while the next pattern shifts in.

Change ``scan_en`` and ``test_mode`` only while ``core_clk``, ``sensor_clk`` and ``spi_sclk`` are low, with ``core_clk`` low for at least 40 ns before the change. In shift the stagger groups and the sensor and SPI flops take ``core_clk`` through delay lines, which reach group 3's flops 12.9 ns after the pad's edge at the fast corner and under 30 ns after it at the slow corner. The clock multiplexers switch without a glitch only between two low inputs.

In shift, the other inputs (``sensor_data[11:8]``, ``sensor_fval``, ``sensor_lval``, ``spi_mosi``) are don't-care, and ``sensor_clk`` and ``spi_sclk`` are ignored. ``out_data[15:8]``, ``out_valid``, ``out_sop`` and ``out_clk`` follow their functional flops and carry no test data. ``spi_miso`` is held at 0 while ``scan_en`` is 1. The SRAMs are disabled while ``scan_en`` is 1.

The four groups see the shift edge one after another, at least 2 ns apart at the fast corner, so that no more than about a quarter of the flops switch at once. The chain heads and tails sit on the undelayed branch of the clock tree, so you see none of the stagger at the pins. With random fill the chip takes about 77 mW in shift at the typical corner, an estimate from placement parasitics.

Chain lengths
~~~~~~~~~~~~~

Each chain starts at a head register on the falling edge of the undelayed shift clock and ends at a tail register on its rising edge, with the flops of one stagger group between them. A chain's length in shift cycles is its flop count plus one for its tail. The head adds no cycle, since it takes the tester's bit in the cycle in which the tester drives it. The table gives the flops between head and tail in the release database (12,809 flops in all). The stitching stage writes the chain map of the database that it stitched (``build/flow/scan/chains.tsv``), and the tester's pattern lengths must be taken from that map.

=====  =====  ==================  ===============  ======  ===========
chain  group  scan input          scan output      flops   group share
=====  =====  ==================  ===============  ======  ===========
0      0      ``sensor_data[0]``  ``out_data[0]``  1,687   26.3%
1      0      ``sensor_data[1]``  ``out_data[1]``  1,687
2      1      ``sensor_data[2]``  ``out_data[2]``  1,603   25.0%
3      1      ``sensor_data[3]``  ``out_data[3]``  1,603
4      2      ``sensor_data[4]``  ``out_data[4]``  1,501   23.4%
5      2      ``sensor_data[5]``  ``out_data[5]``  1,500
6      3      ``sensor_data[6]``  ``out_data[6]``  1,614   25.2%
7      3      ``sensor_data[7]``  ``out_data[7]``  1,614
=====  =====  ==================  ===============  ======  ===========

Views
-----

``make handoff`` builds the views from the signed database into ``build/handoff``, after the flow has run to its GDS, and then reads them back. The signed database is the setup ECO's (``build/flow/eco_setup``), which follows the second ECO round, buffers the slow drivers on the paths under the setup margin and routes only what it changed.

=========  ================================  ========================================================================================
view       files                             contents
=========  ================================  ========================================================================================
GDS        ``kerikeri_chip.gds``             the whole die, 2,259 x 3,194 um: pad ring and bond pads, the kit's SRAM layouts, the
                                             seal ring, Activ and GatPoly fill and metal fill
LEF        ``kerikeri_chip.lef``             the die's outline as one block, its 42 signal pins and the supply nets VDD, VSS, IOVDD
                                             and IOVSS with one port on each bond pad (70 x 70 um on TopMetal2), and an obstruction
                                             over the die on Metal1 to TopMetal2
Liberty    ``kerikeri_chip.slow.lib``,       a timing model of the chip at its pads in the functional mode, with propagated clocks
           ``kerikeri_chip.typ.lib``,        and the scan-data exceptions, one for each corner
           ``kerikeri_chip.fast.lib``
netlist    ``kerikeri_chip.v``               flat Verilog of the routed chip: pad cells, SRAMs, clock trees, scan chains, repair
                                             buffers, decap and fill cells
SPEF       ``kerikeri_chip.slow.spef``,      the parasitics of the routed wires from the kit's extraction rules. The rules hold one
           ``kerikeri_chip.typ.spef``,       process corner, so the three files carry the same extraction
           ``kerikeri_chip.fast.spef``
SDC        ``flow/constraints/*.sdc``,       ``func.sdc``, ``capture.sdc`` and ``shift.sdc`` with the clock, board, port, reset and
           ``flow/constraints/test/*.sdc``   scan files that they read, the scan-data exceptions and the stagger clocks
=========  ================================  ========================================================================================

The views are built at the slow corner (1.08 V core, 3.0 V pads, 125 C), the typical corner (1.20 V, 3.3 V, 25 C) and the fast corner (1.32 V, 3.6 V, -40 C). The kit's SRAM views of the fast corner are for -55 C. Each corner's timing model is written in an OpenROAD session that loads that corner alone, since a session with several corners mixes their clock latencies into the model. The mode files read the others by their path from the repository root, and the copies in ``build/handoff`` keep that layout, so read them from ``build/handoff``. Sign-off adds the scan-data exceptions of ``flow/constraints/test/scan_data.sdc`` to ``func`` and ``capture``. To ``shift`` it adds ``flow/constraints/test/stagger_clocks.sdc``, which makes stagger groups 1 to 3 clocks generated from ``core_clk`` at their delay lines, so that the port skew in shift counts from the undelayed branch that clocks the port registers.

The read-back (``build/handoff/read_back.log``) opens the GDS in KLayout and compares its top cell's box with the DEF's die area and its labels with the LEF's signal pins, compares the LEF's outline with the die and its pins with the netlist's ports, finds every netlist port in each corner's Liberty model, and links the netlist in OpenROAD and annotates each corner's SPEF to it.

What integration must not change
--------------------------------

- The die as delivered: the pad ring and its order, the pad cells, the seal ring and the fill. Route nothing over the die, which the LEF obstructs on every layer.
- The board that the sign-off assumed: at most 5 pF on each output, input edges as fast as a kit ``sg13g2_buf_8``, and the budgets of the board timing table.
- ``test_mode`` and ``scan_en`` at 0 in operation. Tie or drive them low.
- ``out_clk`` routed with the output data, so that the FPGA's capture stays within the 6.0 ns budget.
- The constraints. A changed budget, load or exception needs a new sign-off run.

The SRAMs' built-in self-test ports are tied off inside the chip, so the SRAMs cannot be tested from the pads beyond what the scan capture reaches through their data ports.
