Global route
============

``make grt`` on the repaired tree: 3,237 diodes beside the SRAM pins and the gates that they drive, layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, then antenna repair.

First run: 50 congestion rounds
-------------------------------

The router was still in its extra rounds after 20 minutes (round 39 of 50, about 40 s a round) and was stopped. Without ``-allow_congestion`` a run that ends with overflow saves nothing, so the stage now allows it, takes 20 rounds and reports what is left.

Second run: 20 rounds
---------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          356137        162939           45.75%             1 /  4 / 403
   Metal3          668839        249329           37.28%             7 /  1 / 4109
   Metal4          871738        250819           28.77%             2 /  8 / 2683
   Metal5         1156195        188488           16.30%             8 /  2 / 2268
   Total          3052909        851575           27.89%            18 / 15 / 9463
   [INFO GRT-0018] Total wirelength: 8066700 um
   [INFO GRT-0303] Global routing runtime = 00:09:10

The die is not full (28% of the resources), so the overflow is local. Sorted by place from the congestion report, 8,023 of the 9,463 units lie in grid cells with no capacity at all:

======================================================  ==========================
where                                                   overflow (no capacity)
======================================================  ==========================
between the core and the pads                           2,309 horizontal
output FIFO (east edge, turned, pins west)              1,416 horizontal, 678 vertical
lane 3 SRAM (back to back with lane 4)                  782 horizontal, 725 vertical
context store (west column, turned)                     727 horizontal, 434 vertical
lane 2 SRAM                                             278 horizontal, 268 vertical
open core                                               303 horizontal, 753 vertical
======================================================  ==========================

The SRAMs block Metal1 to Metal4, and a lane pair stands 274 um tall with only the two 40 um channels at its ends, so every net that crosses a pair north to south has no vertical layer over it. The nets between the dispatcher and the lanes, and between the lanes and the packer, are forced over the pairs. The fix lies in the floorplan: a channel through the middle of each pair, or the pairs stacked so that the lane bands touch the west and east columns directly, and soft blockages over the channel mouths. It was not made in this run; the detailed router is left to clear what it can.

Antenna repair
--------------

The second run went on into antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 156 antenna violations.
   [INFO GRT-0302] Inserted 54 jumpers for 47 nets.
   [INFO GRT-0015] Inserted 259 diodes.
   [INFO GRT-0009] rerouting 848 nets.

Rerouting those 848 nets through the same crowded grid cells had not ended after 12 minutes and was stopped. The stage now takes its congestion rounds (10) and antenna rounds (0 for the first routed database) as settings, and ``check_antennas`` reports what the detailed route leaves. The third run's figures are in the table of runs.
