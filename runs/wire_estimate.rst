Wire estimate against extraction
================================

Run: the release database (flow of commit b9ddc17), read with its global-route guides and sign-off's extracted
parasitics at the slow corner, by ``scripts/wire_estimate.tcl`` and summed by ``scripts/wire_estimate.py``. The
estimate is the platform's correlation unscaled, as every stage used it up to that commit.

Why
---
The global-route stage of the release run ended at -0.13 ns of setup in the functional mode, and sign-off read
-1.35 ns on the routed layout. On the worst paths, a two-input gate drove 222 fF of extracted wire to a lane's clock
gate 940 um away (80 fF estimated) in 1.79 ns, and placement repair buffers of one drive (``sg13g2_buf_1``) drove
160 to 290 fF each in about 1 ns on the reset and enable trees.

Figures
-------
Extracted over estimated wire capacitance, by the estimate of each net (signal nets; clock nets apart):

.. code-block:: text

   nets 73010, without an estimate but over 20 fF extracted 4825
   estimate (fF)   nets    median ratio   10% / 90%     sum ratio
      2 to   10   33983     0.72       0.34 / 1.31     1.05
     10 to   30   10952     0.95       0.67 / 1.78     1.30
     30 to   60    1621     1.17       0.89 / 2.37     1.52
     60 to  100     453     1.23       0.78 / 2.45     1.46
    100 to 1000     192     1.32       0.84 / 2.16     1.42
   clock nets      3343     0.91       0.59 / 1.93     1.22

Reading
-------
Short nets are estimated about right in sum; nets over 30 fF come out 1.4 to 1.5 times their estimate, and one in ten
over twice, which is the detour round the SRAM pairs and through the crowded packer channel. The repairs before the
detailed route were therefore made against wires lighter than the routed ones.

Weakness: the guides of the routed database miss pins of 4,825 nets (diodes and repair cells placed after the
global route), whose estimate is then low or zero. Those nets are left out of the rows above where the estimate is
zero, but a net with part of its pins missing stays in and raises its row's ratio.

Fix
---
- ``WIRE_CAP_SCALE = 1.3``: every stage multiplies the platform's capacitance per layer by 1.3 before it estimates,
  between the sum ratio of the 10 to 30 fF nets and that of the long ones.
- ``REPAIR_DONT_USE = sg13g2_buf_1`` and ``MAX_WIRE_LENGTH = 500``: repairs buffer with two drives or more and split
  any net longer than 500 um, so that a detour costs less than it did.

Global route with the fix
-------------------------
Two runs from the floorplan on, both with the fix above, the packer channel widened from 170 to 230 um (the lane
column moved 60 um west), and the tree stage's twin clock gates (a gate whose registers lie both west and east of the
lane SRAM column gets a twin on the far side: ``_184567_`` and ``_184596_``, the dispatcher's slot state, in both
runs). They differ only in ``MAX_WIRE_LENGTH``. Figures from each stage's log, at the slow corner in the stage's own
session with both corners loaded:

.. code-block:: text

                                          500 um          1,000 um
   placement repair buffers on long nets  2,244           884
   placement area, utilization            2.248 mm2, 58%  2.215 mm2, 57%
   tree stage, setup core_clk / hold      -0.35 / +0.04   (same within 0.01)
   global route overflow                  1,091           747
   global route, setup before repair      -4.22 ns        -3.99 ns
   global route, setup after repair       -0.78 ns        -0.73 ns
   global route area, utilization        2.494 mm2, 64%  2.436 mm2, 63%

The resizer warned at placement that repeaters on nets under 1,257 um slow them (RSZ-0065). The run at 1,000 um is
ahead on every line and goes on to the detailed route; its database read one corner at a time with the unscaled
capacitance gives +0.39 ns of setup at the slow corner, and hold -0.70 ns (slow) and -0.45 ns (fast) at the lane 5
SRAM's ``B_ADDR``, whose clock arrives 0.32 ns after the launching flop's.

Of the 747 units of overflow, 553 are in grid cells without capacity over the FIFO, the lane SRAMs and the line
buffers, and 114 on the vertical layers of the packer channel. The overflow is not 0, so the rule that the detailed
route starts at 0 overflow is not met by this run.

Detailed route
--------------
The run at 1,000 um went on through ``make gds NUM_CORES=8`` (commit 264fbb1): detailed route 9,779 s with two
antenna rounds (207 nets, then 7), GDS 1,072 s. The router ended with 5 markers, all Metal5 shorts with the supply
straps over the lane 1 and 2 SRAM pair, of two nets that must cross it:

.. code-block:: text

   net27943: wire27944/X (sg13g2_buf_16) at (1450, 2200) -> u_core.u_group_clock_mux_2.u_cell/A1 at (1250, 1735)
   net21372: place21373/X (sg13g2_buf_8) at (1619, 1950)  -> wire30113/A (sg13g2_buf_16) at (1127, 1603)

The first is the group 2 shift delay line, whose repeater stands in the lane 1 band north of the pair and whose clock
multiplexer stands in the lane 2 band south of it; the second leaves the packer channel beside the pair for the lane 2
band. Their global routes cross the pair in grid cells without vertical capacity, where the detailed router can only
jump the Metal5 straps. The release had the same fault on three other nets over the lane 2 and 3 SRAMs.

The route stage's own timing on its extracted wires, both corners in one session: ``core_clk`` setup +1.32 ns at the
slow corner, hold -0.34 ns (slow) and -0.13 ns (fast) at the lane 4 SRAM's ``A_DIN[5]``; area 2.438 mm2, 63%.

Sign-off
--------
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on the routed database above, from the tree of commit 1529b65:
``SIGNOFF OPEN``, 24 checks pass (DRC among them, 8,053 s), open and pending: routing, lvs, slack, clocks,
electrical. Against release 1.0 (``release.rst``), worst figures at the slow corner unless named:

.. code-block:: text

                                   release 1.0                    this run
   func setup                      -1.35 ns, 487 endpoints        -0.46 ns, 16 endpoints (lane 4's coder)
   func recovery / removal         -0.39 / -1.54 ns               pass / pass
   func hold slow / typ / fast     -1.04 / -0.95 / -0.82 ns       -0.56 / -0.50 / -0.42 ns (lane 1)
   capture recovery from rst_n     -1.89 ns, 544 flops            -0.53 ns, 58 flops
   shift hold slow                 pass                           -0.39 ns, 35 endpoints (scan data inputs)
   clock-pin slew, typical         927 ps on 43 pins              290 ps on 38 pins
   slew / capacitance / fanout     93 / 69 / 3                    19 / 9 / 0
   antenna                         1 net                          pass
   routing                         6 rule markers, 5 shorts       1 rule marker, 1 short (net21372)
   LVS                             1 short                        1 short (net21372)
   IR drop VDD / VSS at 1 x        0.58 / 0.48 %                  0.67 / 0.48 %
   power, typical                  71.3 mW core rails             72.2 mW core rails (87.7 mW with pads)

The worst func setup path now runs inside lane 4's coder (``bin_count[2]`` to ``done``), a logic path of seventeen
gates through placement and timing repair buffers, and no longer from the dispatcher into the lanes' clock gates.
The worst hold path runs from lane 1's former into its buffer. The shift hold misses at scan data inputs are new: the
shift hold repair of the tree stage met them on its estimate.
