Global-route overflow over the SRAMs
====================================

The signed flow of commit 6c67f4f (``group_clocks.rst``) ended its global route's first pass with 690 units of
overflow, which the detailed route cleared. This record locates that overflow, separates what the global router's
model of the SRAMs adds from what the floorplan causes.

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

Nine tenths of it lies over SRAMs, most in cells that the router gives no capacity at all.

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
