Clock trees and repair
======================

``make cts`` on the stitched placement: ``clock_tree_synthesis`` with sink clusters of 8 (the kit's fanout limit), a cluster diameter of 60 um, 100 um between buffers and ``-apply_ndr none``; the SRAM clock pins are taken off before the tree and hung on the nearest leaf of their own group's tree that has room under the limit. The functional SDC is then read again with ``::clock_tree_built`` at 1 and repaired at the slow and fast corners with a hold margin of 0.05 ns.

First run
---------

The tree builder stopped on the stagger delay lines, which the floorplan keeps untouched:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance u_core.u_stagger_delay_3.u_delay\[0\].u_cell

The kept wrapper cells (60) are now freed while the tree is built and kept again after it.

Second run: hold repair in shift
--------------------------------

A hold repair with the shift constraints after the functional one found 43 endpoints, the worst a removal check from ``spi_cs_n`` into the SPI shifter's reset, clocked in shift by the delayed group 3:

.. code-block:: text

   == shift before its hold repair
   worst slack min -19.04
   0 |  1 |   0 | 0 | +0.0% | -19.040 | -79.174 | u_core.u_spi_regs.transfer_started$_DFF_PN0_/RESET_B
   final |  1 | 185 | 0 | +0.1% |   0.050 |   0.000 | ...

It bought those 19 ns with 185 buffers on ``spi_cs_n``, which broke the same path in the functional mode (recovery -19.06 ns, path delay -25.68 ns). The shift pass now only reports shift hold. The chains' own hold is repaired in the functional mode, where every group takes ``core_clk`` directly, and the lockup latches carry the scan input into a delayed group.

Third run
---------

==========================================  ============  ============
figure (slow corner unless said)            after tree    after repair
==========================================  ============  ============
core_clk setup WNS                          not reported  +0.80 ns
worst setup, every group                    -13.78 ns     -13.46 ns
setup TNS                                   -128.6 ns     -96.7 ns
hold WNS, both corners                      -2.42 ns      +0.05 ns
shift hold WNS (reported, not repaired)     -19.29 ns
hold buffers                                              1,177
cell and macro area                                       2.304 mm2, 60%
==========================================  ============  ============

What is left:

- Path delay, ``spi_cs_n`` into the chip-select synchronizer's reset, -13.46 ns. The bound of 7.5 ns is counted from the SPI clock edge plus the port's 20 ns input delay, so no layout meets it; the constraint has to count from the pin.
- ``out_clk``, ``out_data[0]`` -4.01 ns. The capture side of the forwarded clock carries the fast corner's latency in a two-corner session (mux 0.28 ns against 0.63 ns on the launch side), a trap the closing notes describe; sign-off times one corner at a time.
- Clock skew: ``core_clk`` 2.11 ns from a lockup latch, ``sensor_clk`` 1.68 ns between the falling-edge capture flops and the pair registers.
