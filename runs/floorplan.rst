Floorplan for routing
=====================

The first global route (``runs/global_route.rst``) ended with 3,496 units of overflow after 10 rounds. Most of it lay in grid cells with no capacity: over the back-to-back lane SRAM pairs, over the rotated output FIFO on the east edge, over the context store in the middle of the west column, and in the pad ring. The runs below each changed the floorplan and were judged at global route, after the scan stitching, the clock trees and the timing repair. The layer adjustments stayed at 0.65 on Metal2 and 0.15 on Metal4 and Metal5.

First trial: wider channels
---------------------------

Channels of 80 um on both sides of the lane column, both kept free of cells by soft blockages, the FIFO moved 50 um off the east edge to leave a channel for the output registers, and the context store moved to the top of the west column beside the upper line buffer, where it stands in the way of no lane band.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359373        147662           41.09%             0 /  3 / 249
   Metal3          673616        219152           32.53%             4 /  0 / 762
   Metal4          879728        238458           27.11%             1 /  5 / 743
   Metal5         1164335        157931           13.56%             7 /  1 / 1150
   Total          3077052        763203           24.80%            12 /  9 / 2904

The overflow over the context store fell from 1,161 to 111 units and over the lane SRAMs from about 2,000 to about 400, but 1,852 units remained at the FIFO, 1,597 of them horizontal.

Second trial: the packer in front of the FIFO
---------------------------------------------

The overflow at the FIFO belonged to the FIFO's own nets (``u_packer.memory_read_data``, ``u_packer.store_data``) and to the packer's buffered nets. A 2P SRAM has about 370 pins, its tied test and mask pins included, all on one long edge, and the rotated FIFO turns that edge west, into the blocked channel. The east channel was therefore opened to the placer and widened to 120 um, and the Metal3 adjustment lowered to 0.35. The total stayed at 2,902, with 1,504 units still over the FIFO. The placement showed why: 264 packer cells lay in the 50 um channel east of the FIFO, drawn there by the output pads, so the packer's own nets crossed the FIFO, which only Metal5 crosses, between the stacked supply vias that feed the rotated macro.

Third trial: FIFO on the east edge, packer channel of 170 um
------------------------------------------------------------

The FIFO went back onto the east edge, so no cell can lie east of it, and the packer channel was widened to 170 um, which keeps the lane column where it was.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          360051        148763           41.32%             0 /  3 / 117
   Metal3          897994        253273           28.20%             3 /  0 / 35
   Metal4          881480        223723           25.38%             0 /  5 / 370
   Metal5         1167253         92915            7.96%             5 /  0 / 384
   Total          3306778        718674           21.73%             8 /  8 / 906
   [INFO GRT-0018] Total wirelength: 6790348 um

======================================  ============  ===========  ============  ===========
overflow (units, 10 rounds)             first run     wide         packer        FIFO on
                                                      channels     channel       the edge
======================================  ============  ===========  ============  ===========
output FIFO                             2,094         1,852        1,750         383
lane SRAMs                              2,053         404          473           115
context store                           1,161         111          98            94
line buffers                            (open core)   170          98            94
packer channel and open core            1,056         367          483           220
total                                   3,496 [1]     2,904        2,902         906
======================================  ============  ===========  ============  ===========

[1] The first run's rows come from its 20-round congestion report (9,463 units in all); its 10-round total was 3,496.

What is left lies at the pin edges of the rotated FIFO, line buffers and context store, in grid cells inside the macros with no horizontal capacity, and in the packer channel at the ends of the FIFO. The detailed router reaches those pins directly, so this database went on to antenna repair and detailed routing.

Timing at global route
----------------------

The same global route estimated ``core_clk`` at -4.91 ns (total -1,256 ns), where the tree stage had +1.81 ns on placement estimates. The worst paths run inside lane 4 and lane 5, between their bands and gates that the placer spread toward the packer channel and the west column, and their routes are longer than their placement estimate because the nets cannot cross the SRAM pairs. This figure was not acted on before the detailed route; the ECO stage repairs those paths on the extracted layout, and a placement that keeps each lane's logic inside its band is the fix that remains (see ``signoff/pending``).
