Sign-off of the lane-region database
====================================

``signoff run signoff/kerikeri.toml -j 12 --record`` on the routed database and GDS that the flow of commit 624225d builds (``lane_regions.rst``: lane regions, tie cells held, chain heads and tails, hold repaired in each mode at the tree stage, setup repair alone at global route), with the GDS of the committed fill. The run was killed by the kernel's out-of-memory handler during its DRC and LVS steps, about an hour in, while an ECO trial and a fill trial ran beside it (``signoff exit 137``, ``Out of memory: Killed process ... python3``). 25 checks had ended. DRC, LVS, routing, IR drop, RTL equivalence, goals, levels, faults and record had not, so the run gave no verdict and wrote no row to ``runs/signoff.csv``. Those checks were not run again in this session.

Ended checks
------------

Passed: lock, design, size, structure, placement, bench, equiv, crossings (13 of 13, with the chain-head entries gone), grid, parasitics, corners, coverage, constrained (26 of 26, in every mode), exceptions, sdc, macros, gatesim (18 of 18), power and mutants.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 70 s
   OPEN  electrical   1 of 28 items passed, 204 s
   OPEN  slack        43 of 63 items passed, 216 s
   OPEN  clocks       13 of 27 items passed, 334 s

.. list-table::
   :header-rows: 1

   * - check
     - first whole run (``signoff.rst``)
     - this run
   * - func setup, slow
     - -13.63 ns (``spi_cs_n``), -10.08 ns on ``core_clk``, 1,059 endpoints
     - -1.30 ns (dispatcher ``close_slot`` into a clock gate), 480 endpoints, -140.7 ns in all
   * - func output setup, slow
     - passed
     - -0.75 ns at ``out_data[7]``, 18 of 19 ports
   * - func recovery, slow
     - -13.48 ns (``spi_cs_n``)
     - -0.32 ns, ``pipeline_run`` into lane 2, 26 endpoints
   * - func hold, slow and fast
     - -1.59 and -0.97 ns
     - -3.17 and -1.51 ns, dispatcher queue, 244 and 577 endpoints
   * - func removal, slow
     - -0.21 ns
     - -2.86 ns, ``pipeline_run`` into the dispatcher queue, 81 endpoints
   * - capture recovery, slow
     - passed
     - -1.79 ns, ``rst_n`` into lane 3, 657 endpoints
   * - shift setup and hold
     - -5.52 and -3.18 ns
     - passed at every corner (+37.6 ns setup, +1.48 ns hold at the slow corner, +0.57 ns at the fast)
   * - clock-pin slew, typical
     - 727 ps on 178 pins
     - 1,243 ps on 249 pins (dispatcher ``high_behind``)
   * - port skew
     - ``sensor_clk`` 1.02 ns, capture ``core_clk`` 1.22 ns, shift 12.36 ns
     - ``sensor_clk`` 1.03 ns, func and capture ``core_clk`` 1.28 ns (the packer's output registers and the chain tails beside them), shift 11.87 ns
   * - electrical, slow
     - 503 slew, 172 capacitance, 1 fanout
     - 89 slew (worst 4.49 ns), 61 capacitance (worst 447 fF), 4 fanout (clock buffers of 16 loads)
   * - antenna
     - passed
     - 3 nets at ratios of 210, 217 and 253 against 200

The density deck ended before the kill: 43 markers (Metal2 to Metal5 fill coverage in 42 windows under 25%, Metal2 global density under 35%), against 44 windows and the global Metal2 miss in the first run. NW.b1 did not appear in its output, but the main deck, which judges it, did not end.

Diagnosis
---------

The lane regions moved setup from the lanes to the dispatcher: the worst paths now run from the dispatcher's slot state into the clock gates of the lanes' slot registers, across the west channel. The electrical misses fell by four fifths. The hold, removal and port-skew misses all come from the clock trees (``clock_tree.rst``): the dispatcher queue's gated branch is clocked late, and the packer's output registers sit on a gated branch 1.28 ns after the mean of the core clock's port registers, which also costs the output setup. In shift the sign-off takes the sensor port's capture flops as port registers, which sit in group 3, so the shift port skew stays at the stagger. The capture recovery from ``rst_n`` has a 7.5 ns bound on a reset tree that reaches 657 flops.

The antenna misses are three nets that the two repair rounds left, two of them buffer nets of the output registers, which the router took through the pad bodies (``lane_regions.rst``).

What was not run
----------------

DRC (except density), LVS, routing, IR drop, RTL equivalence, goals and the record. The project's own checks on the same database all ran (``make signoff-scripts``): the scan shift simulation passes on all eight chains and its three faulty runs fail, the stagger passes at both corners (smallest gap 2.12 ns at the fast corner, shares 26.4, 25.0, 23.4 and 25.2%), hold buffers take 2.21% of the cell area, the shift IR drop is 0.743% (VDD) and 0.537% (VSS) at 1.25 x, TopMetal2 spacing has no pair closer than 5 um, the four-state check passes and fails without its reset, and the floorplan check fails on utilization alone (61.4% against 54% within 4 points).

The ECO stage was tried on this database with the pad-body keep-out. It read the routed database past the point where ``DRT-1010`` had stopped it before, since the nets on pad and SRAM pins are now routed again, but it unrouted 12,225 nets for the new route, and the detailed router's first round ended with 859,233 markers (177,066 of them Metal2 minimum area). It was stopped there.

A partial run after the kill (``signoff run ... --only routing,ir,equiv,rtl,goals`` with its own output folder, the run then no sign-off) passed equiv (6 of 6), rtl (6 of 6, with ``test_mode`` and ``scan_en`` at 0) and ir (2 of 2, static, every core supply pad a source). Its routing and goals checks had not ended when this record was written.
