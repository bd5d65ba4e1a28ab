Lane regions
============

The routed database of the first whole sign-off run (``signoff.rst``) missed setup by 10.08 ns in lane 4, with 503 slew and 172 capacitance violations. Its placement, drawn by unit, showed why: the lanes' cells lay scrambled across the centre column, the logic of lanes 0 to 4 mixed in the two upper bands and the dispatcher in the band of lanes 4 and 5, so that lane nets crossed the SRAM pairs, which only Metal5 crosses. The global route had already read -4.91 ns.

Each lane's cells are now fenced, during global placement, into the band along its own SRAM's pin edge, out to halfway to the SRAM that faces it and halfway across the packer channel (``flow/lane_regions.tcl``). Flops carry their unit in their names. The combinational cells, which synthesis names by number, take the unit of their neighbours where all the labelled neighbours agree, wave by wave out from the flops. A cell between units, such as the packer's selection among the lanes' bytes, stays free. The regions are dropped after global placement, so that repair and tree buffers legalize where they stand.

Each trial below was judged at placement, with ideal clocks, at the slow corner, after the placement stage's own slew and fanout repair. The ``core_clk`` figure leaves out the output ports, whose forwarded clock is ideal at this stage.

.. list-table::
   :header-rows: 1

   * - regions
     - placement
     - ``core_clk`` (ns)
     - TNS (ns)
     - worst path
   * - none (previous floorplan run)
     - timing-driven
     - +0.12
     - -93.0 [1]
     - lanes scrambled across the column
   * - lanes, front-end column, packer column of full height
     - timing-driven
     - stopped
     -
     - RSZ-2008 in the placer's first repair
   * - the same, majority labels
     - congestion only
     - -13.49
     - -3,385
     - packer selection split across the lane bands
   * - lanes, front-end column, packer within 170 um of the FIFO, unanimous labels
     - congestion only
     - -8.84
     - -1,883
     - context store request selection stretched over the west column
   * - lanes, column of front end, dispatcher, context store and SPI registers
     - timing-driven
     - -12.38
     - -3,216
     - lane 4 coder loop stretched between dispatcher and packer
   * - the same
     - congestion only
     - -6.86
     - -2,498
     -
   * - lanes, column of the front end alone
     - timing-driven
     - +0.10
     - -52
     - dispatcher placed at the FIFO; 6,551 units of overflow at global route
   * - lanes alone
     - timing-driven
     - -2.79
     - -119
     - lane 1 bin count into a clock gate; chosen

[1] That row's TNS includes ``spi_cs_n``, then bound by 7.5 ns.

The timing-driven mode stopped once, in its first repair at an overflow of 0.63, in the rebuffering pass on an inverter of lane 0 that drives 14 gates::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 6835 buffers in 1644 nets.
   [CRITICAL RSZ-2008] buffering pin _154634_/Y: wire step options empty

It did not stop again in the four later timing-driven trials with other regions. The placement stage catches the error and places again by congestion alone, and says so in its log.

Two faults of the placer's region handling decided the form of the regions. The placer counts every placement blockage, soft or hard, as taken area inside every region, so the 60 um soft blockage of the west channel read as 150,657 um2 taken inside each 210,654 um2 lane band (``GPL-0301 Utilization 196.789 % exceeds 100%``). The channel is therefore no longer blocked. And the placer keeps every cell outside a region out of all regions, so a column fenced for the front end shut the dispatcher out of the west column, and it went to the FIFO.

With the lanes alone fenced, the dispatcher lies in the west channel beside the bands that it feeds and around the FIFO, the front end and the SPI registers in the west column, and every lane in its own band.

Global route
------------

The chosen placement went through the scan stitching, with the chain heads and tails of the design review's row T1, and the tree stage to global route. A first pass, before the tie cells were held in place, read 5,265 units of overflow, 2,617 of them at the FIFO and the east pads and 1,369 over the lane 3 and 4 SRAM pair. The nets there were the tie nets of the FIFO's tied pins: the placer had drawn their tie cells into the lane column. With the tie cells held where the floorplan spreads them beside their loads, the overflow fell to 1,539.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359645        154878           43.06%             1 /  3 / 145
   Metal3          897504        301552           33.60%             4 /  1 / 578
   Metal4          881480        216448           24.56%             0 /  6 / 436
   Metal5         1166295        147689           12.66%             4 /  1 / 380
   Total          3304924        820567           24.83%             9 / 11 / 1539
   [INFO GRT-0018] Total wirelength: 7704417 um

Of the 1,539 units, 1,012 lie in grid cells without capacity, at the FIFO's pin edge, in the pad ring and at the pin edges of the line buffers and context store, which the detailed router reaches directly, as in the previous run (906 units, routed to 6 markers). The remainder lies in the packer channel and at the lane 3 and 4 SRAM pair. The database went to detailed routing with this overflow, against the rule of starting only at zero, because no run in this session could both remove it and leave time for the route and the sign-off run.

Two runs of the global-route stage differed in its hold repair.

.. list-table::
   :header-rows: 1

   * - global-route stage
     - setup before repair (ns)
     - setup after (ns)
     - hold after (ns)
     - run time
   * - setup and hold repair
     - -1.995 on ``core_clk``
     - -3.26 (dispatcher queue)
     - -1.07
     - 40 min
   * - setup repair alone
     - -1.995 on ``core_clk``
     - -0.89 (lane 4 ``predecessor_saved``), TNS -7.39
     - -3.15
     - 7 min

The hold repair found 1,525 endpoints at -3.15 ns, ran 33 minutes on its first pass, inserted 4 buffers and pushed data paths of the dispatcher's queue to -3.26 ns of setup. The worst hold path (dispatcher ``queue[133]``) is a skew: its capture flop hangs on the tree below clock gate ``_184621_``, six buffer levels deep and 1.7 ns later at the fast corner than the launching flop's two-level gated branch. The tree stage had repaired hold to +0.05 ns on placement estimates of the same tree, so the global routes' clock wires moved it. The run with setup repair alone went on to the detailed route; its hold misses are the tree's (``kerikeri:clocks`` and ``kerikeri:slack``).

Detailed route
--------------

The route stage ran the detailed router to its 65th round, then two rounds of antenna repair, each followed by a new detailed route, in 2 hours 5 minutes on 8 threads. The markers fell from 29,814 after the first round to 672 after the fourth, but from there they stayed between 250 and 600, where the previous floorplan's run had reached 14 by the sixteenth round.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 273.        (65th round)
   [INFO ANT-0002] Found 269 net violations.
   route: antenna round 1, 269 nets over the ratio          (ends at 464 markers)
   route: antenna round 2, 26 nets over the ratio           (ends at 631 markers)
   [INFO ANT-0002] Found 3 net violations.

Of the 631 markers, 618 are shorts, and 621 lie outside the core: 555 inside the pad bodies of the east edge and 66 in the ring margin between the core and the pads. Six nets carry them, and they short with ``IOVSS``, ``IOVDD`` and the core supply rails of the pads. They are nets of the packer and of the output registers north and south of the FIFO. The FIFO blocks Metal1 to Metal4 over 700 um of the east edge, so the global router took their routes through the 30 um ring margin and into the pads, whose supply rails cross every pad on Metal3 to Metal5. The 10 markers in the core lie at the FIFO's pin edge and over the lane 3 and 4 SRAM pair.

The global router now keeps out of the pad bodies on Metal2 to Metal5, except for the 15 um of each pad nearest the core, where its pin lies (``flow/pad_keepout.tcl``). On the same tree the global route then ends with 1,256 units of overflow against 1,539, and none in the pad ring. That change came after this run and has not been through a detailed route.
