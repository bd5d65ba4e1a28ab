Clock trees
===========

The first whole sign-off run (``signoff.rst``) found 178 of 12,822 register clock pins over the 150 ps slew limit at the typical corner (worst 727 ps), a ``sensor_clk`` port skew of 1.02 ns against 0.6 ns, and func hold misses of -1.59 ns that come from skew. This record gives their causes, read from that run's routed database and extracted parasitics one corner at a time, and a trial of a tiled tree on the stitched placement of the lane-region flow (``lane_regions.rst``), judged at global route.

Causes
------

Every pin over the slew limit hangs on a net 400 to 1,565 um across with 136 to 483 fF. Of the 178, 162 are driven by ``sg13g2_buf_8`` buffers of the tree builder: 74 on 18 nets of the ungated registers' trees and 88 on 23 nets below clock gates. The builder splits each stagger group's clock into two sparse trees across the whole core, one over the clock gates, clustered up to 1,569 um apart (``CTS-0029``), and one over the 121 to 257 ungated flops of the group. Their branch points fall in the lane SRAM column and are pushed to the SRAM pair edges, so 32 of the 43 failing nets cross an SRAM pair. The other 16 pins hang on the sensor falling-edge inverter (``sg13g2_inv_1``, 15 loads against the fanout limit of 8) and on one clock gate that drives one flop 488 um away. No clock mux, delay line or SRAM reconnection drives any of them. On this layout every clock net under 50 fF meets 150 ps at the slow corner and every net over 150 fF fails, so a buffer net should carry at most about 80 fF and reach no more than about 200 um.

The ``sensor_clk`` port skew comes from the same inverter. Both branches have five buffer levels, and the falling branch adds the inverter at its bottom, 290 um from most of its flops (+0.67 ns), on top of the pad's falling edge, which comes 0.58 ns after its rising edge at the slow corner.

The core clock's latency spans 3.35 to 6.57 ns at the slow corner. Group 0's trees below its clock gates are 1.5 to 3 ns late, through four long wires of 0.43 to 0.78 ns each that hop the lane 3 and 4 SRAM pair, and 249 of the 406 hold misses capture there. The lane 5 SRAM's clock pin was hung on a group 0 gate-tree leaf at 5.27 ns while the dispatcher writes it from group 2 at 4.15 ns, and the SRAM's own hold time is 0.85 ns.

The global-route stage of the lane-region flow read -3.15 ns of hold at the dispatcher's queue with both corners loaded in one session. One corner at a time, the same database reads -0.51 ns at the slow corner and -0.25 ns at the fast corner, on 31 and 67 endpoints, so the stage's own hold figure mixes the corners' clock latencies and overstates the miss.

Trial of a tiled tree
---------------------

The trial tree gives each group one tap for each floorplan tile (23 taps, cut where the lane SRAMs meet, at the lane column's west edge and at the column middle), builds the tree builder's trees only below the taps, clock gates and inverters, repeats every trunk net at most 200 um apart, pads the early taps to one target latency at the slow corner with delay cells, moves the sensor fall inverter to the sensor clock root as an ``sg13g2_inv_4`` with leaves of at most 8, and places every clock gate beside its flops before the tree is built. The figures are one corner at a time on the global routes unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - current tree
     - tiled tree
   * - clock pins over 150 ps, slow
     - 64, worst 863 ps
     - 42, worst 384 ps
   * - clock pins over 150 ps, typical
     - 23, worst 557 ps
     - 12, worst 258 ps
   * - ``core_clk`` latency range, slow
     - 2.15 to 3.97 ns
     - 2.97 to 4.42 ns
   * - ``core_clk`` latency range, fast
     - 0.93 to 1.70 ns
     - 1.30 to 1.93 ns
   * - ``sensor_clk`` port skew, slow and fast
     - 0.528 and 0.223 ns
     - 0.338 and 0.144 ns
   * - func hold, slow
     - 31 endpoints, -0.514 ns
     - 198 endpoints, -0.817 ns
   * - func hold, fast
     - 67 endpoints, -0.245 ns
     - 221 endpoints, -0.351 ns
   * - ``core_clk`` setup after repair, slow
     - +0.02 ns
     - +0.42 ns
   * - hold buffers, func and shift
     - 953 and 1,044
     - 693 and 521
   * - overflow at global route
     - 1,539
     - 1,448
   * - stagger gaps at the fast corner
     - 2.28, 3.37, 2.13 ns
     - 2.55, 2.65, 3.11 ns

The tiled tree halves the slew misses, meets the ``sensor_clk`` port skew, narrows the latency range and needs fewer hold buffers, but it was not adopted. In every trial a clock gate cloned during repair was left with its clock pin unconnected, which leaves 16 flops of the vertical wavelet's assembly unclocked, and the rule that hangs each SRAM clock pin on the nearest ungated-register leaf of its own group, with repeaters, put 188 of the 198 slow-corner hold misses on SRAM inputs. Hanging the SRAM pins by the registers that launch into them was tried first and failed: the best leaf held only 4 to 12 of those registers, and all six lane SRAMs' A ports went beside one leaf, 2.5 mm away from some of them. A tree stage that adopts the trial needs a check that fails on any clock gate with an unconnected clock pin, and a rule for the SRAM pins that does not add hold misses. Padding with chained ``sg13g2_dlygate4sd3_1`` cells gives 0.58 to 0.68 ns a stage at the slow corner, and the stagger report must accept those cells on clock paths.

Buffers moved to their loads
----------------------------

The builder's own placement was the larger cause. On the lane-region placement it put 606 of its 4,997 tree buffers more than 100 um from the centre of the pins that they drive (worst 1,220 um), leaves among them, and legalization added seven more. The routed hold miss of -3.17 ns at the dispatcher's queue came from two such wires: clock gate ``_184621_`` (``sg13g2_slgcp_1``) drove 327 um (411 fF, 1.9 ns of slew) to the root of its tree, and a leaf buffer 300 um from the queue flops drove 553 fF.

The tree stage now runs ``flow/clock_placement.tcl`` after the builder. It moves each tree buffer, leaves first, to the centre of its loads, puts a buffer that is the only load of a clock gate or clock mux beside that cell, and leaves the builder's repeaters on the trunks where they are (1,716 buffers moved, 225 left over 100 um, nearly all repeaters). It drives the sensor's 15 falling-edge registers from two ``sg13g2_inv_4`` at the sensor clock's root instead of one ``sg13g2_inv_1`` at the bottom of the tree, adds a buffer halfway along the 1,437 um net from the group 2 delay line to its clock mux (418 fF before), and, once the constraints are read with propagated clocks, moves the clock pin of the output registers' gate (``_184680_``, 26 registers, 1.49 ns after the core clock's mean) up its own tree to the net that brings them nearest the mean.

The figures below were read one corner at a time, on the previous run's stitched placement with placement parasitics (tree stage) and on this run's global routes (global-route stage, ``build/flow/grt``). The stagger figures are from ``tests/scan/stagger.sh`` on the tree-stage database.

.. list-table::
   :header-rows: 1

   * - figure
     - builder's placement
     - buffers moved
   * - clock pins over 150 ps, slow, tree stage
     - 522
     - 274
   * - ``core_clk`` latency spread, slow, tree stage
     - 5.32 ns
     - 2.31 ns
   * - ``sensor_clk`` port skew, slow and fast, tree stage
     - 1.05 ns
     - 0.31 and 0.125 ns
   * - ``core_clk`` port skew, slow, tree stage
     - 1.51 ns
     - 0.16 ns
   * - ``out_data`` setup, slow, tree stage
     - -0.49 ns
     - +1.39 ns
   * - func setup after repair, slow, global route
     - +0.02 ns
     - +0.21 ns
   * - func hold, slow, global route
     - -0.51 ns on 31 endpoints (dispatcher queue)
     - -0.18 ns, TNS -2.03 ns (context store ``A_DIN``)
   * - func hold, fast, global route
     - -0.25 ns on 67 endpoints
     - -0.10 ns, TNS -1.97 ns
   * - overflow at global route
     - 1,256
     - 1,146
   * - smallest stagger gap, fast corner
     - 2.12 ns (group 2 to 3)
     - 2.22 ns (group 2 to 3)

Without the delay-line buffer the smallest gap fell to 1.99 ns, since moving group 2's clock buffers to their loads made that group later. The buffer takes 1.4 mm of wire off the last cell of group 2's delay line, so the group's clock arrives earlier and the gap to group 3 widens. The stage's own reports, which time both corners in one session, still read -3.43 ns at ``out_data`` and -1.16 ns of removal at the dispatcher's queue, because such a session mixes the corners' clock latencies, as found above.
