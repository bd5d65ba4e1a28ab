Stagger group clocks and ECO route detours
==========================================

The sign-off run of the flow of commit 243778a (``tree_loads.rst``) was SIGNOFF OPEN on two checks: ``clocks``, on
the shift port skew, and ``electrical``, on one net. This record gives the cause of each, read from that database,
the change that followed, and the figures before and after.

Shift port skew
---------------

The tool's lines on the database of the flow of commit 243778a:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/core_clk: 11.922 ns (at most 1.2),
        u_core.u_packer.out_sop$_DFFE_PN0P_/CLK at 3.935, mean 15.86; 27 of 27 port registers over

Diagnosis. The 27 port registers of shift, among them the eight chain heads and tails and the packer's output
registers, all sit on the undelayed branch of ``core_clk``, as the reviewed scan architecture sets them. The shift
constraints named one clock, ``core_clk``, for every flop, so the mean clock arrival from which sign-off counts the
port skew was the mean of all four stagger groups. Read at the slow corner in an OpenSTA session of its own, group 1's
flops see the edge 12.1 to 13.2 ns after the pad, group 2's 19.7 to 21.8 ns and group 3's 28.6 to 31.5 ns, against
about 4 ns for group 0 and the port registers. The mean, 15.9 ns, falls between groups 1 and 2, where no register
is clocked.

Change. ``flow/constraints/test/stagger_clocks.sdc``, which sign-off reads in ``shift`` after ``shift.sdc``, makes
the output of each delay line a clock generated from ``core_clk`` (``-combinational``), found by tracing back from
each group's clock multiplexer through the tree's buffers to the line's last delay cell, and sources the board's
uncertainty, derates and pin loads again so that the new clocks take ``core_clk``'s uncertainty. Each group is then
timed as the clock that it is, with its latency taken from ``core_clk`` through its line, and the mean of
``core_clk`` is that of the undelayed branch. The flow's sessions load the slow and fast corners together, in which
a generated clock's latency mixes the corners, so they keep timing the groups as ``core_clk`` alone.

Trials on the same database:

- With the clocks generated at the driver of each group multiplexer's delayed input, the tree's buffers in front of
  the sensor and SPI multiplexers kept those domains on ``core_clk``: the shift port skew read 3.17 ns (slow),
  2.00 ns (typical) and 1.37 ns (fast), mean 7.11 ns at the slow corner.
- Without the board's file sourced again, the group clocks had no uncertainty: the removal check at the SPI domain's
  ``transfer_started`` read 0.05 ns better than with one clock, since the 0.05 ns hold uncertainty was missing.
- Generated at the lines' last delay cells, with the board's file sourced again, on the first ECO round's database:
  shift port skew 1.048 ns (slow), 0.762 ns (typical) and 0.532 ns (fast) against 1.2 ns, at ``scan_head_2`` against
  means of 4.69, 2.97 and 1.99 ns; every other port skew item as before.

Equivalence of the two readings, on the routed database of the flow of commit 243778a at the slow corner with
sign-off's extraction, one OpenSTA session each way: worst setup slack +0.0588 ns and worst hold slack +0.1291 ns in
shift with either reading, and the removal path into ``transfer_started`` with the same clock path through group 3's
line (26.366 ns at its last cell), uncertainty (0.050 ns), reconvergence pessimism (-2.594 ns) and required time
(25.142 ns).

ECO route detours
-----------------

The tool's lines on the database of the flow of commit 243778a:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_core.u_dispatch.u_high_row.release_slot[0]$_DFFE_PN0P_/Q 418.7 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 3 pins over; worst wire30450/A 2.74 ns (at most 2.507),
        hold_scan_delay31449/A 2.635 ns (at most 2.507)

Diagnosis. The net ``u_core.u_dispatch.high_release_slot[0]`` has its driver at (1793, 1213) um, below the packer's
SRAM (x 1772 to 1909 um, y 1245 to 1948 um), a repair buffer at (1703, 1376) um west of it and the scan delay cell
that the second ECO round's shift session added at (1883, 1202) um. Its pins lie within 345 um of half perimeter,
and a path along the SRAM's south and west edges is about 250 um long. The round's incremental global route, with
the SRAM edges over capacity, guided it north along the SRAM's west side, round its north end at y = 1972 um and
down its east side: 99 guides, 2,160 um, which the detailed route followed to 2,133 um. On the signed database 82
nets have guides longer than twice their half perimeter and 300 um more, most of them from the route stage, and
this was the only one over a limit.

Change. ``flow/eco_route.tcl`` now looks at each net that the second round unrouted after its incremental global
route. A signal net whose pins lie within 400 um of half perimeter and whose global route is 1,500 um or longer and
longer than twice that half perimeter and 300 um more is guided over its pins' box instead, widened by three global
route cells, on Metal1 to Metal4, unless an SRAM cuts the box in two.

Trials, each the whole second ECO round from the first round's database:

- Every rerouted signal net longer than twice its half perimeter and 300 um, over its pins' box alone: 6 nets
  (``_045944_``, ``high_release_slot[0]``, ``_078614_``, ``net24403``, ``net31004``, ``net31001``; pins 294 to 796 um
  apart, routed 1,145 to 2,160 um). The detailed route reached 27 markers in three iterations, then stalled in the
  fourth, the first over guide tiles, on one worker for 20 minutes; it was stopped.
- The same 6 nets over their pins' box beside their global route: 14 markers after three iterations, then the same
  stall for over 5 minutes in the fourth; stopped.

The adopted run, ``make eco-gds`` on the flow of commit 6c67f4f from the second ECO round on (the stages before it
as in the flow of commit 243778a): the round's three repair sessions as before (1,041 cells new, resized or moved,
2,067 nets unrouted), then 3 nets guided over their pins' box:

.. code-block:: text

   eco: u_core.u_dispatch.high_release_slot\[0\] routed 2160 um round for pins 345 um apart, guided over its pins' box
   eco: net24403 routed 1987 um round for pins 361 um apart, guided over its pins' box
   eco: net31004 routed 2052 um round for pins 294 um apart, guided over its pins' box
   eco: 3 rerouted nets guided over their pins' box

The detailed route came to 0 markers in its eighth iteration, 6 minutes in all, and each of the two antenna rounds
routed again to 0 (8 nets over the ratio, then none). In the routed DEF the three nets are 351, 364 and 297 um long,
against global routes of 2,160, 1,987 and 2,052 um; ``high_release_slot[0]`` had routed to 2,133 um before. The round's own timing on its extraction is unchanged at the precision
of its log (setup +0.06 ns, hold +0.05 ns, 2.449 mm2), and the stage took 21 minutes, the GDS 7.

Sign-off
--------

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_modes --record`` on the database and GDS of the flow of commit
6c67f4f, with ``make signoff-scripts`` beside it and the ``clocks`` and ``electrical`` rows removed from
``signoff/pending``. The run took about an hour; CI (``.ci/run`` with an empty HOME on a clean clone of the same
commit) ran beside it and passed in 24 minutes.

.. code-block:: text

   SIGNOFF PASS kerikeri: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack       63 of 63 items pass: setup +0.062 ns in func at the slow corner (lane 4 coder's bin_count[3] to done),
               capture recovery +0.059 ns (rst_n), hold +0.051 ns at the fast corner (lane 4 SRAM's A_DIN[5]), shift
               hold +0.097 ns (fast), +0.111 ns (typical), +0.147 ns (slow)
   clocks      clock-pin slew 93.586 ps at the typical corner, 0 of 12826 pins over; shift port skew 1.0521 ns (slow),
               0.76615 ns (typical), 0.53443 ns (fast) against 1.2 ns, at scan_head_2, 0 of 27 port registers over
   electrical  28 of 28 items pass
   routing, parasitics, lvs, antenna, drc (3,504 s), ir (VDD 0.635%, VSS 0.505% at 1 x), power 90.15 mW: pass

The own checks on the same database: the scan shift simulation passes through all eight chains on the final netlist
and its three faulty runs fail; the stagger groups hold 26.4, 25.0, 23.4 and 25.2% of the flops, with a smallest gap
of 2.62 ns at the fast corner (group 2 to 3); the hold cells are 3.30% of the cell area (3,110 cells); the shift IR
drop is 1.094% on VDD and 0.569% on VSS at 1.25 times 80.7 mW; TopMetal2 spacing and the four-state check pass;
utilization, 63.1%, fails the floorplan check, the one target left open.

``make handoff`` rebuilt the hand-off views from the same database and read them back with every check passing
(216,015 instances, 74,812 nets, 42 ports; 881 drivers without parasitics in each SPEF, as on the database before,
``tree_loads.rst``). The constraints copied with them include ``flow/constraints/test/stagger_clocks.sdc``.

Cell area on the signed database by kind, counted by cell type and instance name: scan flops 0.814 mm2, logic
0.347 mm2, repair buffers 0.153 mm2 (11,378 cells: 7,153 from placement's repair, 6,378 of them ``sg13g2_buf_2``;
2,573 for fanout; 1,278 on long wires, 764 of them ``sg13g2_buf_16``; 285 from timing repair; 89 others), clock tree
0.108 mm2 (4,971 cells, 4,360 of them ``sg13g2_buf_8``), hold cells 0.051 mm2, clock gates 0.030 mm2, antenna diodes
0.019 mm2, tie cells 0.017 mm2 (2,345), others 0.002 mm2; 1.539 mm2 in all. The band of 54% within 4 points allows
1.342 mm2. The scan flops, the logic and the clock gates (1.191 mm2) leave 0.151 mm2 of it, against 0.348 mm2 of
buffers, tree, hold, diode and tie cells.

Open: global-route overflow
---------------------------

The global-route stage of the signed flow ends its first route with 690 units of overflow (Metal2 48, Metal3 43,
Metal4 230, Metal5 369; ``build/flow/grt/grt.log``), and the detailed route clears what is left. The stage's
congestion report lists 612 grid cells with 801 units. Sorted by place, 358 of them lie over the packer's SRAM at the
east edge of the core, most in cells of no capacity at all: horizontal overflow at columns x = 1807 to 1821 um and
1858 to 1865 um, under the TopMetal1 straps at x = 1812.4 and 1862.4 um (offset 12 um and pitch 50 um from the
core's west edge), where the grid of the turned SRAMs joins their Metal4 pins to TopMetal1 by stacked vias through
Metal5, the only layer left over the SRAM for the 84 nets that cross it there. On the signed database the stacks at
x = 1810.4 to 1814.4 um are arrays 4.0 um wide and 4.42 um tall, one on each of the SRAM's supply pins, which now run
east to west 8.84 um apart. Most of the rest of the overflow lies over the context store, the vertical wavelet's
even-line SRAM and the lane 2 and 3 SRAMs, and 91 units in the open core.

Trial, global route alone on the tree-stage database of the signed flow, with the stage's layers, adjustments, pad
keep-out and 10 rounds but without its SRAM-pin diodes, 6 threads each, once as it is and once with the 400 Metal4 to
Metal5 and Metal5 to TopMetal1 vias over the packer's SRAM deleted from the database copy in memory:

========================================================  ===================  ===================
first route                                               as it is             no stacks
========================================================  ===================  ===================
overflow on Metal2, Metal3, Metal4, Metal5                60, 29, 176, 356     51, 34, 183, 243
overflow on all layers                                    621                  511
report units over the packer's SRAM, horizontal           172                  53
report units over the packer's SRAM, vertical             92                   95
========================================================  ===================  ===================

Without the stacks, the horizontal overflow over the SRAM keeps only the column at x = 1814 um (42 units) and the
SRAM's west edge (9 units), and Metal5's resource grows by 641 units. The stacks over the packer's SRAM thus account
for about 110 of the 621 units. The other turned SRAMs (the context store and the vertical wavelet's two line SRAMs)
carry the same stacks and were left as they are in the trial. Deleting vias is no design; the trial only locates the
cause. A grid that keeps Metal5 tracks free beside the stacks over the turned SRAMs, or that has fewer stacks over
them, would change the grid and every stage after it. It was not tried in this run; ``global_route_model.rst`` tries one
stack column a net, with the context store moved clear of the upper line buffer's pins, up to the global route. An ``add_pdn_connect -max_rows 2`` on the
turned SRAMs' grid keeps each via's 4.0 x 4.42 um Metal5 enclosure and leaves out only cuts; its run was stopped
at placement.
