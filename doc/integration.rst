Integration notes
=================

The Kerikeri-Codec is delivered as a whole die: the core, the ring of 64 pads, the seal ring and the fill. You place it in a package and on the camera-head board between the sensor and the link FPGA. The pad ring belongs to the chip, so nothing else is placed inside it, and the chip's timing and IR figures already include the pads. What you see at the pads and registers is specified in the chapter *Interface*, and the position of every pad in the chapter *Pads and test pins*.

Views
-----

The Makefile of the repository builds every view from a clean checkout, together with the layout they describe.

===========  ==============================================================================================
view         contents
===========  ==============================================================================================
GDS          the whole die, about 2,090 x 2,960 um, with pad ring, bond pads, seal ring and fill
LEF          the die's outline and its 64 bond pads as pins, for package design
Liberty      a timing model of the chip at its pads, one for each corner, in the functional mode
netlist      flat Verilog of the chip with its pad cells, SRAMs, clock tree and scan chains
SPEF         parasitics of the routed chip, one for each corner (maximum RC at the slow corner, minimum
             RC at the fast corner)
SDC          the constraints of each mode: ``func``, ``capture`` and ``shift``
===========  ==============================================================================================

The corners are the kit's slow corner (1.08 V core, 3.0 V pads, 125 C), typical corner (1.20 V, 3.3 V, 25 C) and fast corner (1.32 V, 3.6 V, -40 C).

Supplies
--------

=========  =========  =====  =====================================================================
net        nominal    pads   supplies
=========  =========  =====  =====================================================================
VDD        1.2 V      6      the core: cells and SRAMs, through the core ring
VSS        0 V        6      the core's ground
IOVDD      3.3 V      5      the pad drivers and receivers
IOVSS      0 V        5      the pad ground
=========  =========  =====  =====================================================================

Bond every supply pad. The specification's static IR-drop limit of 2% on each core rail counts from the core supply pads, so the drop in the package and on the board comes on top of it. The core supply pads are spread over all four edges, and the IOVDD and IOVSS pads of the east edge sit among the 16 mA output drivers.

Clocks
------

=================  =============  ==================================================================
clock              frequency      relation
=================  =============  ==================================================================
``core_clk``       133.3 MHz      from the board, north edge. 25 MHz at most in shift
``sensor_clk``     50 MHz         from the sensor, asynchronous to ``core_clk``
``spi_sclk``       20 MHz         from the host, only during a transfer, asynchronous to ``core_clk``
``out_clk``        66.7 MHz       ``core_clk`` divided by two in the chip, forwarded with the data
=================  =============  ==================================================================

``out_clk`` comes from one flop clocked by ``core_clk`` and leaves through the same kind of 16 mA pad as the data. ``out_data``, ``out_valid`` and ``out_sop`` change on the core edge at which ``out_clk`` falls, so each word is valid at the pads for about one core period (7.5 ns) on either side of the rising edge of ``out_clk``, on which you capture it. The constraints hold the data to 6.0 ns of setup before that edge, which leaves 1.5 ns for the skew between ``out_clk`` and the data at the pads. Route ``out_clk`` with the data and with matched lengths. ``out_clk`` stops while ``rst_n`` is low and runs on through the soft resets.

Board timing
------------

======================  ===========================================================================================
interface               what the board must meet
======================  ===========================================================================================
sensor port             ``sensor_data``, ``sensor_fval`` and ``sensor_lval`` valid at the pads at most 4.5 ns after
                        each edge of ``sensor_clk``, and held until the next edge. The chip captures them within
                        the remaining 5.5 ns of each half period
output port             setup of the FPGA and skew of the board between ``out_clk`` and the data, together at most
                        6.0 ns before the rising edge of ``out_clk``. The constraints count on no hold time after
                        that edge, and the data change only at the next falling edge, half a period later
SPI inputs              ``spi_mosi`` and ``spi_cs_n`` valid at the pads at most 20 ns after the falling edge of
                        ``spi_sclk`` that launches them. The chip samples them on the following rising edge, 25 ns
                        after the fall at 20 MHz
SPI output              setup of the host and delay of the board for ``spi_miso``, together at most 20 ns before
                        the rising edge of ``spi_sclk`` on which the host samples. The chip launches each bit just
                        after the rising edge before it
SPI framing             mode 0, 20 MHz at most, ``spi_cs_n`` high for at least 100 ns between transfers
loads                   at most 5 pF on each output. The constraints drive each input with a strong buffer's edge,
                        so a slow edge at an input uses up margin
test pins               ``test_mode`` and ``scan_en`` held at 0 in operation
======================  ===========================================================================================

Constraints
-----------

The constraints are written for each mode, arranged by clock and by interface. In every mode the clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, and timing is checked with 5% on-chip variation. Port delays count at the pads.

=============  ========================  ==============================================  ====================================================
mode           case analysis             clocks                                          ports and exceptions
=============  ========================  ==============================================  ====================================================
``func``       ``test_mode`` 0,          ``core_clk`` 7.5 ns, ``sensor_clk`` 20 ns,      sensor inputs 4.5 ns on both edges of
               ``scan_en`` 0             ``spi_sclk`` 50 ns, ``out_clk`` generated at    ``sensor_clk``. Outputs 6.0 ns to ``out_clk``.
                                         its port as ``core_clk`` divided by two         SPI 20 ns each way. Crossings between clocks
                                                                                         bounded at 7.5 ns with no hold check
``capture``    ``test_mode`` 1,          as in ``func``                                  as in ``func``. The reset synchronizers are
               ``scan_en`` 0                                                             bypassed, so ``rst_n`` reaches the flops directly
``shift``      ``test_mode`` 1,          ``core_clk`` 40 ns, reaching the four groups    ``sensor_data[7:0]`` 10 ns in and ``out_data[7:0]``
               ``scan_en`` 1             through their stagger delays                    10 ns out, to ``core_clk``. False paths, each with
                                                                                         its reason, to scan-flop D pins, clock-gate GATE
                                                                                         pins and SRAM inputs
=============  ========================  ==============================================  ====================================================

In ``shift`` only the scan-in, chain, lockup and scan-out paths are timed. The false paths are safe because a scan flop takes its scan input while its scan enable is 1, a clock gate is held open by its test enable, and the SRAMs are disabled. The scan shift simulation on the final netlist checks this by toggling the functional inputs and the SRAM outputs at random during shift.

Test
----

A tester uses the three modes as follows.

1. Hold ``test_mode`` at 1 for the whole test. ``rst_n`` then resets every flop directly.
2. Set ``scan_en`` to 1 and shift with ``core_clk`` at up to 25 MHz. Drive the input of chain ``i`` on ``sensor_data[i]`` within 10 ns after each rising edge, and read its output on ``out_data[i]``, which is valid 10 ns before the next rising edge. The SRAMs are disabled while ``scan_en`` is 1.
3. Set ``scan_en`` to 0 and give the capture pulses at functional speed: ``core_clk`` at 7.5 ns, and ``sensor_clk`` and ``spi_sclk`` for the sensor and SPI flops, which run from their own clocks in capture.
4. Set ``scan_en`` back to 1 and shift the result out while the next pattern shifts in.

In shift the four clock groups see the edge of ``core_clk`` one after another, at least 2 ns apart at the fast corner and about 5 ns apart at the slow corner (an estimate from the kit's cell delays), so that no more than about a quarter of the flops switch at once. You see this only as a later change of the scan outputs of the delayed groups, which the 10 ns output delay already covers.
