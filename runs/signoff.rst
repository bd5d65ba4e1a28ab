Sign-off of the routed database
===============================

``signoff run signoff/kerikeri.toml -j 6 -D stage=final`` on the routed database and GDS of ``runs/route.rst`` (stream, seal ring, own Activ and GatPoly fill, the kit's metal fill), every check, every mode, three corners. The run took 72 minutes. Its verdict is ``SIGNOFF FAIL``: 21 checks passed, 9 failed, 4 had nothing to judge.

.. code-block:: text

   SIGNOFF FAIL kerikeri (not signed off): 21 passed; failed: crossings, routing, drc, lvs, slack, clocks,
   electrical, constrained, record; not applicable: frozen, rebuilt, levels, faults

Passed
------

lock, design, bench, coverage (98.6% of lines, 97.3% of branches), mutants (90% and 95%), gatesim (the bench on the synthesized and final netlists, 18 of 18), size (105,965 synthesized cells, 52,788 logic cells), equiv and rtl (the final netlist against the synthesized one and the RTL, with ``test_mode`` and ``scan_en`` at 0), structure, placement, macros, grid, antenna, power (86.2 mW on the sustained workload), ir (0.645%, 7.7 mV, against 1.6%), corners, parasitics, sdc, exceptions and goals (100.0 Mpixel/s, 3.24 line times).

Failed
------

==============  =====================================================================================================
check           what failed and why
==============  =====================================================================================================
crossings       ``sensor_data`` into the chain-head lockup latches, and ``spi_cs_n`` into the clear of its own
                synchronizer, had no ``[[crossing]]`` entry. Both are listed now with their reasons.
routing         2 Metal5 shorts of net ``_012608_`` with the supply straps over the lane 3 SRAM (the router's 6
                markers), and 42 port nets counted above Metal5 at their bond-pad terminals.
lvs             the same net shorts VDD and VSS.
drc             4,136 markers: GFil.j 3,827 where the own GatPoly fill squares overlap Activ fill squares without
                an end cap, NW.b1 264 between the wells of the back-to-back lane SRAMs (0.37 um apart), and the
                metal density rules (Metal2 33.6% globally, 44 windows of Metal2 to Metal5 under 25%).
slack           func at the slow corner: 1,059 setup endpoints, worst -13.63 ns at ``spi_cs_n`` and -10.08 ns on
                ``core_clk`` in lane 4; 403 hold endpoints, worst -1.59 ns at scan-flop SCD pins. Shift: -5.52 ns
                setup on the group 3 scan outputs at the slow corner, -3.18 ns hold at the chain-head latches.
clocks          clock-pin slew 727 ps on 178 pins (limit 150 ps at the typical corner), port skew of the
                ``sensor_clk`` capture flops 1.02 ns (limit 0.6 ns), and in shift the stagger itself (12.4 ns).
electrical      503 slew, 172 capacitance and 1 fanout violations at the slow corner.
constrained     the chain-head latches' D inputs lost their crossing bound under their false path, and
                ``spi_cs_n`` is timed for setup with its hold cut.
record          ``runs/signoff.csv`` has no row yet.
==============  =====================================================================================================

Diagnosis
---------

Most of the timing and electrical misses have one cause. The tree stage repaired timing on placement estimates, but the lanes' logic spread out of its bands toward the packer channel and the west column, and every net from a band to that logic must go round an SRAM pair. The global route already read ``core_clk`` at -4.91 ns and -1,256 ns in all (``runs/floorplan.rst``), and the extracted layout reads -10.08 ns. Lane regions that keep each lane's logic in its band, and repair at global route, are the fix.

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the extracted layout in the flow: on its own extraction it took setup from 745 endpoints at -6.86 ns to 128 at -3.33 ns, and hold from -1.31 ns to -0.87 ns, and it delays the scan inputs of the chain-head latches by six delay cells. Its detailed route stopped on diagonal wire pieces at SRAM pins (``DRT-1010``), so no ECO database reached a GDS in this session.

The shift hold at the chain heads is a structural conflict. The tester may change a scan input at its own edge (0 ns minimum input delay), and the first latch of a chain closes on the group 0 edge 1.6 ns later at the fast corner. A hold delay on that input also sits on the sensor port's functional path, which the 7.5 ns crossing bound limits. A chain head that takes the scan input on the falling edge of its group clock would remove the conflict.

The density misses need a denser metal fill between the routes and an own GatPoly fill that keeps off the Activ fill squares; the NW.b1 markers need the back-to-back lane SRAMs either abutted or at least 1.8 um apart.

What was not run
----------------

The run reads the routed database without the ECO. No recording run (``--record``) was made. The hold-buffer share, the stagger gaps, the shift IR drop, the TopMetal2 spacing, the floorplan check and the scan shift simulation are the project's own checks; their results are in the README's table.

RTL freeze
----------

The RTL of this run is frozen: the last changes were the one-hot slot choice, the byte buffers' group clocks and the stagger steps, each with its report in this folder. Coverage (98.6% of lines, 97.3% of branches) now runs in CI with the bench and mutants. At 54% utilization the outline is a core of 1,558 x 2,493 um (3.884 mm2) in a die of 2,259 x 3,194 um (7.215 mm2), the figures that the goal on ``die_area_um2`` can take.
