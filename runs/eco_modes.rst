Second ECO round: every mode, on sign-off's corner RC
=====================================================

Run: ``make eco-gds`` on the flow of commit 499a01b, from synthesis on a clean build folder: the stages to global
route on 8 threads, the route and both ECO rounds on 14 (``ROUTE_CORES``). The route stage took 38 minutes, the first
ECO round 11, the second 29 and the GDS 7. The first ECO round
(``eco.rst``) gave the same figures as in its own record: setup -0.22 ns and TNS -0.36 ns on its unscaled extraction,
hold +0.05 ns, 8 antenna nets.

Cause
-----

The first round read its own extraction at nominal capacitance. Sign-off reads the slow corner at the extraction's
capacitance times 1.12 and the fast corner at 0.88 (the ``C_UNIT`` of its SPEF files), so the round repaired against
a setup that was 0.47 ns better than sign-off's on the same wires. Read with the capacitance scaled, the first
round's database gives sign-off's figures exactly:

.. code-block:: text

   first round's extraction, both corners in one session   worst slack max -0.22   tns max -0.36
   the same, C x 1.12 at slow and x 0.88 at fast           worst slack max -0.69   tns max -4.30
   sign-off, func at the slow corner                       -0.6901 ns, 26 endpoints, 4.3 ns in all

The first round also repaired only the functional mode, so the reset path from ``rst_n`` in capture and the scan
data inputs in shift kept their misses, and it left SRAM pins over their slew and capacitance limits.

Fix
---

``flow/eco_modes.sh`` scales the first round's extraction to each corner (``RC_SCALE``) and runs one session a mode
with that mode's constraints as sign-off reads them (``flow/eco_repair.tcl``). A later session estimates the nets
that an earlier one changed and reads the rest from the extraction.

- func: slew and capacitance with a 20% slew margin (the SRAM inputs' limit at the typical corner is 0.476 ns
  against 0.595 ns at the slow one); a buffer beside each SRAM pin near or over its limit, which ``repair_design``
  counts and leaves; setup by sizing; hold with a 0.1 ns margin.
- capture: the ``rst_n`` recovery path by sizing; hold.
- shift: a ``sg13g2_dlygate4sd3_1`` in front of each scan data pin under the hold margin, then the resizer's hold
  repair for any other endpoint.

``flow/eco_route.tcl`` then reconnects the pins of every changed cell, which marks their nets for the incremental
global route, legalizes with every other cell locked, unroutes those nets, routes them and repairs antennas as the
route stage does. A first session at the typical corner (``flow/eco_clock.tcl``) takes the fill out and reports the
clock pins' slew.

Repair and route, from the stage's log
--------------------------------------

.. code-block:: text

   clock    41 register clock pins over 150 ps at the typical corner, worst 299 ps (reported, not changed)
   func     before: setup -0.69 ns, TNS -4.30 ns, hold +0.04 ns
            repair_design: 41 slew and 14 capacitance misses, 28 buffers, 5 cells resized
            SRAM pins: 16 buffers (the even line buffer's A_DOUT[53] at 124 fF against 64, the FIFO's A_DIN[15] at
            0.668 ns against 0.595, lane 4's A_DIN[13] at 0.595 ns, and 13 more near their limits)
            setup by sizing: 26 endpoints, 31 cells sized up; hold: 277 endpoints under 0.1 ns, 24 buffers
            after: setup -0.01 ns (lane 4 coder's done flag), hold +0.10 ns
   capture  before: -0.53 ns (rst_n to lane 2's modeler queue, recovery), TNS -14.52 ns
            setup by sizing: 62 endpoints, 11 cells sized up; after: setup -0.00 ns, hold +0.10 ns
   shift    before: hold -0.39 ns (scan data inputs)
            delay cells at 588 scan data pins, then 3; after: hold +0.10 ns
   area     2.445 -> 2.459 mm2 (cells and macros), 63%
   route    863 cells new, resized or moved; 1,708 nets unrouted; 144 nets guided by hand
            detailed route to 0 markers; antennas 10 nets, then 2, then 0
   after    extracted, C scaled: setup -0.08 ns on 1 endpoint (lane 4 coder's done flag), TNS -0.09 ns;
            hold +0.05 ns at the slow corner and +0.05 ns at the fast corner (lane 2 SRAM's A_DIN[11])
            slew over the limit at the slow corner: _166535_/Y 2.59 ns and _167109_/Y 2.54 ns against 2.51

The one setup miss is a path inside lane 4's coder from ``bin_count[0]``, whose clock comes through a clock gate
0.91 ns after the clock of the ``done`` flop that it ends at (4.50 against 3.59 ns at the slow corner). Sizing took
it from -0.28 to -0.01 ns on the first round's wires, and the route of its resized cells' nets gave back 0.07 ns. The
two slew misses are the output of a ``sg13g2_nand3_1`` in lane 2's byte buffer, which has no stronger variant and
which ``repair_design`` counts and leaves in every session, and the output of ``_167109_``, which the route took over
the limit after the repair sessions had it under.

Trials
------

Each trial ran the whole stage and was judged on the route's extracted timing at the end of its log.

.. code-block:: text

   trial                                   after the ECO route, extracted, C scaled       cause
   repair_clock_nets on long clock nets    stopped: RSZ-3006                              a stagger delay cell is dont_touch
   full repair_timing sequence             stopped: GRT-0703                              a pin whose route the incremental
                                                                                          global route does not hold
   clock pins split off their leaf nets    setup -1.22 ns, hold -1.39 ns (slow),          rerouted leaf nets grew: 0.46 to
   (30 buf_8, 41 pins over 150 ps to 0)    -0.95 ns (fast), TNS -97.8 ns                  0.80 pF and 0.22 to 0.50 pF
   shift hold by the resizer               setup -0.63 ns, hold -0.02 ns, TNS -3.14 ns    a delay cell at a shared driver
   scan data pins delayed, hold margin     setup -0.15 ns, hold +0.05 ns; FIFO A_DIN[17]  a net of 500 um into the FIFO
   0.1 ns, the route stage's adjustments   at 1.89 ns slew; 146 nets open                 routed at 0.49 pF; new nets
                                                                                          left without a guide
   the same, lighter adjustments for the   setup -0.08 ns, hold +0.05 ns; largest growth  (run outside the flow on 6
   ECO's global route                      of a rerouted net 0.033 pF                     threads, same 146 nets open)

Clock pins split off their leaf nets: the session put a ``sg13g2_buf_8`` at the centroid of each cluster of register
clock pins over 135 ps at the typical corner, and took the pins over 150 ps from 41 (worst 299 ps) to 0 (worst
133 ps) on its own figures. The leaf nets that it changed were routed again with detours: the leaf of group clock 0
that drives the packer's clock gates grew from 0.46 to 0.80 pF, the gate ``_184207_`` saw a 2.70 ns slew and
1.42 ns of wire delay at its clock pin, and every register behind it moved 1.4 ns late. The split is off
(``ECO_CLOCK_ROUNDS = 0``): the long leaf nets come from the tree stage, whose balance loads stand up to 700 um from
their drivers, and belong to a tree-stage fix.

Shift hold by the resizer: ``repair_timing -hold`` in shift put its delay cell at the driver of a chain link, ahead
of the functional loads, which the shift constraints leave untimed. One of them, ``hold31180`` after
``u_core.u_context_store.context_word[2]``, cost func setup 0.64 ns. The shift session now puts a delay cell in
front of each scan data pin alone (589 pins in the first round of a trial on the first round's database, 3 in the
second, none left under 0.1 ns).

Open nets: sign-off's ``parasitics`` check, in a run stopped after its timing checks, found 147 nets without
parasitics on the third trial's database. 146 of them had no wire and no guide: each runs from a new hold or scan
delay cell to its load, and the incremental global route of the route session left it out although its pins were
reconnected. ``flow/eco_route.tcl`` now gives each such net a guide over the global-route cells of its pins on Metal1
to Metal3 before the detailed route, and the stage fails if any signal net is left without a wire. On that database
the detailed router routed the 146 nets in those guides to 0 markers, with no net left open.

Detours: with the route stage's layer adjustments (Metal2 0.65, Metal3 0.35, Metal4 and Metal5 0.15), the
incremental global route sees little capacity left where the route stage filled the cells, and sent the changed nets
round. A new 500 um net from a repair buffer into the FIFO's ``A_DIN[17]`` was routed at 0.49 pF, and the pin saw a
1.89 ns slew against 0.595 ns. With Metal2 0.3, Metal3 0.15, Metal4 and Metal5 0.05 for the ECO's global route
(``ECO_ROUTE_ADJUSTMENTS``), no rerouted net grew by more than 0.033 pF over the first round's extraction, and the
detailed router still came to 0 markers.

Sign-off of the signed database
-------------------------------

``signoff run signoff/kerikeri.toml -j 10 -D stage=eco_modes --record`` on the database and GDS of the flow of commit
499a01b, with ``make signoff-scripts`` beside it. The run took 57 minutes.

.. code-block:: text

   SIGNOFF FAIL kerikeri (not signed off): 23 passed; failed: parasitics; open: routing, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

   slack       setup/func and setup/capture at the slow corner: -0.077581 ns, lane 4 coder's bin_count[0] to done,
               2 of 27102 endpoints, 0.0915 ns in all; every hold, recovery and removal item passes
   electrical  slew at the slow corner in each mode: 4 pins, _166537_/A 2.597 ns and _166535_/Y 2.594 ns against
               2.507; no SRAM pin, no capacitance or fanout miss
   clocks      clock-pin slew 289.79 ps at the typical corner on 38 of 12826 pins; shift port skew 11.873 ns (slow),
               7.454 ns (typical), 5.071 ns (fast) against 1.2 ns
   routing     1 of 75090 signal nets open: net30376 (_142775_/A does not reach _142767_/A); no short
   parasitics  1 of 74820 loaded nets with partial parasitics at each corner: net30376
   lvs         1 open: net30376 in 2 pieces, the smaller with _142775_/A
   drc         passes; the 844 pad exit-length markers inside the pad cells are not counted

The open net: the setup repair in the func session swapped the inputs of the xnor ``_142775_`` (``RSZ-0043``), so
net30376 moved from its pin B to its pin A. The cell kept its master and place, which is all that the route session
compares, so the net's wire was not routed again and still ends on pin B. The repair sessions now run without pin
swaps.

The project's own checks on the same database: the scan shift simulation passes through all eight chains on the
final netlist and its three faulty runs fail; the stagger groups hold 26.4, 25.0, 23.4 and 25.2% of the flops, and
their smallest gap is 2.61 ns at the fast corner on the extraction scaled to that corner (the stagger report had
crashed on reading the extraction and passed once fixed, ``scripts/report_stagger.tcl``); the shift IR drop is
1.146% on VDD and 0.577% on VSS at 1.25 times 81.9 mW on the extraction; TopMetal2 spacing and the four-state check
pass; utilization is 63.3% against the floorplan check's band around 54%, which fails. The hold-buffer check counted
2,336 cells named ``hold`` (2.46%); the 591 scan delay cells, named ``eco_scan_delay``, add 0.62% (3.09% in all,
from the same script with ``HOLD_PREFIX=eco_scan_delay``), and the flow now names them ``hold_scan_delay``.

Run of the flow of commit c819b1a
---------------------------------

The second round again, on the same first-round database, with no pin swaps in its repair sessions, a
``sg13g2_buf_8`` after every standard-cell output whose slew stays over the 20% margin after ``repair_design``, and
its scan delay cells named ``hold_scan_delay``. From the stage's log:

.. code-block:: text

   func     as before, and 11 slow drivers buffered: _166535_/Y 2.591 ns, _167109_/Y 2.494 ns, _180078_/Y 2.490 ns,
            _156272_/Y 2.388 ns and 7 more between 2.056 and 2.362 ns, against a bound of 2.006 ns
            setup by sizing: 26 endpoints, 31 cells sized up; hold: 278 endpoints under 0.1 ns, 24 buffers
            after: setup -0.01 ns, hold +0.10 ns
   capture  -0.53 ns to -0.01 ns by 11 cells sized up; hold +0.10 ns
   shift    delay cells at 588 and then 3 scan data pins; hold +0.10 ns
   route    876 cells new, resized or moved; 1,732 nets unrouted; 146 nets guided by hand; 0 markers;
            antennas 11 nets, then 1, then 0; no signal net open
   after    extracted, C scaled: setup -0.08 ns on 1 endpoint (lane 4 coder's done flag), TNS -0.09 ns;
            hold +0.07 ns; no standard cell or SRAM pin over its slew or capacitance limit
   area     2.459 mm2 (cells and macros), 63%

Sign-off of that database
-------------------------

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_modes --record`` on the database and GDS of the flow of
commit c819b1a, with ``make signoff-scripts`` beside it.

.. code-block:: text

   SIGNOFF FAIL kerikeri (not signed off): 23 passed; failed: routing, lvs, parasitics, electrical; open: slack,
   clocks; not applicable: frozen, rebuilt, levels, faults, record

   slack       setup/func and setup/capture at the slow corner: -0.076891 ns, lane 4 coder's bin_count[0] to done,
               2 of 27102 endpoints, 0.0929 ns in all; every hold, recovery and removal item passes
   clocks      clock-pin slew 289.91 ps at the typical corner on 38 of 12826 pins; shift port skew 11.87 ns (slow),
               7.452 ns (typical), 5.07 ns (fast) against 1.2 ns
   electrical  every item passes; fails only "nothing fails under the pending row kerikeri:electrical"
   routing     every item passes; fails only on its pending row
   parasitics  every item passes; fails only on its pending row
   lvs         every item passes; fails only on its pending row
   drc         passes; the 844 pad exit-length markers inside the pad cells are not counted (3,531 s)

The four rows are removed from ``signoff/pending``. The own checks on the same database: the scan shift simulation
passes through all eight chains, and its three faulty runs fail; the stagger groups hold 26.4, 25.0, 23.4 and 25.2%
of the flops with a smallest gap of 2.61 ns at the fast corner on the extraction; the hold cells are 3.09% of the
cell area (2,929 cells, the scan delay cells now counted); the shift IR drop is 1.146% on VDD and 0.577% on VSS at
1.25 times 81.9 mW; TopMetal2 spacing and the four-state check pass; utilization, 63.3%, fails the floorplan check.
