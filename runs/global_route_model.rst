Global-route overflow over the SRAMs
====================================

The signed flow of commit 6c67f4f (``group_clocks.rst``) ended its global route's first pass with 690 units of
overflow, which the detailed route cleared. This record locates that overflow, separates what the global router's
model of the SRAMs adds from what the floorplan causes, and gives a trial of two floorplan and grid settings.

How it was measured
-------------------

``make grt-trials`` runs ``scripts/grt_trial.tcl`` on the tree-stage database: the global-route stage's signal
layers, layer adjustments (0.65, 0.35, 0.15 and 0.15 on Metal2 to Metal5) and pad keep-out, without the stage's
SRAM-pin diodes and without timing, 2 threads each, nothing written back. ``scripts/grt_overflow.py`` sums the
congestion report by SRAM (a grid cell within one cell of an SRAM's box belongs to it) and by direction. The probe
runs route one two-pin net alone, so that each grid cell's use is the router's blockage model, and print the Metal4
and Metal5 use of the cells along a row. ``scripts/metal5_crossings.tcl`` counts the signed database's Metal5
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
the packer's SRAM as placed, every shape of its view deleted           17 in every cell
=====================================================================  ==================================

Metal4 is 15 of 15 over every SRAM in every orientation, with or without the view's shapes. The SRAMs' views have
no shape on Metal5, and a Metal4 obstruction drawn into the open core (x = 1000 to 1100 um, y = 2182 to 2186 um)
took Metal4 alone, with Metal5 at 3 to 5. The router thus takes Metal4 and most of Metal5 over an SRAM as used by the
SRAM itself, and deleting the view's shapes from the copy in memory did not change that; which rule of the router
does so, and from which data, was not found. The detailed router does use
that Metal5: on the signed database, 88 Metal5 signal wires cross x = 1811 um over the packer's SRAM
(y = 1300 to 1900 um), 57 cross x = 421.2 um over the upper line buffer (y = 2100 to 2800 um) and 66 cross
x = 561.6 um over the context store, with DRC clean. Overflow over an SRAM therefore counts nets that the global
router can only lead across it, not a shortage of wiring.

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
``every_column``, and its first global route keeps its 690 units, which its detailed route clears. A first route
with no overflow is open.
