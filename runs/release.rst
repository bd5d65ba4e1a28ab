Release 1.0
===========

Release 1.0 is the flow of commit b9ddc17 (the tree buffers moved to their loads, ``clock_tree.rst``) built from synthesis to GDS on a machine with an empty build folder, and then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8979aeb. The commits between the two change documents, the pending list, the hand-off read-back and the IR script's report, none of which is an input of a flow stage, so every stage was kept by its content hash and the sign-off read the same databases. The hand-off views were then built by ``make handoff`` from the same routed database.

The verdict is ``SIGNOFF OPEN``: 23 checks passed, six failed, all of them on the pending list, and five had nothing to judge. The design is not signed off. The run took 2 hours 2 minutes with ``-j 8``, the DRC decks 2 hours of it, and wrote the row of ``runs/signoff.csv``.

Flow
----

Each stage ran on 8 threads.

=========  ==========  =================================================================================
stage      run time    result
=========  ==========  =================================================================================
synth      185 s
floorplan  19 s
place      530 s       lane regions during global placement
scan       65 s        eight chains with head and tail registers, 12,809 flops
cts        335 s       1,716 tree buffers moved to their loads; stagger gaps 2.34, 3.27 and 2.22 ns at the
                       fast corner; hold buffers 1,275 (func), 2 (capture), 939 (shift)
grt        528 s       overflow 1,146 (Metal2 212, Metal3 45, Metal4 542, Metal5 347); one corner at a
                       time setup +0.21 ns, hold -0.18 ns (slow) and -0.10 ns (fast)
route      10,682 s    7 markers after the first detailed route, 296 antenna nets repaired to 17 and then
                       1, 19 markers after the last pass
gds        1,353 s     seal ring, Activ and GatPoly fill, metal fill
=========  ==========  =================================================================================

The detailed route's 19 markers are all Metal5 shorts of three nets (``_041220_``, ``net22410`` and ``clknet_2_2_0_u_core.group_clock[1]_regs``) with the supply straps over the lane 2 and lane 3 SRAMs:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:_041220_
           bbox = (1314.6400, 1308.1400) - (1314.8400, 1310.1400) on Layer Metal5
   violation type: Short
           srcs: net:net22410 net:VDD
           bbox = (1485.6400, 1293.1400) - (1485.8400, 1295.1400) on Layer Metal5

``_041220_`` joins eight gates in the packer channel, from y = 1,081 to 1,822 um. Its global route leaves the crowded channel and runs on Metal4 over the east end of the lane 3 SRAM (``x`` = 1,519 to 1,584 um), in grid cells that have no Metal4 capacity there, so they add to the overflow. The SRAM's Metal4 obstructions leave the detailed router only Metal5 over the macro, which runs east to west, so each step north or south on Metal5 crosses a strap. 50 nets have global-route guides on Metal2 to Metal4 inside an SRAM, 30 of them over the output FIFO and 27 over lane 3, and three of them ended in shorts.

Two attempts on these shorts did not remove them:

- Closing Metal2 to Metal4 over every SRAM by a region adjustment of the global router (15 um inside the macro's edges) changed nothing: the same overflow of 1,146 and the same wire length to the micrometre, and 43 nets still guided inside an SRAM. Those grid cells already have no capacity, and the router overflows into them when the channel is full.
- Routing the two signal nets again in an ECO session on the routed database read the database without ``DRT-1010``, since it reroutes no pad or SRAM net, but after seven rounds it had 29 markers (27 Metal4 shorts over the SRAM) against 19. It was stopped to leave memory to the sign-off run.

The cause is the congestion of the packer channel at the lane 3 and lane 4 SRAM pair, where the lane bytes meet the FIFO. A wider packer channel or fewer nets across it is the next fix, and it changes the floorplan.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, coverage, equiv, crossings, grid, parasitics,
         corners, exceptions, constrained, sdc, power, gatesim, macros, ir, mutants, rtl, drc, goals
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   1 of 28 items passed
   OPEN  slack        46 of 63 items passed
   OPEN  clocks       21 of 27 items passed
   OPEN  routing      3 of 5 items passed
   OPEN  lvs          25 of 26 items passed
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN kerikeri (not signed off): 23 passed; open: routing, antenna, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - lane-region run (``signoff2.rst``)
     - release run
   * - func setup, slow corner
     - -1.30 ns, 480 endpoints
     - -1.35 ns, 487 endpoints (``close_slot[1]`` into lane clock gate ``_184286_``)
   * - ``out_data`` setup, slow corner
     - -0.75 ns
     - passes
   * - func recovery, slow corner
     - -0.32 ns
     - -0.39 ns, 8 endpoints (``pipeline_run`` through ``sg13g2_buf_1`` repair buffers)
   * - func hold, slow and fast corners
     - -3.17 and -1.51 ns
     - -1.04 and -0.82 ns (dispatcher queue)
   * - func removal, slow corner
     - -2.86 ns
     - -1.54 ns (dispatcher queue)
   * - capture recovery from ``rst_n``, slow corner
     - -1.79 ns, 657 flops
     - -1.89 ns, 544 flops
   * - clock pins over 150 ps, typical corner
     - 249, worst 1,243 ps
     - 43, worst 927 ps
   * - port skew, ``core_clk`` and ``sensor_clk``
     - 1.28 and 1.03 ns
     - pass (at most 0.5 and 0.6 ns)
   * - slew, capacitance and fanout misses, slow corner
     - 89, 61 and 4
     - 93, 69 and 3
   * - antenna nets
     - 3
     - 1 (``net20793``, ratio 262 against 200 on Metal4)
   * - routing shorts
     - 618 router markers through the pad bodies
     - 19 router markers; sign-off counts 6 Metal5 rule markers and 5 shorts of three nets
   * - DRC
     - 43 density markers; main deck did not end
     - passes
   * - LVS
     - did not end
     - 1 short (the three nets with VDD and VSS)
   * - functional IR drop at 1.25 x, VDD and VSS
     - passes
     - 0.73% and 0.60% (6.99 and 5.80 mV at 1 x, 71.3 mW on the core rails)

The DRC deck found 844 markers of the recommended rule Pad.fR (metal exit length of 7 um), one for each pad on Metal3 to TopMetal1 where a bond pad meets its I/O cell, 97 on TopMetal2 and 491 on Metal2 along the east pads. They lie inside the pad cells, which the check treats as black boxes, so they are not counted.

The functional IR drop's worst VDD node is at (1,375, 1,346) um, just north of the lane 3 SRAM, and the worst VSS node at (1,182, 1,863) um, just south of the lane 2 SRAM. ``runs/ir_func.png`` draws the largest drop of each 10 um square, VDD on the left and VSS on the right, white at 0 and dark red at 6.99 mV. It was drawn by ``scripts/ir_drop.py --voltages`` from the voltage files of sign-off's ``ir`` check. The SRAMs' power comes from their typical Liberty view and their current enters the grid at the pins of their LEF abstracts, so the figure is an estimate.

Own checks
----------

``make signoff-scripts`` ran after sign-off in the same ``make signoff`` and failed on one check, utilization.

=================================  ========  ================================================================================
check                              result    figure
=================================  ========  ================================================================================
scan shift simulation              pass      8 chains of 1,500 to 1,687 flops on the routed netlist; the three faulty runs
                                             (``scan_en`` low for one edge, lengths one too long, ``spi_miso`` expected high in shift) fail
stagger groups                     pass      26.4, 25.0, 23.4 and 25.2% of the flops
stagger gaps                       pass      smallest 2.21 ns at the fast corner (group 2 to 3), 5.68 ns at the slow corner,
                                             on placement-estimated parasitics
hold buffers                       pass      2,214 cells, 2.45% of the cell area, every mode's repair together
floorplan                          fail      utilization 61.4% against 54% within 4 points; pads, keep-outs, orientations,
                                             grid, layers and chains pass
IR drop, random-fill shift         pass      VDD 0.742%, VSS 0.541% at 1.25 x of 79.4 mW; worst VDD cell at (1,754, 1,293) um
                                             in the packer channel, worst VSS cell at (1,638, 1,818) um
TopMetal2 spacing                  pass      0 pairs
four-state reset                   pass      and the run without reset fails with 23,461 unknown samples
=================================  ========  ================================================================================

The shift workload's power comes from every net toggling with probability one half at the typical corner on placement-estimated parasitics, so it is an estimate. ``runs/ir_shift.png`` draws its drop map like the functional one, dark red at 7.12 mV.

The stagger check was run once more on the routed parasitics of the hand-off SPEF (``STAGGER_SPEF``), and OpenROAD stopped with signal 11 while reading it, so the gaps on extracted parasitics are not measured.

Hand-off views
--------------

``make handoff`` built the GDS, LEF, the Liberty and SPEF of the slow, typical and fast corners, the netlist and the mode constraints from the routed database, and read them back:

.. code-block:: text

   PASS LEF outline 2259.0 x 3194.0 um against the die 2259.0 x 3194.0 um
   PASS GDS top cell box 2259.00 x 3194.00 um at (0.00, 0.00)
   PASS GDS labels for every LEF signal pin (0 missing)
   PASS netlist ports (42) equal the LEF signal pins (42); only in netlist [], only in LEF []
   PASS Liberty slow: 46 pins, every netlist port present (0 missing)
   PASS SPEF slow: design kerikeri_chip, 72736 nets, 0 ports
   read-back: 220227 instances, 73010 nets, 42 ports
   Found 1172 unannotated drivers.

OpenROAD linked the netlist and annotated each corner's SPEF. 1,172 drivers have no parasitics in the SPEF, and its port section is empty; neither was looked into. The read-back fails as it must on a LEF with the ``spi_miso`` pin removed.

Hold at the dispatcher's queue
------------------------------

Hold, removal and clock slew fail at one place. The dispatcher's high row queue is clocked through clock gate ``_184619_`` and a tree of six levels, whose nets carry up to 523 fF. The queue's 243 flops lie on both sides of the lane 3 and 4 SRAM pair, from x = 450 to 1,675 um, and the builder's clusters mix the two sides: the leaf ``clkbuf_4_10__f__091594_`` drives three flops east of the pair and one 800 um west of it. Moving a buffer to its loads' centre cannot shorten such a net. At the fast corner the queue's clock arrives at 3.43 ns, against 1.19 ns at ``pipeline_run`` and 2.3 ns at the queue's own ``stage_index``:

.. code-block:: text

     2  523.0654    0.0489    0.0737    2.3459 ^ clkbuf_1_1_1__091594_/X (sg13g2_buf_8)
     2  122.8044    0.0636    0.4571    2.8030 ^ clkbuf_2_2_0__091594_/X (sg13g2_buf_8)
     2  125.6526    0.0519    0.1186    2.9216 ^ clkbuf_3_5_0__091594_/X (sg13g2_buf_8)
     4  470.1136    0.0482    0.0961    3.0178 ^ clkbuf_4_10__f__091594_/X (sg13g2_buf_8)
                    0.7733    0.4088    3.4266 ^ u_core.u_dispatch.u_high_row.queue[15]$_DFFE_PN0P_/CLK

The global route's estimate of the same tree put the queue's hold within 0.1 ns, so the detailed routes of these clock nets came out much longer than their global routes. The next fix is to clone the gate for each side of the pair, beside its flops, before the tree is built, so that no clock net below a gate crosses the SRAMs, or to keep the queue on one side by a placement region.

Wire estimate
-------------

The global-route stage ended at -0.13 ns of functional setup, and sign-off read -1.35 ns on the routed layout. Read with its global-route guides and sign-off's slow-corner parasitics, the release database's nets over 30 fF carry 1.4 to 1.5 times their estimated wire capacitance in sum, and one in ten over twice (``wire_estimate.rst``, with the figures and the method's weakness). Placement repair's buffers of one drive (``sg13g2_buf_1``) drove 160 to 290 fF each of that routed wire in about 1 ns, on the reset tree (recovery -0.39 ns) and on the slot state into the lanes' clock gates (setup -1.35 ns).

What was not run
----------------

The ECO stage is not part of the GDS chain, so the release database is the routed one. No test patterns were generated. The gate-level runs use zero-delay cells.
