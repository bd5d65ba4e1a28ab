Die of RTL freeze, clock-net drivers and chain head links
=========================================================

The layout of the flow of commit e5b3942 failed sign-off on ``electrical`` and on the goal ``die_area_um2``, and
its scan shift simulation lost chain 6's bit at the head (``frame_bit.rst``). This record gives the cause of each,
the flow changes of commits a9760af and 65da0bf, the layout of the flow of commit 65da0bf, run from the floorplan on
the same netlist, its sign-off, and the port-register ECO of commit d930d29 that followed it.

What sign-off read
------------------

Sign-off's ``electrical`` check on the database of the flow of commit e5b3942, the same items in func, capture and
shift:

.. code-block:: text

   slew/func/slow_1p08V_125C         2 pins over; worst u_core.u_group_clock_mux_1.u_cell/A1 3.162 ns (at most 2.507), u_core.u_stagger_delay_1.u_delay[11].u_cell/X 3.083 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C  1 pins over; worst u_core.u_stagger_delay_1.u_delay[11].u_cell/X 488.7 fF (at most 300)
   fanout/func/slow_1p08V_125C       3 pins over; worst clkbuf_0__091844_/X 16 (at most 8), clkbuf_0__091847_/X 16 (at most 8)

and ``goals``: ``die_area_um2 7.2207e+06 (at most 7.216e+06)``.

Causes
------

- **Stagger line output.** The tree stage repeated the net from a line's last delay cell to its group clock
  multiplexer only beyond 1,000 um. Group 1's last delay cell stood about 410 um from multiplexer 1 on that layout,
  so it drove the whole wire itself: an ``sg13g2_dlygate4sd3_1`` has the drive of the weakest buffer.
- **Gated-clock roots.** The tree builder drove the 16 level-4 buffers of three gated clocks straight from their
  root buffer. The stage's own moves keep every net they touch within the fanout of 8, but nothing looked at the
  nets that the builder made, and no ECO round repairs a clock net's driver.
- **Die.** The floorplan sized the core from the synthesized cell area at 54%. The frame-bit mend added about
  0.002 mm2, and the core and die grew by 1 um each way.
- **Chain 6's head link.** The second ECO round held each head's link to its first flop to 0.6 ns of hold by
  OpenROAD's timer. That left 5 delay cells on chain 6's link. The shift simulation's delay model (0.6 ns a delay
  cell, 0.1 ns clock to output, no wires, 40 ns period) needs 6: the head launches at the falling edge, 20 ns, and
  group 3's flops, behind 39 delay cells, sample the edge before at 23.4 ns, so the link needs more than 3.3 ns.

Changes
-------

- ``DIE_SIZE`` = 2,259 x 3,194 um in ``flow/config.mk``. The floorplan keeps that die, with rows of 1,559 x 2,494 um
  inside the pad ring and its margin, and reports the core that 54% would give (1,559.2 x 2,494.7 um for this
  netlist, 54% of the rows for cells and SRAMs at the floorplan).
- ``clock_placement::repeat_delay_lines`` puts an ``sg13g2_buf_8`` beside each line's last delay cell and a repeater
  every 250 um (``CTS_REPEAT_REACH``) on the way to its multiplexer.
- ``clock_placement::split_wide_nets`` traces the clock network forward from the three clock pads through buffers,
  inverters, delay cells, clock gates and multiplexers, and splits every net with more than 8 loads into parts of
  at most 8. A buffer driver gets a copy on its own input net, so no level is added. The tree stage stops if any
  clock net is still over the limit after its repairs.
- ``delay_head_links`` in the second ECO round counts the delay cells on each head's link and on both clock paths,
  and adds delay cells until the simulation's model holds the link by one delay cell (``SCAN_SIM_*``,
  ``ECO_HEAD_SIM_MARGIN``). On the database of the flow of commit e5b3942 it read:

  .. code-block:: text

     eco: chain head scan_head_7 to u_core.u_wavelet_v.even_word\[63\]$_DFFE_PN0P_: 0 delay cells on the launch clock, 39 on the capture clock, 11 on the link, 7 needed by the simulation's model
     eco: chain head scan_head_6 to u_core.u_sensor_rx.pair_fall\[1\]$_DFF_PN0_: 0 delay cells on the launch clock, 39 on the capture clock, 5 on the link, 7 needed by the simulation's model

Layout of the flow of commit 65da0bf
------------------------------------

The tree stage's new steps, from its log:

.. code-block:: text

   clock placement: u_core.u_stagger_delay_1.u_delay\[11\].u_cell drives u_core.u_group_clock_mux_1.u_cell through 4 buffers, 859 um to its load
   clock placement: u_core.u_stagger_delay_2.u_delay\[23\].u_cell drives u_core.u_group_clock_mux_2.u_cell through 5 buffers, 1165 um to its load
   clock placement: u_core.u_stagger_delay_3.u_delay\[38\].u_cell drives clkbuf_0_u_core.delayed_clock\[3\] through 3 buffers, 617 um to its load
   clock placement: clknet_0__091849_ (sg13g2_buf_8) drove 16 loads, now 2 parts by copies of its driver
   clock placement: clknet_0__091847_ (sg13g2_buf_8) drove 16 loads, now 2 parts by copies of its driver
   clock placement: 5630 clock nets, 2 over the fanout of 8 split with 2 buffers

The same code on the stitched database of the flow of commit e5b3942 split all three roots named above, and read
-1.38 ns on ``core_clk`` after the tree stage's repair, where that flow's own tree stage had read -1.37 ns.

The first run of the second ECO round stopped in its first antenna round. The reroute of 45 nets and 69 diodes had
marked their guides as congested, and the detailed router refuses marked guides:

.. code-block:: text

   eco: antenna round 1, 45 nets over the ratio
   [INFO GRT-0015] Inserted 69 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Commit 65da0bf takes the mark off before each detailed route of an ECO, keeping each guide's layers, box and jumper
and terminal marks. Run again, the round unmarked 893 guides of those 45 nets and 19 of one net in the second antenna
round, and both routes ended with no marker.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - own reading at the end
   * - floorplan
     - 12 s
     - die 2,259 x 3,194 um, rows 1,559 x 2,494 um
   * - placement
     - 4.4 min
     - -5.11 ns (the output ports, note [7] of ``runs.rst``), TNS -1,531 ns
   * - tree
     - 8 min
     - ``core_clk`` -1.65 ns after repair
   * - global route
     - 13 min
     - no overflow, 6.84 m; ``core_clk`` -2.34 ns, TNS -41.9 ns, hold -1.08 ns
   * - route
     - 47 min
     - no marker after two antenna rounds; -3.08 ns, TNS -52.2 ns, hold -0.53 ns
   * - first ECO round
     - 24 min
     - -5.38 ns at lane 2's ``predecessor_saved``, hold +0.02 ns; 396 pins over the slew limit
   * - second ECO round
     - 67 min
     - pass 1 routed at -2.39 ns, hold -0.03 ns; pass 2 at -2.38 ns, hold +0.09 ns
   * - setup ECO
     - 19.5 min
     - 18 drivers buffered; routed at +0.03 ns, hold +0.09 ns, TNS 0
   * - GDS
     - 8.5 min
     -

The first ECO round's hold repair put 853 delay cells in. Some of them stand far from their loads: the worst path of
that round ran through an ``sg13g2_inv_1`` that drove 0.70 pF at a 4.36 ns slew after a new delay cell. The second
round's ``repair_design`` and sizing mended those, and left the context store's ``context_read_valid`` and
``context_word`` registers at -2.47 ns, behind an ``o21ai_1``, an ``a22oi_1`` and another ``o21ai_1`` that each
drove 0.09 to 0.13 pF of routed wire at slews of 1.3 to 1.8 ns (4.6 ns of the path). The kit has none of the three
in a larger size, so sizing could not help. The setup ECO put a buffer beside each of the 18 slow drivers on such
paths, and setup went to +0.03 ns on the ECO's scaled extraction.

The second round's head links, from its second pass:

.. code-block:: text

   eco: chain head scan_head_7 to u_core.u_wavelet_v.even_word\[63\]$_DFFE_PN0P_: 0 delay cells on the launch clock, 39 on the capture clock, 10 on the link, 7 needed by the simulation's model
   eco: chain head scan_head_6 to u_core.u_wavelet_h_low.u_level_1.out_low\[10\]$_DFFE_PN0P_: 0 delay cells on the launch clock, 39 on the capture clock, 7 on the link, 7 needed by the simulation's model

Chain 7's link needed a tenth cell for the timer's margin (+0.316 ns with nine), more than the model asks.

Sign-off
--------

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_setup --record`` on the setup ECO's database, 76 minutes:

.. code-block:: text

   FAIL  clocks       26 of 27 items passed, 518 s
           fail port_skew/shift/slow_1p08V_125C/core_clk: 1.4673 ns (at most 1.2), scan_head_3/CLK at 6.017, mean 4.55; 2 of 27 port registers over
   OPEN  electrical   19 of 28 items passed, 274 s
           fail slew/func/slow_1p08V_125C: 10 pins over; worst _179983_/A2 4.445 ns (at most 2.507), _180331_/A2 4.444 ns (at most 2.507)
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/die_area_um2: nothing fails under the pending row kerikeri:goals:die_area_um2: remove the row
   SIGNOFF FAIL kerikeri (not signed off): 25 passed; failed: clocks, goals; open: size, electrical

The three faults of the layout before are gone: every clock net passes the slew, capacitance and fanout limits at
every corner, the die is 2,259 x 3,194 um (7.2152 mm2, within its goal), and the scan shift simulation passes on all
eight chains, with its three faulty runs failing. ``electrical`` read as open only because the pending row of the
layout before still stood. Setup +0.035 ns, hold +0.085 ns, shift hold +0.041 ns, recovery +0.535 ns, clock-pin slew
131.0 ps, IR drop 0.612% (VDD) and 0.503% (VSS) at 1 x for 89.3 mW, 5.449 m of wire, 78,931 placed cells, 1.556 mm2
of cells, 63.5%. Of the own checks only utilization fails; the stagger's smallest gap is 2.36 ns at the fast corner,
the hold buffers 3.96%, the random-fill shift IR drop 0.981% (VDD) at 1.25 x.

Two new faults:

- **Shift port skew.** The chain heads sit beside their scan input pads, on far leaves of group 0's register tree.
  ``scan_head_3``'s branch ran from ``clkbuf_3_5_0`` at (1281, 1860) 540 um north through two repeaters to
  ``clkbuf_3_5_1`` and ``clkbuf_4_11_0``, and 650 um back south through two more to ``clkbuf_5_22_0`` at
  (1440, 1686), beside the head. Two of those nets carried 0.44 and 0.49 pF and cost 0.67 and 0.71 ns each. The head
  came 1.47 ns after the mean of the 27 port registers, ``scan_head_6`` 1.33 ns.
- **net44374.** The setup ECO's route took this net from an ``sg13g2_buf_16`` at (1629, 1979) to five loads down to
  y = 1234, in front of the FIFO's pins, 1.25 pF round. The route session guides a net that it takes far round over
  its pins' box only up to 400 um of half perimeter, and this one had 760.

Port-register ECO
-----------------

Commit d930d29 adds a stage after the setup ECO (``flow/eco_ports.sh``, ``flow/eco_ports.tcl``):

- A chain head whose clock comes more than 0.8 ns after the mean of the heads and tails (the stage's own session,
  slow corner) gets a copy of a buffer up its branch, within 550 um, on that buffer's input net. The copy drives the
  head's clock inverter alone. A first try that moved the inverter onto one of the branch's own nets was dropped
  before routing: those nets are the long ones.
- Each signal net over the slew or capacitance limit on the extraction has its loads beyond 200 um moved to an
  ``sg13g2_buf_8`` at the far load nearest its driver. A first try with ``repair_design`` found the 12 slew
  violations and inserted nothing, since it estimates the net by its placement.
- The route session of the other ECO stages routes what changed.

.. code-block:: text

   eco: scan_head_3 clock from clkport_scan_head_3, a copy of clkbuf_4_11_0_u_core.group_clock\[0\]_regs_repeat1_1, 5.56 ns expected against a mean of 5.11 ns
   eco: scan_head_6 clock from clkport_scan_head_6, a copy of clkbuf_4_12_0_u_core.group_clock\[0\]_regs_repeat0_2, 5.73 ns expected against a mean of 5.11 ns
   eco: net44374 split, 4 of 5 loads to a buffer at (1630, 1601)
   eco: _085643_ split, 3 of 6 loads to a buffer at (1669, 1669)
   eco: net39153 split, 3 of 8 loads to a buffer at (1657, 1669)
   eco: net44374 routed 8093 um round for pins 383 um apart, guided over its pins' box

The global route took the shortened ``net44374`` 8,093 um round again, and the route session guided it over its pins'
box; the detailed route ended with no marker and no antenna. On the stage's extraction no signal pin is over the slew
limit, setup reads +0.04 ns and hold +0.09 ns, and the heads' clocks moved from 6.331 to 5.724 ns (``scan_head_3``)
and from 6.187 to 5.702 ns (``scan_head_6``), against a mean of the heads and tails of 5.04 ns; the latest head is
now ``scan_head_2`` at 5.779 ns, which sign-off read at 5.49 ns against a mean of 4.55 ns.

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_ports --record`` on the port-register ECO's database, 64 minutes:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 225 s
   PASS  slack        63 of 63 items passed, 229 s
   PASS  clocks       27 of 27 items passed, 543 s
   SIGNOFF OPEN kerikeri (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

The shift port skew is 0.945 ns at the slow corner (``scan_head_2`` at 5.492 ns against a mean of 4.547 ns), 0.687 ns
at the typical and 0.485 ns at the fast corner. Setup +0.044 ns, hold +0.085 ns, shift hold +0.041 ns, recovery
+0.534 ns, clock-pin slew 130.9 ps, IR drop 0.611% (VDD) and 0.503% (VSS) at 1 x for 89.4 mW, 5.434 m of wire, 78,936
placed cells, 1.556 mm2 of cells, 63.5%, DRC and LVS clean. Chain 6's head link, whose head now clocks 0.48 ns
earlier, holds by +0.929 ns at the slow corner. The own checks pass but for utilization: the scan shift simulation on
every chain, the stagger (smallest gap 2.36 ns at the fast corner), the hold buffers (3.96%), the random-fill shift IR
drop (0.980% VDD at 1.25 x), TopMetal2 spacing and the four-state check.
