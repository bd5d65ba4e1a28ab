Detailed route
==============

``make route`` on the global route of 10 rounds (overflow 3,496): 133,635 fill cells (``sg13g2_fill_1`` to ``_8``, no decap), then ``detailed_route`` on Metal1 to Metal5.

First run: ten rounds, stopped
------------------------------

.. code-block:: text

   [INFO DPL-0001] Placed 133635 filler instances.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 29809.
   [INFO DRT-0267] cpu time = 00:49:41, elapsed time = 00:07:37, memory = 4263.23 (MB), peak = 4605.98 (MB)
   [INFO DRT-0199]   Number of violations = 7136.
   [INFO DRT-0267] cpu time = 00:42:16, elapsed time = 00:06:39, memory = 4322.07 (MB), peak = 4840.54 (MB)
   [INFO DRT-0199]   Number of violations = 6263.
   [INFO DRT-0267] cpu time = 00:44:28, elapsed time = 00:06:51, memory = 4303.32 (MB), peak = 4840.54 (MB)

Pin access took 3 minutes and each round 7 to 8 on 8 threads. The third round cleared only 12% of the markers, so the run was not converging within the working session and was stopped. The markers sit where the global route overflowed, over and beside the SRAMs (see the global route's record). More router rounds will not clear them; the floorplan's channels have to.

Second run: one round
---------------------

The first routed database is taken after rounds 0 and 1 (``ROUTE_ITERATIONS = 1`` is the last round's number), to carry the stream, seal ring, fill and sign-off through once. The first run's figures after round 1, 7,136 router markers, are what it should reach.

Third run: the reworked floorplan
---------------------------------

On the floorplan of ``runs/floorplan.rst`` (906 units of global-route overflow), with the rows filled by decap cells ahead of plain fill before routing and the antennas repaired on the detailed routes, ``detailed_route`` converged:

.. code-block:: text

   [INFO DPL-0001] Placed 144090 filler instances.
   [INFO DRT-0199]   Number of violations = 24067.
   [INFO DRT-0199]   Number of violations = 5202.
   [INFO DRT-0199]   Number of violations = 4817.
   ...
   [INFO DRT-0199]   Number of violations = 2.
   [INFO ANT-0002] Found 230 net violations.
   [INFO GRT-0015] Inserted 653 diodes.
   [INFO DRT-0199]   Number of violations = 7871.
   ...
   [INFO DRT-0199]   Number of violations = 4.
   [INFO ANT-0002] Found 10 net violations.
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO DRT-0199]   Number of violations = 682.
   ...
   [INFO DRT-0199]   Number of violations = 6.
   [INFO ANT-0002] Found 0 net violations.

The first pass took 31 minutes (rounds of 8.6, 8.3, 5.8 and 3.7 minutes, then short ones), and the two antenna passes 14 and 13 minutes, each with the fill taken out for the diodes and put back. The stage took 72 minutes on 8 threads. Each antenna pass starts again from thousands of markers because the refill moves decap cells under existing wires.

The 6 markers left are shorts of one net, ``_012608_``, with the Metal5 supply straps over the lane 3 SRAM. The net joins two gates in the packer channel, 630 um apart north to south, and its global route left the channel at the FIFO's south end, where the channel was full, and crossed the SRAM pair, which only Metal5 crosses. The ECO stage routes it again.

The route stage then extracted the wires and reported ``core_clk`` at +1.31 ns, but that extraction was not annotated to the timer at either corner, so the figure had no wire parasitics in it. Sign-off's first run on this database (``runs/signoff.rst``) read the same layout with its own extraction:

======================================  ========================================================
after detailed route, sign-off timing   figure
======================================  ========================================================
router markers                          6 (one net)
antenna nets                            0
wire length                             5.15 m, 560,938 vias
setup, func, slow                       1,059 endpoints miss; ``core_clk`` worst -10.08 ns, a lane
                                        4 modeler path whose gates drive up to 400 fF of wire
hold, func, slow                        403 endpoints miss, worst -1.59 ns at a scan flop's SCD
slew, capacitance, fanout, slow         503, 172 and 1 pins over
======================================  ========================================================

The timing repair of the tree stage ran on placement estimates, and the routes that crossed the SRAM pairs or left the crowded packer channel came out far longer. The ECO stage repairs slew, capacitance, setup and hold on the global routes of the finished layout and routes the changes.
