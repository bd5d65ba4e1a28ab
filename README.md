# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

This is **release 1.0** with the closure work since and one change of the RTL after it, which makes the packet header's frame bit differ between any two frames that send packets (`runs/frame_bit.rst`). **The chip is not signed off.** Two targets of the specification are missed: about 31,000 placed cells, where the layout places about 77,000, and 54% utilization, where it reaches about 63%. The table gives each target against the last whole sign-off run, on the flow of commit 4722c91, whose RTL is that before the frame bit's mend: `signoff run signoff/kerikeri.toml -j 12 -D stage=eco_modes --record` and `make signoff-scripts`, the pair that `make signoff` runs, gave every check a pass there under the limits of that time, which planned 62,000 cells. The layout of the present RTL and flow (commit 8848e9e) is in `runs/frame_bit.rst`, with the figures that it has reached. The outline of RTL freeze, a core of 1,558 x 2,493 um in a die of 2,259 x 3,194 um, is a goal of the limits. Release 1.0's run is in `runs/release.rst`, and `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage and mutants | as the limits set them | pass | sign-off `coverage` and `mutants`, also in CI |
| gate-level runs and equivalence | every bench run on both netlists, netlists equal to the RTL | pass (18 of 18, 6 of 6) | sign-off `gatesim`, `equiv` and `rtl` |
| setup, slow corner, OCV 5% | 0 ns or better | +0.101 ns (func and capture, lane 4 coder's `margin[6]`); recovery from `rst_n` +0.214 ns in capture and shift; shift and output ports pass | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | +0.060 ns (func and capture, fast corner, the context store SRAM's `A_DIN[2]`); shift +0.100 ns (fast corner); removal passes | sign-off `slack` |
| clock slew and port skew | 150 ps; 0.5 ns (core), 0.6 ns (sensor), 1.2 ns (shift) | clock-pin slew 90.0 ps at the typical corner, 0 of 12,826 pins over; port skew passes in every mode at every corner, shift 0.92 ns (slow) against 1.2 ns, counted from the undelayed branch with the stagger groups as clocks of their own | sign-off `clocks` |
| slew, capacitance, fanout | the kit's limits | pass in every mode at every corner; the two nets that the second ECO round's route led far round an SRAM (2,390 and 2,369 um for pins 355 and 298 um apart) are routed again on a guide over their pins' box | sign-off `electrical` |
| routing and antennas | no short, no open, no antenna | pass | sign-off `routing` and `antenna` |
| DRC and LVS | kit decks clean | pass (the 844 markers of the recommended pad exit-length rule where the bond pads meet their I/O cells lie inside the pad cells and are not counted) | sign-off `drc` and `lvs` |
| static IR drop, functional | 2% at 1.25 x | VDD 0.79%, VSS 0.63% at 1.25 x (sign-off's 0.63% and 0.50% at 1 x against 1.6%; sign-off's power figure 89.3 mW, typical corner, from the activity of the bench's sustained workload on the final netlist) | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 1.052%, VSS 0.563% at 1.25 x (79.7 mW at 1 x; worst VDD cell at (825, 2033) um beside the lane 1 and 2 SRAM pair; every net toggling at probability one half, typical corner, extracted parasitics) | `make signoff-scripts` |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.68 ns at the fast corner, on the extraction scaled to the corner | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 3.32% (3,094 cells, the second ECO round's scan delay cells among them), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | 8 chains of 1,500 to 1,687 flops between head and tail; the shift simulation on the final netlist passes, and its three faulty runs fail | `make signoff-scripts` |
| SRAM macros, grid, placement | ten SRAMs, every supply pin on the grid | pass | sign-off `macros`, `grid` and `placement` |
| core outline | portrait near 1.6:1 at 54% | 1,559 x 2,491 um (1.60:1), 54% at the floorplan, 62.7% (fails the floorplan check's band of 4 points) on the signed database | `make signoff-scripts` |
| size | about 31,000 placed cells, ten SRAMs | 52,846 synthesized cells without buffers and ties (sign-off allows 46,500) at commit 3ef2c92, and 76,481 placed cells at the global route of the flow of commit 8848e9e, with ten SRAMs; a miss | sign-off `size` |

Every miss stands in `signoff/pending` with its figure and cause:

| row | figure and cause |
| --- | --- |
| `kerikeri:size` | 52,846 synthesized cells without buffers and ties against at most 46,500 (1.5 times the specification's 31,000), 105,940 with them, and 76,481 placed cells at the global route (flow of commit 8848e9e); `LANES` 6 is the smallest count that carries 100 Mpixel/s with no block dropped, and the six lanes alone hold about 30,000 synthesized cells, mostly in their two 32-byte segment buffers and 29 contexts of flops (`runs/trial_netlist.rst`) |
| `kerikeri-utilization` | 62.7% on the signed database (1.523 mm2 of cells and 0.910 mm2 of SRAMs in a core of 3.882 mm2) against 54% within 4 points; the band allows the cells 1.342 mm2, 13% over the synthesized 1.189 mm2, and the scan flops alone take 0.814 mm2; nets split at 1,000 um (-0.058 mm2 at global route) and small clock trees driven from their root buffer (-0.038 mm2 at the tree stage) are adopted, sg13g2_buf_4 leaf buffers (-0.024 mm2) were not, for hold -0.46 ns and clock-pin slew 0.812 ns at the tree stage (runs/tree_loads.rst) |

The layout is closed as follows. During global placement each lane's cells are fenced into the band beside its own SRAM, and the placer's timing-driven repairs stay virtual, so that its buffers are placed after the fences are dropped, beside their pins (`runs/lane_regions.rst`, `runs/frame_bit.rst`). A clock gate whose registers lie both west and east of the lane column gets a twin on the far side (`runs/wire_estimate.rst`), and dummy loads beside their drivers, spread tree nets split and long branches repeated keep the clock-pin slew under the limit (`runs/tree_loads.rst`). The global-route stage reads the SRAMs from a view of its own, with their Metal4 obstructions widened by Metal4's spacing, so that no guide crosses an SRAM on Metal4 and the route has no overflow (`runs/global_route_model.rst`). The first ECO round repairs the extracted routed database in the functional mode. The second repairs func, capture and shift in turn on the extraction scaled as sign-off reads it, sizes to a 0.1 ns setup margin in up to two passes, delays the scan data pins alone, and holds each chain head's link to its first flop to a hold margin one delay cell wider than the other scan data pins' (`runs/eco_modes.rst`). The shift port skew is read with the stagger groups as clocks generated at their delay lines (`runs/group_clocks.rst`). What is open: size and utilization (`runs/tree_loads.rst`), packets of two frames that interleave when the frame blanking is under the minimum (`runs/frame_bit.rst`), and a later pass of the second ECO round, which starts only on a setup or hold miss in func, not on a slew miss alone.

## Documents

The specification is in `doc/` (reStructuredText): the plan with its floorplan, clocking and derived budgets, the interface (ports, registers, resets and the outcome wherever requests meet), the coding algorithm, the microarchitecture, the pad and test-pin map, integration notes, verification and the design review.

## Tools

The build needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. `pytest` is installed by `.ci/run` where it is missing.

## Use

| command | what it does |
| --- | --- |
| `make test` | reference model tests, generated tables, unit benches, chip bench, four-state check |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make synth` ... `make route`, `make eco`, `make eco-modes`, `make eco-gds` | the flow stage by stage, each redone when the content of its inputs changes; `make eco-gds` streams the signed database |
| `make ci-flow` | placement and scan stitching, sign-off's early run on the stitched database and the floorplan check, chains included |
| `make ci` | everything that CI runs; `.ci/run` calls it. It took 17 minutes in the last run, on a clean clone of commit 972ee37 with an empty HOME |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make grt-trials` | global-route trials and probes on the tree-stage database (the kit's SRAM views and the route view, copies of a view with some of its shapes, single obstruction bars, a map of the vertical use), and the signed database's Metal5 wires over three SRAMs, in `build/grt_trials` (`runs/global_route_model.rst`); not part of the flow or of CI; about 20 minutes, with the trials side by side on 2 threads each |
| `make handoff` | GDS, LEF, Liberty and SPEF of the slow, typical and fast corners, netlist and the constraints of every mode, in `build/handoff`, then reads them back |

The stages from synthesis to the signed GDS took about 3 hours 45 minutes in the flow of this layout, run beside other jobs: synthesis 2 minutes, placement 6, scan 1, the tree stage 15 and the global route 17 minutes on 8 threads (`NUM_CORES`), then the route (49 minutes with its two antenna rounds), the first ECO round (18 minutes), the second (89 minutes in two passes) and the setup ECO (17 minutes) on 14 threads (`ROUTE_CORES`), and 10 minutes for the GDS. The signed database is the setup ECO's (`flow/eco_setup.sh`). The first ECO round (`flow/eco.tcl`) repairs the extracted routed database in the functional mode, the second (`flow/eco_modes.sh`, `runs/eco_modes.rst`) repairs func, capture and shift in turn on the first round's extraction scaled to sign-off's corner capacitance, and the setup ECO buffers the slow drivers on the paths that the second leaves under its setup margin (`runs/frame_bit.rst`). Each routes only what it changed. The sign-off run takes about an hour with 12 cores (`-j 12`); its DRC and LVS steps need most of the memory. Pass `SIGNOFF_FLAGS=--record` to `make signoff` to renew `runs/signoff.csv`. `make signoff` ends with a failure while an own check fails.

`build/` may be a link to a folder outside the checkout.
