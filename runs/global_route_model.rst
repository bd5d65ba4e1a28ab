Global-route overflow over the SRAMs
====================================

The signed flow of commit 6c67f4f (``group_clocks.rst``) ended its global route's first pass with 690 units of
overflow, which the detailed route cleared. This record locates that overflow, finds the rule of the global router
that puts most of it over the SRAMs, separates that from what the floorplan causes, gives a trial of two floorplan
and grid settings, and ends with a view of the SRAMs and a Metal4 setting with which the global-route stage ends its
first route, and every reroute after it, with no overflow, what stopped the first layout made with it in its second
ECO round, and the view's correction, with which the flow of commit 6fd3dc1 routed with no overflow and no marker and
passed sign-off's checks, while the scan shift simulation on its final netlist lost a bit at the head of chain 6, so
that the signed layout stays that of commit 6c67f4f.

How it was measured
-------------------

``make grt-trials`` runs ``scripts/grt_trial.tcl`` on the tree-stage database: the global-route stage's signal
layers, layer adjustments (0.65, 0.35, 0.15 and 0.15 on Metal2 to Metal5) and pad keep-out, without the stage's
SRAM-pin diodes and without timing, 2 threads each, nothing written back; the trials named ``metal4_free`` use the
same adjustments with no reserve on Metal4. ``scripts/grt_overflow.py`` sums the
congestion report by SRAM (a grid cell within one cell of an SRAM's box belongs to it) and by direction. The probe
runs route one two-pin net alone, so that each grid cell's use is the router's blockage model, and print the Metal4
and Metal5 use of the cells along a row; some replace the packer's SRAM by a copy of its view with only some of its
shapes, or with single obstruction bars, and some give every SRAM the global-route stage's view of it (below).
``scripts/metal5_crossings.tcl`` counts the signed database's Metal5
signal wires that cross a line over an SRAM, and ``scripts/crossing_nets.tcl`` sorts the nets that the report names
in a box by their ends.

Where the overflow lay
----------------------

On the tree-stage database of the flow of commit 6c67f4f, 10 rounds as the stage ran them (the report's units;
the stage's own log reads 690 for the same route with its diodes):

.. code-block:: text

   grt_overflow: 475 grid cells, 621 units, 420 in cells of no capacity
     u_core.u_packer.u_fifo.u_macro (R270) horizontal: 172 units, 148 at no capacity; columns x = 1807.2 um: 43, x = 1857.6 um: 38, x = 1814.4 um: 25
     u_core.u_packer.u_fifo.u_macro (R270) vertical: 92 units, 79 at no capacity
     u_core.u_context_store.u_memory.u_macro (R90) horizontal: 78 units, 49 at no capacity; columns x = 561.6 um: 32, ...
     open core (-) vertical: 74 units, 0 at no capacity
     u_core.u_wavelet_v.u_even_buffer.u_macro (R90) horizontal: 51 units, 38 at no capacity; columns x = 417.6 um: 33, ...
     u_core.u_lane\[3\].u_coder_lane.u_slots.u_macro (MX) vertical: 32 units, 31 at no capacity
     u_core.u_lane\[3\].u_coder_lane.u_slots.u_macro (MX) horizontal: 30 units, 23 at no capacity
     u_core.u_lane\[2\].u_coder_lane.u_slots.u_macro (R0) horizontal: 25 units, 16 at no capacity
     open core (-) horizontal: 20 units, 0 at no capacity
     (the rest under 20 units each)

527 of the 621 units lie over SRAMs, most in cells that the router gives no capacity at all.

The router's model of Metal5 over an SRAM
-----------------------------------------

The probe's Metal5 use, in tracks of 17 per grid cell, with the 0.15 adjustment alone taking 3:

=====================================================================  ==================================
row                                                                    Metal5 use of 17
=====================================================================  ==================================
open core                                                              3; 5 at the TopMetal1 strap columns
over the upper line buffer (R90), y = 2184 um                          12 to 17 in every cell
over the packer's SRAM (R270) as placed, y = 1500 um                   17 in every cell
same row, the packer's SRAM removed from the copy in memory            3; 10 to 12 at its stack columns
the packer's SRAM moved into open rows at (1000, 1400) um, R0,         17 in most cells, 11 or 12 in a few
y = 1450 um
the same, R270                                                         11 or 12 in every cell
=====================================================================  ==================================

The detailed router does use that Metal5: on the signed database, 88 Metal5 signal wires cross x = 1811 um over the
packer's SRAM (y = 1300 to 1900 um), 57 cross x = 421.2 um over the upper line buffer (y = 2100 to 2800 um) and 66
cross x = 561.6 um over the context store, with DRC clean.

An earlier version of this record also listed the packer's SRAM "with every shape of its view deleted" at 17, and
concluded that the view's shapes did not cause the blockage. That probe deleted nothing: the kit's views are read
as frozen masters, on which ``dbBox_destroy`` leaves every shape in place without an error (2,495 obstructions before
and after, checked in a session of its own). The probes below replace the SRAM by a new master instead, a copy of
its view with only some of its shapes, placed as a new instance in the same place and orientation
(``TRIAL_VIEW``).

Which shapes take Metal5
------------------------

The packer's SRAM as placed (R270), on copies of its view, along y = 1500 um over it (Metal4 of 15 and Metal5 of 17
tracks; the adjustments alone take 3 of each):

==========================================================  ======================  ===============================
copy of the view                                            Metal4                  Metal5
==========================================================  ======================  ===============================
every shape (the control)                                   15 in every cell        17 in every cell
no obstructions (pins alone)                                15 in most cells        3; 10 to 12 at the stack columns
no supply pins                                              15 in every cell        17 in every cell
signal pins alone                                           3 to 5; 9 or 10 in a    3; 10 to 12 at the stack columns
                                                            few
every pin, obstructions on Metal1 to Metal3 alone           15 in most cells        3; 10 to 12 at the stack columns
==========================================================  ======================  ===============================

The Metal4 obstructions alone take Metal5. The view has 113 of them, 3.9 um wide strips across the whole short side
and short links between them, and no shape on Metal5. Single bars in a copy that holds the signal pins and one
obstruction, with the SRAM moved into open rows at (1000, 1400) um as R0, read along y = 1450 um (on the bar) and
y = 1420 um:

==========================================================  =========================================================
obstruction in the copy                                     what the router takes
==========================================================  =========================================================
Metal4, 4 x 120 um upright (x = 1020 to 1024 um)            Metal4: 10 tracks in the two cells under it; Metal5: all 17 tracks of
                                                            that column of cells, on both rows
Metal4, 180 x 4 um across (y = 1448 to 1452 um)             Metal4: 15 of 15 along it; Metal5: 14 of 17 along it
Metal3, 4 x 120 um upright                                  Metal3: 17 of 17 in that column; Metal4 and Metal5: none
Metal3, 180 x 4 um across                                   Metal3: 15 of 17 along it; Metal4 and Metal5: none
==========================================================  =========================================================

A Metal4 obstruction drawn into the block itself, not into a macro's view (x = 1000 to 1100 um, y = 2182 to 2186 um
in the open core), takes Metal4 alone, with Metal5 at 3 to 5. The router therefore takes each Metal4 obstruction of
a macro's view as an obstruction on Metal5 as well, and an obstruction on Metal3 as Metal3 alone. Over a turned SRAM
the Metal4 strips run east to west and leave Metal5 no track; over a lane SRAM they stand 8.84 um apart, closer than
a grid cell (7.2 um), and take Metal5 in every column. Why the router does so is not in its messages; the rule is
read here from its figures.

The view that the global-route stage routes on
-----------------------------------------------

``flow/sram_route_view.tcl`` gives the global router a view of the SRAMs that takes Metal4 as the detailed router
does and leaves Metal5 free. For the stage's session it writes copies of the kit's LEF files without the Metal4
obstructions, and of the kit's Liberty files, all under the name ``ROUTE_VIEW_`` and the kit's, into the stage's
folder; reads them; moves each SRAM onto its copy with ``swapMaster``; and draws each of the 1,298 Metal4
obstructions (113, 105 or 201 a view, at the instance's orientation) into the block as a routing obstruction of its
own, which takes Metal4 alone. Before the stage writes its database it moves every SRAM back onto the kit's view,
removes those obstructions and the libraries of the copies, and checks that no instance is left on a copy. Timing
is the same on the copies: the three worst paths from the packer's SRAM read the same slack before, on and after
them (0.87, 0.87 and 0.88 ns at the slow corner). Every later stage, sign-off and the GDS see only the kit's views.
The setting ``SRAM_ROUTE_VIEW`` (``metal4_blockages``, or ``kit``, the signed flow's way and the default) chooses
it, and ``TRIAL_ROUTE_VIEW`` gives the trials the same view.

Causes in the floorplan
-----------------------

Which nets must cross an SRAM follows from the floorplan:

- The context store stood 20 um east of the upper line buffer, in front of the line buffer's pins from
  y = 2426 um to the top of the core. The halos leave no rows in that gap, so the line buffer's tie cells and read
  buffers sat east of the context store (x = 618 um): of the 95 nets that the report names in the overflowing
  cells over the two SRAMs, 78 join a line-buffer pin to a cell east of the context store, 47 of them tie nets.
- The turned SRAMs' grid stacked vias from every Metal4 supply pin to every TopMetal1 strap crossing it, two or
  three columns a net. Each stack lands a 4.0 um wide array on Metal5, the only layer across the SRAM. With the
  stacks deleted from the copy in memory, the overflow fell from 621 to 418 units, and over the packer's SRAM the
  horizontal overflow from 172 to 49.
- The router stopped at 10 rounds. With 50 rounds, and nothing else changed, 339 units were left (10 minutes 7 s of routing),
  5 in the open core and the rest over the context store (175), the upper line buffer (86) and the packer's SRAM
  (72); with the stacks deleted too, 163.

Trial: the context store at the channel and one stack column a net
-------------------------------------------------------------------

Two settings of the flow, both off in the signed layout, take on the first two causes:

- ``CONTEXT_STORE_SIDE = channel`` (``flow/macros.tcl``) keeps the context store's orientation, pins east towards
  the dispatcher, and pushes it east to the lane column's channel (x = 639.4 to 758.1 um, 80 um from the lane
  buffers). That leaves a band of rows 170 um wide in front of the upper line buffer's pins.
- ``TURNED_SRAM_STACKS = one_column`` (``flow/pdn.tcl``) keeps each supply net's stacks over a turned SRAM on one
  TopMetal1 strap column, the one farthest from the pins, so that every Metal4 supply pin keeps a stack; 1,200 vias
  on the other columns go.

With both, the flow ran from the floorplan to the global route in a build folder of its own, 8 threads, with the
stage's 10 rounds. Its floorplan database and the one that this commit's flow builds with the two settings write the
same DEF, as do the signed flow's and this commit's with the settings off; with them off, this commit's global-route
stage, run on the signed flow's tree-stage database, writes the signed flow's guides, congestion report and database byte for
byte, so that every later stage of the signed flow, up to its GDS, stays as it was. The floorplan check passed on its scan-stitched database. Against the signed
flow's own logs:

=====================================  =========================  =========================
stage figure                           signed flow                trial
=====================================  =========================  =========================
placement, worst setup slack, TNS      -4.10 ns, -639.0 ns        -3.50 ns, -139.8 ns
tree stage, worst setup slack          -0.87 ns                   +0.91 ns
first global route, overflow           690 (Metal2 to Metal5:     580 (74, 30, 297, 179)
                                       48, 43, 230, 369)
global route after repair, setup       -1.04 ns, TNS -1.76 ns     -0.76 ns, TNS -2.04 ns
global route after repair, hold        -0.33 ns                   -0.52 ns
=====================================  =========================  =========================

The report's 631 units of the trial's first route lay over the packer's SRAM (146 vertical, 138 horizontal), in the
open core (160, 148 of them vertical, in the packer channel at the north and south ends of the packer's SRAM), over lane 2's and lane 3's east ends (125 and 38) and
over the upper line buffer (24); none over the context store. The overflow moved east more than it went.

Global route alone on the trial's tree-stage database, without the stage's SRAM-pin diodes: 50 rounds left 40 units,
all over the packer's SRAM, in 9 minutes 41 s; 100 rounds left 9, in 21 minutes 25 s.

The stage with 50 rounds (``ROUTE_ROUNDS = 50``), diodes included, ended its first route with 122 units (105 over the
packer's SRAM) after 16 minutes, but those rounds had led nets far round the SRAMs. Before repair the stage read:

.. code-block:: text

   == at global route, before repair
   worst slack max -6.84
   worst slack min -3.68
   tns max -1256.71
   u_core.u_lane[4].u_coder_lane.u_slots.u_macro/A_DIN[27]    0.60    7.00   -6.41 (VIOLATED)

against -3.90 ns, -0.58 ns and -322.8 ns at 10 rounds. The repair that follows reroutes each net that it changes
with the router's rounds over the whole grid: ``repair_design`` stayed in its first iteration for about 20 minutes, and,
in a second run with its reroutes at 10 rounds (``ROUTE_REPAIR_ROUNDS``, a setting that equals ``ROUTE_ROUNDS`` in the
signed flow), for over 15; a stack trace showed it in ``FastRouteCore::run`` under ``updateDirtyRoutes`` and
``RepairDesign::makeRepeater``. Both runs were stopped.

With the stage's 10 rounds, the pair was then carried on in the same build folder, from this commit's flow
(``make eco-gds CONTEXT_STORE_SIDE=channel TURNED_SRAM_STACKS=one_column``, commit bb291d6). Placement and the tree
stage came out as before, and the global route gave the same 580 units and figures. Each stage's own figures, against
the signed flow's (the route stage reads both corners in one session; the ECO rounds read the extraction, the second
round scaled to sign-off's corner capacitance):

=============================================  ==========================  ==========================
stage                                          signed flow                 trial
=============================================  ==========================  ==========================
detailed route: setup, hold, TNS               -3.01, -0.35, -51.10 ns     -3.13, -0.37, -52.93 ns
detailed route: markers, run time              7, 38 minutes               11, 50.5 minutes
first ECO round, after: setup, hold, TNS       -0.08, +0.05, -0.08 ns      +0.21, -0.05, 0.00 ns
second ECO round, after: setup, hold, TNS      +0.06, +0.05, 0.00 ns       -0.01, +0.07, -0.01 ns
second ECO round: markers                      0                           0
cell and SRAM area                             2.449 mm2                   2.437 mm2
=============================================  ==========================  ==========================

On its second ECO round's database, ``signoff run signoff/kerikeri.toml --only grid,routing,placement,macros -j 4
-D stage=eco_modes`` passed all four checks (grid 11 of 11 items, every supply net in one piece with the thinned
stacks; routing 5 of 5; placement 3 of 3; macros 15 of 15), with 1.528 mm2 of cells (signed layout 1.539 mm2). The
rest of sign-off, among it timing, DRC, LVS and the static IR drop with fewer stacks, and the own checks were not run
on it.

Not adopted in this record. At the stage's 10 rounds the pair moves the overflow to the packer's SRAM, the packer
channel and lane 2's east end rather than removing it (690 to 580 units), and the rounds that remove it lead nets
round the SRAMs at a cost in timing and run time that the stage's repair did not take up. The pair closes the routed
layout as far as the flow's own timing reads it, 0.01 ns short of setup. The signed layout keeps ``line_buffer`` and
``every_column``, and its first global route kept its 690 units, which its detailed route cleared. The view and
the Metal4 setting below remove the overflow without the pair, which stays off.

Routes on the route view
------------------------

``make grt-trials``, on the tree-stage database of the signed flow, without the stage's diodes (the router's own
table, its wire length and its run time on 2 threads):

==============================  ==========  ==============  =======================  ==========  ===========  ========
trial                           view        Metal4 reserve  rounds                   overflow    wire         time
==============================  ==========  ==============  =======================  ==========  ===========  ========
``as_built``                    kit         0.15            10                       621         7.409 m      2:15
``as_built_50``                 kit         0.15            50                       339         8.028 m      17:19
``kit_metal4_free``             kit         0               10                       193         7.097 m      1:18
``route_view``                  route view  0.15            10                       257         7.300 m      1:39
``route_view_50``               route view  0.15            50, none left after 21   0           7.566 m      3:45
``route_view_metal4_free``      route view  0               10                       2           6.962 m      0:49
``route_view_metal4_free_50``   route view  0               50, none left after 11   0           6.981 m      1:01
==============================  ==========  ==============  =======================  ==========  ===========  ========

On the kit's views, freeing Metal4 leaves 193 units, 171 of them horizontal over the three turned SRAMs: the rule
above. On the route view, the 257 units at 10 rounds and the signed adjustments are all but 3 vertical, over the
lane 3 and lane 2 SRAMs (91 and 60 units; lane 3's within 40 um of its pin edge) and along the packer's SRAM (89).
They belong to nets that run north and south beside the SRAM pairs, where the channels past them are the only
vertical way: of the five nets named most often over lane 3, four join cells east of the lane 3 and 4 SRAM pair
(x = 1578 to 1851 um, y = 1030 to 1223 um) to cells 480 to 720 um north of them, and one is a clock net across the
pair. The trial's map of its grid cells (``scripts/grt_vertical_map.py``, Metal2 and Metal4 together, the
router's blockages counted as use) reads, in the band between the lane 2 and 3 SRAMs (y = 1320 to 1860 um), 79 to
87% of the vertical capacity used west of the lane SRAMs (x = 720 to 840 um), 79 to 95% east of them up to the
packer's SRAM (x = 1520 to 1800 um) and 58 to 84% over the lanes' logic between. With the overflow cleared in 21
rounds (``route_view_50``), Metal4 carried 33% of its capacity and Metal2 56%. Metal4's 15% reserve, kept to
shorten the detailed route, is thus what the vertical overflow lacks: with it the 21 rounds that clear the overflow
led nets round the SRAM pairs (0.27 m more wire than at 10 rounds), without it 11 rounds clear it and the wire is
0.43 m shorter than in the signed flow's trial (``as_built``). The stage was therefore run on the route view with no
reserve on Metal4 (``ROUTE_ADJUSTMENTS``) and up to 50 rounds (``ROUTE_ROUNDS``), which the router ends once no
overflow is left.

The global-route stage with its diodes and timing, on 8 threads, against the signed flow's own log:

=======================================  ===============================  ===============================  ===============================
stage figure                             signed flow (kit, 0.15, 10)      route view, Metal4 0.15, 50      route view, Metal4 0, 50
=======================================  ===============================  ===============================  ===============================
first route: overflow                    690                              0                                0
first route: wire, router's time         7.463 m, 1:52                    7.595 m, 4:21                    7.017 m, 2:03
before repair: setup, hold, TNS          -4.12, -0.49, -213.0 ns          -3.93, -1.30, -533.7 ns          -4.09, -0.07, -120.5 ns
reroutes of the repairs                  690 units left (GRT-0115)        no overflow                      no overflow
after repair: setup, hold, TNS           -1.04, -0.33, -1.76 ns           -1.33, -1.28, -1.81 ns           -0.32, -0.10, -0.34 ns
stage time                               about 500 s                      828 s                            326 s
=======================================  ===============================  ===============================  ===============================

The middle run kept the signed flow's Metal4 reserve. Its 50 rounds had led clock nets round the SRAM pairs. Summed
over each net's guide boxes (their long sides; ``scripts/guide_lengths.py``, with the middle run's guides read
before its build folder was used again) against the signed flow's guides, the clock nets' guides grew from
1,083.7 to 1,102.1 mm; that of ``clknet_3_5_0_u_core.group_clock[0]`` from 1.86 to 4.65 mm, and the next eleven by
1.58 to 2.38 mm each. With Metal4 free they came to 1,025.7 mm, and no clock net's guide grew by more than 0.54 mm.
The middle run's route took 60 minutes and left 33 router markers, and the first ECO round found 3,357 hold endpoints (worst
-1.60 ns, at ``u_core.u_lane[1].u_coder_lane.u_buffer.info_precincts[2]``) and put in 905 hold buffers, where the
signed flow's found 217 and put in 239. That round then stopped on its own check: a net of the router's report,
``u_core.u_context_store.u_memory.write_data\[2\]``, was not found in the database, since ``flow/eco.tcl`` read the
report's line as a Tcl list, which takes the backslashes out of an escaped name. It now reads the names as the report
writes them, as does the second round's detour of shorted nets (``flow/eco_repair.tcl``).

The run with Metal4 free, carried on in the same build folder, against the signed flow's own logs; its settings
are those of ``make eco-gds SRAM_ROUTE_VIEW=metal4_blockages ROUTE_ROUNDS=50 ROUTE_ADJUSTMENTS="Metal2 0.65 Metal3
0.35 Metal4 0.0 Metal5 0.15"`` (they were set in ``flow/config.mk`` for the run):

=============================================  ==========================  ==========================
stage                                          signed flow                 route view, Metal4 free
=============================================  ==========================  ==========================
detailed route: setup, hold, TNS               -3.01, -0.35, -51.10 ns     -3.01, -0.35, -51.10 ns
detailed route: markers, run time              7, 38 minutes               74, 94 minutes
first ECO round: hold endpoints, buffers       217, 239                    215, 215
first ECO round, after: setup, hold, TNS       -0.08, +0.05, -0.08 ns      +0.09, +0.05, 0.00 ns
first ECO round: markers, cell and SRAM area   4, 2.432 mm2                26, 2.416 mm2
second ECO round                               0 markers, +0.06 ns         stopped before its repairs
=============================================  ==========================  ==========================

The route stage's setup and TNS are the output ports' group, whose forwarded clock takes a mix of both corners'
latencies in that session, and its hold is ``u_core.u_packer.store_data[8]``, in both runs. Every marker of the
detailed route, and every one left by the first ECO round, lies on one net, ``net30230``: the select line that
``wire30231`` at (899.5, 2186.8) um, north of the lane 1 SRAM's west end, drives to the group-clock
muxes at (1251, 1733) and (1250, 1832) um, south of the lane 1 and 2 SRAM pair. Its guide ran east on Metal5 along
the lane 1 SRAM's pin edge (y = 2145.6 to 2152.8 um, x = 900 to 1202 um) and then south on Metal4 across both SRAMs
(x = 1195.2 to 1202.4 um, y = 1828.8 to 2152.8 um). The route view takes Metal4 as the views' obstructions and
supply pins draw it: along y = 1950 and 2100 um over the lane 2 and 1 SRAMs (x = 1180 to 1220 um) the probe reads
14 of 15 Metal4 tracks used in four of seven cells, where the kit's views read 15 of 15 in every cell
(``probe_route_view``, ``probe_keep``). ``scripts/guide_metal4_over_srams.py`` counted, in this record's first
reading, the nets whose guide box on Metal4 has its centre inside an SRAM and reaches more than 40 um into it: 13 in
the signed flow's global-route stage and 14 in this run. Most of those boxes lie in the grid cells across the lane
SRAMs' ends, which have free tracks beside the SRAM; the script now counts a box only where it lies inside the SRAM
along its long side: 5 nets in the signed flow's stage (over the lane 2 and 3 SRAMs) and 1 in this run,
``net30230`` (below). Its three runs in the route stage left
17, 34 and 51 Metal5 shorts of that net with the supply straps over the pair, and the first ECO round 18. On the
kit's views Metal5 along that pin edge is taken too. The second ECO round's detour, which puts a buffer at a corner of the SRAM that a shorted net
crosses, found no corner of the lane 2 SRAM that leads round it, since its pair partner stands against it
(``eco: no corner of u_core.u_lane\[2\].u_coder_lane.u_slots.u_macro leads net30230 round it``), and stopped. Sign-off
was not run on this layout.

The Metal5 shorts with the straps over the lane pairs that earlier routes of the signed flow left (``runs.rst``,
notes [13], [19] and [26]) look the same; whether their nets had such guides was not read.

Not adopted then: the signed layout of commit 6c67f4f kept the kit's views, Metal4 at 0.15 and 10 rounds, and its
first global route its 690 units. With those settings, the flow of commit 0f1b99c, with the ECO rounds' new reading
of net names, rebuilt the signed global-route stage, both ECO rounds and the GDS byte for byte (the SPEF files' dates
apart). The next section finds why the route view left a track across the lane SRAMs.

The route view's gaps, and the layout made with it
--------------------------------------------------

The lane SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``) cover Metal4 with upright strips that alternate between
obstructions and supply pins (``VDD!``, ``VSS!``), 0.26 um apart: along the view's middle, 160 such gaps and no
other. On the kit's view the router reads every Metal4 track over the SRAM as used. On the route view the
obstructions are the block's own, drawn where the view had them, and the router reads a track as free where a wire
fits between two rectangles without its spacing: in some 7.2 um grid cells over the lane SRAMs 14 of 15 tracks
used. ``net30230``'s guide crossed the lane 1 and 2 pair on such a track (x = 1195.2 to 1202.4 um: obstruction,
``VDD!`` pin, obstruction, 0.26 um apart), and the detailed router, which keeps the spacing, found none there.

Fix, in ``flow/sram_route_view.tcl``: each obstruction drawn into the block is widened by Metal4's minimum spacing
(0.21 um) on every side, within the SRAM's box, which closes the 0.26 um gaps. The trial ``rv_bloat_free_50``
(``scripts/grt_trial.tcl`` with ``TRIAL_ROUTE_VIEW=metal4_blockages``, Metal4 free, 50 rounds, ``TRIAL_MAP=1``, on 6
threads, in a build folder of its own) ended with no overflow and 6.992 m of wire (6.981 m without the widening);
the cells at x = 1195.2 um over the lane 2 SRAM read 15 of 15 Metal4 tracks used, and
``scripts/guide_metal4_over_srams.py`` counts no net across an SRAM. The route-view rows of the trial table above were
run before the widening, with commit a773efe; ``make grt-trials`` now runs those trials on the widened view.

Second, in ``flow/eco_repair.tcl``: where no corner of the SRAM that a shorted net crosses leads it round, the
second ECO round's detour takes the SRAMs that stand less than two offsets (24 um) apart as one box and tries its
corners, each leg clear of every SRAM as either of its two L shapes. The first pass is unchanged, so the flow with
the kit's views repeats its detours. On the first route-view layout above (its first ECO round kept), this round
led nine shorted nets round the lane 1 and 2 pair, at (826.6, 1862.0) and (826.6, 2162.4) um, and ended with
0 markers, setup +0.09 ns and hold +0.09 ns on its extraction, 2.431 mm2; sign-off was not run on it.

The flow with both fixes and the settings on (``SRAM_ROUTE_VIEW = metal4_blockages``, Metal4 0.0, 50 rounds), from
the signed flow's tree stage, whose inputs are unchanged, against the signed flow of commit 6c67f4f (the stages' own
logs; ECO figures on the rounds' own extraction):

=============================================  ==========================  ==========================
stage                                          signed flow (6c67f4f)       route view, widened
=============================================  ==========================  ==========================
first route: overflow, wire                    690, 7.463 m                0, 7.034 m
reroutes of the repairs                        690 units left (GRT-0115)   no overflow
global route after repair: setup, hold, TNS    -1.04, -0.33, -1.76 ns      -0.32, -0.23, -0.43 ns
global-route stage, cell and SRAM area         2.426 mm2                   2.411 mm2
detailed route: markers, wire, run time        7, 5.831 m, 38 minutes      0, 5.443 m, 55 minutes
detailed route: cell and SRAM area             2.428 mm2                   2.412 mm2
first ECO round: hold endpoints, buffers       217, 239                    278, 298
first ECO round, after: setup, hold, TNS       -0.08, +0.05, -0.08 ns      +0.14, +0.05, 0.00 ns
first ECO round: markers, cell and SRAM area   4, 2.432 mm2                0, 2.417 mm2
second ECO round: setup, hold, TNS             +0.06, +0.05, 0.00 ns       +0.10, +0.06, 0.00 ns
second ECO round: markers, cell and SRAM area  0, 2.449 mm2                0, 2.433 mm2
second ECO round: run time                     21 minutes                  64 minutes, two passes
=============================================  ==========================  ==========================

The second ECO round took three runs on this layout. With the setup margin of the earlier stages (0 ns) its repair
left ``u_core.u_context_store.write_word[4]`` at +0.06 ns; the round's useful skew did not take it, since its hold
slack (0.19 ns) was under the clock buffer's step and the hold margin, and its route took it to -0.04 ns on the
round's extraction. Sign-off, run on that database in a build folder of its own with ``-j 3`` and stopped with 14
checks not ended (DRC, routing, clocks and IR among them), read the same: setup -0.042 ns in func and capture at the slow corner,
that endpoint alone; and the FIFO's ``A_DIN[16]`` at 0.729 ns of slew against 0.595 ns, every mode and corner. Its
lock check could not compare there; LVS, grid, antenna, crossings, equivalence, placement, coverage, bench,
parasitics and corners passed. With its sizing held to a 0.1 ns setup margin (``ECO_SETUP_MARGIN``) the repair left
every endpoint at +0.10 ns or more, and the route took ``u_core.u_lane[1].u_coder_lane.u_coder.read_ranges[27]``
to -0.02 ns. The round's second pass (``ECO_PASSES``), on the first pass's routed database and extraction, resized 10
cells, buffered 2 SRAM pins (the FIFO's ``A_DIN[16]`` among them, at 0.724 ns), delayed one capture clock, put in one
hold buffer and 12 scan delay cells, rerouted 74 nets and ended at +0.10 ns setup and +0.06 ns hold. A pass starts
only on a setup or hold miss in func: a slew miss alone would not start one.

Sign-off and the own checks on that database, beside each other, in the repository's build folder
(``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_modes --record`` and ``make signoff-scripts``, flow of
commit 6fd3dc1): SIGNOFF PASS, 29 checks passed (frozen, rebuilt, levels, faults and
record not applicable, the last since the run wrote the row; DRC took 4,095 s). The row it wrote to
``runs/signoff.csv`` was not kept, since the layout was not adopted. Setup +0.100 ns at the slow corner in func and capture
(``u_core.u_lane[4].u_coder_lane.u_coder.margin[6]``), hold +0.060 ns at the fast corner (the context store SRAM's
``A_DIN[2]``), shift hold +0.100 ns and recovery +0.214 ns. The own checks: the floorplan check fails on utilization,
62.7% (1.523 mm2 of cells, against 1.539 mm2 in the signed layout), as before; the stagger, hold-buffer, IR drop,
TopMetal2 and four-state checks pass; and the scan shift simulation on the final netlist fails, where it passes on the
signed layout: chain 6 mismatched from cycle 1617 on (50 mismatches, where the run stops counting), and the other
seven chains matched. The cause, read from the two netlists and the simulation's delays: chain 6's head, ``scan_head_6``, launches on the falling edge of the undelayed clock, and its first flop,
``u_core.u_sensor_rx.u_fifo.storage[25]``, samples on group 3's rising edge, 23.4 ns after group 0's in the
simulation (39 delay cells of 0.6 ns). Between them the signed layout has six delay cells, five from the tree
stage and ``hold_scan_delay31413`` from the second ECO round's scan-pin repair, which found that pin under its
0.1 ns hold margin; the route view's layout has the tree stage's five, the pin being over the margin there. In the
simulation the head's bit then arrives 20 + 0.1 + 5 x 0.6 = 23.1 ns into the cycle, before group 3's edge, so that
the first flop takes it one edge early; six cells bring it at 23.7 ns. OpenROAD's timer, with the slow corner alone, reads that path's hold at +0.263 ns, so the miss lies in the
simulation's delay model (no wire or gate delay, 0.1 ns from clock to output), which
``tests/scan/README.rst`` already names as what keeps chains 6 and 7 in step. The check stays as it is, and the
layout was not adopted: the flow's defaults are back to the kit's views, Metal4 0.15, 10 rounds, a setup margin of
0 ns and one pass in the second ECO round (commit 3b572ca), with which the flow rebuilt the signed global-route
stage, both ECO rounds and the GDS byte for byte, the SPEF files' dates apart. Not done: a scan-pin hold margin at the chain heads that covers
the simulation's model, or a simulation with the extracted delays; either would come before the route view is
taken up again.

The chain heads' margin, and the layout adopted
-----------------------------------------------

The race that the simulation showed, read with OpenROAD's timer on the final databases in shift mode, one
corner alone, on the stage's extraction scaled to the corner (``flow/constraints/shift.sdc``, paths from
``scan_head_0`` to ``scan_head_7``). Only the heads of chains 6 and 7 come within a nanosecond of a miss, both at the
slow corner; at the fast corner every head link has 11.5 ns or more, since group 3's delay line is then less than
half a period long. At the slow corner ``scan_head_6``'s clock pin sees the falling edge 5.07 ns late and its first
flop's the rising edge 28.19 ns late, so that group 3 samples 3.11 ns after the head launches, and the link between
them is a chain of delay cells of 0.53 to 0.57 ns each:

=====================================  ========================  ========================  ========================
chain head link                        signed layout (6c67f4f)   route view (6fd3dc1)      route view, head margin
=====================================  ========================  ========================  ========================
``scan_head_6`` to ``storage[25]``     +0.534 ns, 6 delay cells  +0.263 ns, 5 delay cells  +0.841 ns, 6 delay cells
``scan_head_7`` to ``even_word[60]``   +0.441 ns, 10             +0.628 ns, 10             +0.627 ns, 10
=====================================  ========================  ========================  ========================

(``storage[25]`` is ``u_core.u_sensor_rx.u_fifo.storage[25]``, ``even_word[60]`` is ``u_core.u_wavelet_v.even_word[60]``.)
The simulation's model needs six delay cells on chain 6's link (20 + 0.1 + 6 x 0.6 = 23.7 ns, after group 3's edge
at 23.4 ns), and the timer gives each further cell about 0.55 ns. The fix is in the design, not in the
check: the second ECO round now holds the link from each chain head to its first flop to its own hold margin,
``ECO_HEAD_HOLD_MARGIN`` = 0.6 ns, one delay cell more than ``ECO_HOLD_MARGIN`` (0.1 ns) of the other scan data
pins, and puts a delay cell at the first flop's ``SCD`` pin where a link is under it (``flow/eco_repair.tcl``). In
the round's own session the links read +0.265 ns (chain 6, five delay cells) and +0.101 ns (chain 7, nine) before
its repair in shift, and each took one delay cell; on the route view's layout before, chain 7's link, then just under
0.1 ns, had taken its tenth cell from the 0.1 ns margin, and chain 6's none.

With the route view's settings on again (``SRAM_ROUTE_VIEW = metal4_blockages``, Metal4 0.0, 50 rounds, the second
ECO round at a 0.1 ns setup margin in up to two passes) and the head margin, the flow of commit 4722c91 kept the
route view's stages to the first ECO round (inputs unchanged) and ran the second ECO round and the GDS again:
2,367 s for the round on 14 threads, 378 s for the GDS. Its first pass put 571 scan delay cells in, 2 of them on
the head links, and its route left setup at -0.03 ns and hold at +0.06 ns on its extraction; the second pass
resized or added 34 cells (2 SRAM pins buffered, one capture clock delayed, 13 scan delay cells), rerouted 74 nets and
ended at +0.10 ns setup and +0.06 ns hold, 0 router markers, 2.433 mm2 of cells and SRAMs.

The own checks on that database (``make signoff-scripts``): the scan shift simulation passes, all eight chains with
0 mismatches, and its three faulty runs fail; stagger share and gaps pass; hold buffers 3.32% (3,094 cells); IR drop
of the random-fill shift VDD 1.052% and VSS 0.563% at 1.25 x; TopMetal2 spacing 0 pairs; four-state reset passes;
the floorplan check fails on utilization, 62.7% (1.523 mm2 of cells).

Sign-off on that database in the repository's build folder (``signoff run signoff/kerikeri.toml -j 12 -D
stage=eco_modes --record``, flow of commit 4722c91, with ``make signoff-scripts`` beside it): SIGNOFF PASS, 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable, the last since the run wrote the row; DRC took
2,960 s). Setup +0.101 ns at the slow corner in func and capture
(``u_core.u_lane[4].u_coder_lane.u_coder.margin[6]``), hold +0.060 ns at the fast corner (the context store SRAM's
``A_DIN[2]``), shift hold +0.100 ns at the fast corner and +0.199 ns at the slow one, recovery +0.214 ns, shift port
skew 0.92 ns at the slow corner, clock-pin slew 90.0 ps, DRC and LVS clean, 0 router markers, 5.481 m of wire. The
own checks gave the figures above; a first run of them beside sign-off stopped in the scan shift simulation's
script after its passing run, as its file had been edited while it ran, and the run of record is the second, which
passed all but utilization. This layout is now the signed one: its row is in ``runs/signoff.csv``, and the flow's
defaults are the settings above.

The flow of commit 9f4c494 was then run again from the tree stage in a build folder of its own (global route on 8
threads, route and both ECO rounds on 14, as pinned in ``flow/config.mk``): 170 s for the global route, 1,708 s for
the route, 555 s and 2,138 s for the two ECO rounds and 354 s for the GDS, on a machine with nothing else running.
The databases, DEF files and netlists of the global route, the route and both ECO rounds came out byte for byte
equal to those of the run of record, and the final GDS equal record for record with the libraries' and cells' dates
left out (read by a short script, which told two different fill layers apart), so that ``make eco-gds`` rebuilds the
signed layout from the committed files.
