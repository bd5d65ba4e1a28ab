ECO on the routed database
==========================

Fourth attempt: repair on sign-off's parasitics, only new and resized cells moved
----------------------------------------------------------------------------------

Run: an OpenROAD session of its own (6 threads) on the release database (flow of commit b9ddc17), with sign-off's
extracted parasitics of that database read at the slow and fast corners, the functional constraints, and the output
ports left out of the repair as in the flow's global-route stage. The script of this trial became ``flow/eco.tcl``,
with the extraction moved to ``flow/eco_extract.tcl`` in a session of its own.

The three attempts before (``release.rst`` and ``signoff2.rst``) stopped on ``DRT-1010`` at the router's off-track
pieces at pad and SRAM pins (the database read after an in-session extraction), unrouted 12,225 nets when those pins'
nets were rerouted to avoid it, or reached 29 markers from 19 when only the two shorted nets were rerouted.

This attempt read the routed database fresh, extracted nothing in its own session, took the fill out, and locked
every cell whose master did not change before legalizing, so that only the repair's cells moved.

.. code-block:: text

   == before the ECO, sign-off parasitics
   worst slack max -1.35
   worst slack min -1.54
   tns max -162.79
   setup repair, sizing only:  495 endpoints, WNS -1.352 -> -0.091, 292 cells sized up, 43 s
   hold repair:                628 endpoints, WNS -1.544 -> -1.083, 2 cells resized, no buffer, 767 s (RSZ-0064)
   eco4: 908 cells new, resized or moved; 1873 nets unrouted
   detailed route markers by round: 6,940, 1,704, 1,582, ... 11, 7, 7, 7

Reading
-------
- Setup: sizing alone closes nearly all of the -1.35 ns that sign-off read, on sign-off's own parasitics.
- Hold: the repair found no buffer that would not break setup, which fits the cause in ``release.rst``: the queue's
  hold misses are the skew of its gated tree, and the paths that miss hold miss setup on the same flops.
- Route: no ``DRT-1010``; the router reran its first pass over the whole die (18 minutes on 6 threads) and came down
  to 7 markers, where it stayed round after round.

The ECO stage on the new route
------------------------------
``make eco NUM_CORES=8`` on the routed database of commit 264fbb1's flow (``wire_estimate.rst``), with the stage as
committed in 1529b65: 3,470 s in all. Figures from the stage's log, its own extraction, both corners in one session
(the output ports' group is left out of the repair and of these lines, as in the global-route stage):

.. code-block:: text

   == before the ECO, extracted: router markers 5 (two nets, both unrouted for the new route)
   setup repair, sizing only: 1 cell, core_clk +0.073 ns on the stage's estimate of the changed nets
   hold repair: 371 endpoints, 400 buffers, worst +0.050 ns
   eco: 431 cells new, resized or moved; 839 nets unrouted for the new route
   detailed route markers by round: 2,030, ..., 1, 0
   == after the ECO, extracted: core_clk setup -0.22 ns (slow, context store write_word[9]),
      hold +0.16 ns (slow) and +0.05 ns (fast); check_antennas 8 nets; area 2.445 mm2, 63%

The two nets that the route had shorted over the lane 1 and 2 SRAM pair were routed without a marker this time, and
no other marker came. The stage repairs no antenna, so 8 nets that the rerouting lengthened are over the ratio.

Sign-off's timing, electrical and antenna checks on the ECO database (``signoff run -D stage=eco --only ...``),
against the routed database that it came from:

.. code-block:: text

                                  routed            after the ECO
   func setup, slow               -0.46 ns, 16      -0.69 ns, 26 endpoints (context store write_word)
   func hold, slow / typ / fast   -0.56/-0.50/-0.42 pass at every corner
   capture recovery from rst_n    -0.53 ns, 58      -0.53 ns, 61 endpoints
   shift hold, slow / typ / fast  -0.39/-0.20/...   -0.39/-0.20/-0.23 ns
   slew / capacitance, slow       19 / 9 pins       18 / 6 pins (worst: hold buffer hold30715 on 485 fF)
   antenna                        pass              8 nets (worst ratio 322 at hold30700/A)
   equivalence                    pass              pass
   routing (rules, opens, shorts) 5 shorts, 2 nets  pass
   clock-pin slew, port skew      unchanged (290 ps on 38 pins; shift port skew 5.1 to 11.9 ns)

Reading: the stage closes functional hold at every corner and sign-off's routing check (the two nets that the route
had shorted are routed clean), but its hold buffers cost the
context store's write path 0.23 ns of setup, it repairs neither the test modes' hold nor the reset recovery, and it
leaves the antennas of its longer routes. Next: size for setup again after the hold repair, repair hold in capture
and shift with their own constraints as the tree stage does, and give the stage the route stage's antenna rounds.
The ECO database is therefore not yet the one signed off.
