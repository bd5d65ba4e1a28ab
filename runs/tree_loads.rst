Clock tree loads, spread nets and useful skew
============================================

Run: ``make eco-gds`` on the flow of commit 3741ffe (its tree stage that of commit 6f8a131), from the tree stage on
(synthesis to scan unchanged), the tree and global-route stages on 8 threads, the route and both ECO rounds on 14. The sign-off run of the flow of commit
c819b1a (``eco_modes.rst``) had left the clock-pin slew of 38 register clock pins over 150 ps at the typical corner,
a setup miss of -0.077 ns at lane 4's ``done`` flag, and 63.3% utilization. This record gives their causes, read from
that database and its tree-stage database, and the tree-stage and ECO changes that followed.

Causes
------

Dummy loads. The tree builder adds ``clkload`` cells (``sg13g2_buf_2``, ``_buf_8`` and ``_inv_1`` with no output
load) to even out the loads of a level. They stay where the builder first put the buffer that drives them, while
``flow/clock_placement.tcl`` moves every tree buffer to the centre of its loads, the dummy loads included. On the
tree-stage database 41 of the 838 dummy loads stood over 100 um from their drivers, up to 853 um, and the worst
typical-corner pin, ``u_core.u_context_store.context_grant[5]``, hung on a ``sg13g2_buf_8`` net whose dummy load
stood 730 um east of the driver:

.. code-block:: text

   net clknet_4_6_0_u_core.group_clock[2]_regs, driver at (822, 1142)
     clkload197                          sg13g2_buf_8      (1552, 1183)
     u_core.u_dispatch.lane_write_enable[5] ...            (645, 1297)
     u_core.u_context_store.context_grant[5] ...           (801, 809)

Spread nets and stretched branches. With the dummy loads beside their drivers, 32 register clock pins were still
over 0.2 ns of slew at the slow corner on the tree-stage database (placement parasitics, worst 0.378 ns at the FIFO's
``A_CLK``). Splitting the nets whose loads spread over 200 um into clusters left 12 of them with nets of one load
beside a buffer: the slow edge came in at the buffer's input. The builder's repeaters keep their places, and the
branch points they feed moved to their loads, so 22 nets driven by tree buffers carried a load slew over 0.25 ns, on
wires of 740 to 1,940 um half-perimeter, 10 of them with a single load.

Small trees. The builder splits every net at least once: 606 of its 829 nets got three buffers, so a clock gate with
three registers drove a root buffer and two leaf buffers, and registers behind a gate sat two buffer levels below it
where one serves.

Setup at lane 4's ``done`` flag. Its launch register ``bin_count[0]`` is clocked through a clock gate 0.91 ns after
the flag's own clock at the slow corner (4.50 against 3.59 ns). The registers without a clock gate are clocked 0.4 to
0.7 ns before the gated ones of the same group on the signed database (means at the slow corner), since the builder
gives them a tree of their own and balances the two coarsely:

.. code-block:: text

   group   ungated registers, mean   gated registers, mean (p10 to p90)
   0       190, 3.94 ns              3,200, 4.59 ns (4.18 to 5.23)
   1       175, 3.73 ns              3,031, 4.38 ns (4.03 to 4.96)
   2       255, 3.60 ns              2,746, 4.02 ns (3.80 to 4.35)
   3       121, 2.97 ns              2,700, 3.67 ns (3.44 to 4.30)

Fix
---

The tree stage (``flow/cts.tcl``, ``flow/clock_placement.tcl``):

- drives each small tree from its root buffer where a buffer's loads are leaf buffers with at most 8 sinks within
  120 um, and removes the leaves and their dummy loads (515 trees, 1,005 buffers);
- leaves the dummy loads out of each buffer's load centre and then puts each beside its driver;
- splits each tree net whose loads spread over 200 um (``CTS_SPLIT_REACH``) by halving along the longer side, with a
  copy of the buffer for each further cluster;
- repeats every branch longer than 250 um (``CTS_REPEAT_REACH``) with evenly spaced ``sg13g2_buf_8``.

The second ECO round (``flow/eco_repair.tcl``, func) puts a ``sg13g2_buf_2`` in front of the clock pin of the capture
register at each setup endpoint that sizing leaves under 0.1 ns, where the register's own paths keep 0.1 ns beyond
one such buffer's delay (0.12 ns) and its hold keeps the ECO's hold margin beyond it. On the first ECO round's
database of commit c819b1a this took the ``done`` flag from -0.013 to +0.10 ns with one buffer, and four other
endpoints under 0.1 ns got one each.

Tree stage
----------

From the stage's own log (placement parasitics, both corners in one session; setup is the output ports' mixed
reading of ``runs.rst`` note [7]; ``core_clk`` alone is -0.43 ns at the ``done`` flag in the last two columns):

.. code-block:: text

                                       c819b1a   dummy loads   + small trees   + spread nets and
                                                 beside         collapsed       long branches
                                                 drivers        (62cbbb6)       (6f8a131)
   tree buffers                        4,873     4,873          3,868           4,361
   dummy loads                         838       838            611             611
   clock pins over 0.2 ns, slow        -         -              32 (0.378 ns)   0
   setup after repair, WNS / TNS (ns)  -3.73 / -64.2  -3.76 / -65.2  -3.63 / -62.5  -3.82 / -63.8
   hold after repair (ns)              +0.05     +0.04          +0.05           +0.05
   cells and macros after repair       -         2.393 mm2      2.355 mm2       2.367 mm2

Trials
------

Each was judged on a tree-stage database with placement parasitics and not adopted.

.. code-block:: text

   trial                                        figures                                    cause
   delay the ungated registers' branch of each  setup TNS -65.0 to -80.8 ns, hold -0.03     the SRAM clock pins hang on
   group to the gated branch's mean (21         to -0.24 ns (lane 4 SRAM's A_DIN[0])      that branch, so the SRAMs
   sg13g2_buf_8 ahead of four branches)                                                   moved 0.3 to 0.7 ns later
   sg13g2_buf_4 for every leaf buffer (2,691)   area -0.024 mm2; hold -0.46 ns, TNS        weaker leaves on the long
                                                -3.63 ns; clock-pin slew 0.812 ns, slow    leaf nets
   spread nets split at 400 um, no repeaters    clock pins over 0.2 ns 32 to 12            slow edges at the copies'
                                                                                           inputs
   split at 200 um, branches repeated at 350 um clock pins over 0.2 ns 32 to 12            the same

Route and ECO
-------------

The route stage took 2,441 s. The detailed route ended with 7 markers, all Metal5 shorts of two nets with the supply
straps over SRAMs, and the antenna rounds took 189 nets, then 5, then none:

.. code-block:: text

   net30247   wire30248/X (sg13g2_buf_16) at (1364, 1675)  -> place22705/A at (1562, 2087), across the lane 2 SRAM
   _028938_   _113283_/Y (sg13g2_nand2_2) at (1570, 1270)  -> three gates at (1397 to 1421, 1383 to 1399), across the
                                                              top of the lane 3 SRAM

Each route runs west on Metal5 over the SRAM between its straps and turns there, where the straps run the full
width. The first ECO round unrouted and routed both nets again, with Metal5 over every SRAM taken out of its global
route (``flow/macro_keepout.tcl``), and they came back with the same 4 shorts at the same places, so the keep-out did
not reach them. The second round now gives each such net a buffer outside the SRAM's halo, at the corner that leads
the loads across the SRAM round it, and both nets routed clean.

From the second round's log (its first round's extraction, capacitance scaled as sign-off reads it):

.. code-block:: text

   clock    0 register clock pins over 150 ps at the typical corner, worst 94 ps (41, worst 299 ps, on the
            database of commit c819b1a)
   func     before: setup -0.49 ns, TNS -2.77 ns, hold +0.02 ns
            _028938_: 3 loads to a buffer at (1553.4, 1332.1), north-east of the lane 3 SRAM
            net30247: 1 load to a buffer at (1553.4, 1862.0), south-east of the lane 2 SRAM
            repair_design: 45 slew and 17 capacitance misses, 24 buffers; 24 SRAM pins and 15 slow drivers buffered
            setup by sizing: 18 endpoints, 22 cells sized up
            clock buffers for setup: 13, at lane 4 coder's done flag (+0.009 ns before) and margin[7], lane 4's
            predecessor_saved and 6 of its modeler's queue registers, lane 1's read_ranges[10] and [27], lane 3's
            read_shifts[3] and the context store's write_word[4]
            hold: 381 endpoints under 0.1 ns, 6 buffers
            after: setup +0.07 ns, hold +0.10 ns
   capture  before: setup +0.07 ns, hold +0.07 ns; after: hold +0.10 ns
   shift    before: hold -0.31 ns; delay cells at 660 scan data pins; after: hold +0.10 ns
   route    1,048 cells new, resized or moved; 2,082 nets unrouted; 198 nets guided by hand; markers 304, 21, 11, 0;
            antennas 8 nets, then none; no signal net open
   after    extracted, C scaled: setup +0.06 ns, TNS 0; hold +0.05 ns
   area     2.449 mm2 (cells and macros), 63%, against 2.459 mm2 on the database of commit c819b1a

Run without the keep-out
------------------------

The flow of commit 243778a takes the Metal5 keep-out out of both ECO rounds and reruns them on the same route. From the
second round's log:

.. code-block:: text

   clock    0 register clock pins over 150 ps at the typical corner, worst 94 ps
   func     before: setup -0.49 ns, TNS -2.83 ns, hold +0.02 ns; the same two nets led round their SRAMs
            repair_design: 45 slew and 13 capacitance misses, 24 buffers; 20 SRAM pins and 15 slow drivers buffered
            setup by sizing: 18 endpoints, 22 cells sized up; clock buffers for setup: 14
            hold: 380 endpoints under 0.1 ns, 6 buffers; after: setup +0.07 ns, hold +0.10 ns
   capture  after: setup +0.07 ns, hold +0.10 ns
   shift    delay cells at 658 scan data pins; after: hold +0.10 ns
   route    1,041 cells new, resized or moved; 2,067 nets unrouted; 196 nets guided by hand; markers 3,927 to 0;
            antennas 9 nets, then 1, then none
   after    extracted, C scaled: setup +0.06 ns, TNS 0; hold +0.05 ns; no SRAM pin over its limits
            slew 2.74 ns at wire30450/A and 2.64 ns at hold_scan_delay31449/A against 2.51 ns, on the net of
            u_core.u_dispatch.u_high_row.release_slot[0] (0.42 pF against 0.30 pF), which a new scan delay cell
            joined about 100 um from the driver and whose route came out 2,133 um long (Metal2 988 um, Metal3
            735 um, Metal4 384 um) for loads about 100 and 250 um away; fanout 10 at place24441/X, whose net took
            two antenna diodes in the route (sign-off counts diodes as capacitance, not as fanout)
   area     2.449 mm2 (cells and macros), 63%

Utilization
-----------

The floorplan sizes the core for 54% from the synthesized cells (1.189 mm2) and the SRAMs (0.910 mm2), which gives
the outline of RTL freeze (core 1,559 x 2,491 um, 3.882 mm2). The band of the floorplan check ends at 58%, so the
cells may grow to 1.342 mm2, 13% over synthesis, through the trees, the repairs and the hold cells. On the second ECO
round's database they take 1.539 mm2 (63.1% with the SRAMs, the floorplan check's figure), by name of the cells:

.. code-block:: text

   scan flops (sg13g2_sdfrbpq, the kit's only scan flop with a reset)   12,809   0.814 mm2
   synthesized logic                                                     42,391   0.394 mm2
   tree buffers and dummy loads                                          4,971    0.108 mm2
   placement and repair buffers (place, wire, fanout, max, rebuffer)     11,327   0.152 mm2
   hold and scan delay cells                                             3,114    0.051 mm2
   antenna diodes and the rest                                                    0.020 mm2

Three attempts at the tree and repair stages, judged where they act:

.. code-block:: text

   attempt                                      figure                                 outcome
   nets split at 1,000 um in place of 500 um     -0.058 mm2 at global route             adopted (wire_estimate.rst)
   small trees driven from their root buffer     -0.038 mm2 at the tree stage           adopted (above)
   sg13g2_buf_4 for every leaf buffer            -0.024 mm2 at the tree stage           not adopted: hold -0.46 ns,
                                                                                        clock-pin slew 0.812 ns

The two adopted take back 0.10 mm2, and the growth over synthesis is still 28%. The flops alone are 0.81 mm2 and
cannot shrink, so the band is out of reach within the outline of RTL freeze, which the limits hold as a goal.
The signed layout of the flow of commit 4722c91, whose global route reads the SRAMs from a view of its own and has
no overflow, takes 1.523 mm2 of cells, 62.7% (``global_route_model.rst``), 0.016 mm2 less than the layout of commit 6c67f4f;
the cells by name were not counted on it.

Sign-off
--------

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_modes --record`` on the database and GDS of the flow of commit
3741ffe, with ``make signoff-scripts`` beside it. The run took about an hour.

.. code-block:: text

   SIGNOFF FAIL kerikeri (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: frozen,
   rebuilt, levels, faults, record

   slack       every item passes: setup +0.063 ns in func at the slow corner (lane 4 coder's bin_count[3] to done),
               capture recovery +0.059 ns (rst_n), hold +0.049 ns at the fast corner (lane 4 SRAM's A_DIN[5]), shift
               hold +0.097 ns; fails only on "nothing fails under the pending row kerikeri:slack"
   clocks      clock-pin slew 93.586 ps at the typical corner, 0 of 12826 pins over; shift port skew 11.922 ns
               (slow), 7.494 ns (typical), 5.100 ns (fast) against 1.2 ns
   electrical  capacitance in every mode and corner on 10 pins, u_core.u_wavelet_v.u_even_buffer.u_macro/A_DOUT[48]
               134.5 fF and A_DOUT[44] 131.2 fF against 64 fF at the slow corner; slew and fanout pass
   routing, parasitics, lvs, antenna, drc (3,466 s), ir (VDD 0.635%, VSS 0.505% at 1 x): pass

The slack row is removed from ``signoff/pending``. The 10 SRAM pins face the context store's SRAM 21 um away, and
their loads stand east of it, with the buffers that the second round gave 7 of them, which legalization put at
x = 621 to 630 um beside the loads. The second round's global route had Metal5 over every SRAM kept out
(``flow/macro_keepout.tcl``), so the nets went round the context store instead of over it on Metal5; the run of
commit c819b1a, without the keep-out, had passed every SRAM pin. Since the keep-out did not move the two shorted
nets either, it is taken out of both ECO rounds, and ``electrical`` stands in ``signoff/pending`` until a run
without it.

The own checks on the same database: the scan shift simulation passes through all eight chains on the final netlist
and its three faulty runs fail; the stagger groups hold 26.4, 25.0, 23.4 and 25.2% of the flops, with a smallest gap
of 2.62 ns at the fast corner (group 2 to 3) on the extraction; the hold cells are 3.30% of the cell area (3,114
cells); the shift IR drop is 1.094% on VDD and 0.569% on VSS at 1.25 times 80.7 mW; TopMetal2 spacing and the
four-state check pass; utilization, 63.1%, fails the floorplan check. The hand-off views of the same database read
back with every check passing; the SPEF's 881 drivers without parasitics are the outputs of the 611 dummy loads and
of 228 unused SRAM data pins, which drive no net, and the 20 output pads' pad pins and 22 input ports, whose nets to
the bond pads the extraction does not reach.

Sign-off of the run without the keep-out
----------------------------------------

The same command on the database and GDS of the flow of commit 243778a, with ``make signoff-scripts`` beside it, and
the slack row removed from ``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN kerikeri (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

   slack       63 of 63 items pass: setup +0.062 ns in func at the slow corner (lane 4 coder's bin_count[3] to done),
               capture recovery +0.059 ns (rst_n), hold +0.051 ns at the fast corner (lane 4 SRAM's A_DIN[5]), shift
               hold +0.096 ns
   electrical  slew and capacitance in every mode on one net: release_slot[0]/Q 418.7 fF against 300 fF at the slow
               corner, wire30450/A 2.74 ns and hold_scan_delay31449/A 2.635 ns against 2.507 ns; every SRAM pin and
               every fanout passes
   clocks      clock-pin slew 93.586 ps at the typical corner, 0 of 12826 pins over; shift port skew 11.92 ns
               (slow), 7.49 ns (typical), 5.10 ns (fast) against 1.2 ns
   routing, parasitics, lvs, antenna, drc (3,568 s), ir (VDD 0.635%, VSS 0.505% at 1 x), power 90.2 mW: pass

The own checks on the same database: the scan shift simulation passes through all eight chains and its three faulty
runs fail; the stagger's smallest gap is 2.62 ns at the fast corner (group 2 to 3); the hold cells are 3.30% of the
cell area (3,110 cells); the shift IR drop is 1.094% on VDD and 0.569% on VSS at 1.25 times 80.7 mW; TopMetal2
spacing and the four-state check pass; utilization, 63.1%, fails the floorplan check.

The one electrical net is a fault of the second round's route: its pins lie within 250 um of each other south-west of
the FIFO, and its route came out 2,133 um long. A repair of such nets belongs in that round's route session, by
extraction of the changed nets after the detailed route and a buffer, or a reroute, where one is over its limits.

