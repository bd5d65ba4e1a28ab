# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

This is **release 1.0** with the closure work since and one change of the RTL after it, which makes the packet header's frame bit differ between any two frames that send packets (`runs/frame_bit.rst`). **The chip is not signed off.** Five targets are missed: about 31,000 placed cells, where the layout places 78,409, and 54% utilization, where it reaches 63.1%, which are out of reach in the outline of RTL freeze; the slew, capacitance and fanout limits on four clock-net drivers of the stagger and gated trees; the scan shift simulation, which loses chain 6's head bit; and the die of RTL freeze, which the floorplan, sized from the synthesized area, made 1 um wider and taller (2,260 x 3,195 um). Every other target is met. The table gives each target against the latest whole run: the flow of commit e5b3942, then `signoff run signoff/kerikeri.toml -j 12 -D stage=eco_setup --record` and `make signoff-scripts` on its database, the pair that `make signoff` runs. The commits after it change tests, documents, records and the bench's run list in `design.json`, which the synthesis stage reads, and synthesis with that list gave the same netlist byte for byte. Sign-off's verdict was SIGNOFF FAIL, on `electrical` and on the goal `die_area_um2` (7.2207 mm2 against at most 7.216 mm2), with `size` open; every other check passed. The rows of `signoff/pending` for those failures were written after the run, so that they now read as open. The outline of RTL freeze, a core of 1,558 x 2,493 um in a die of 2,259 x 3,194 um, is a goal of the limits. Release 1.0's run is in `runs/release.rst`, and `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage and mutants | as the limits set them | pass | sign-off `coverage` and `mutants`, also in CI |
| gate-level runs and equivalence | every bench run on both netlists, netlists equal to the RTL | pass (24 of 24, 6 of 6) | sign-off `gatesim`, `equiv` and `rtl` |
| setup, slow corner, OCV 5% | 0 ns or better | +0.118 ns (func and capture, lane 1's `predecessor_saved`); recovery from `rst_n` +0.899 ns in capture and shift; output ports +1.00 ns | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | +0.060 ns (func and capture, fast corner, lane 3's SRAM `A_DIN[8]`); shift +0.099 ns (fast corner); removal +0.172 ns | sign-off `slack` |
| clock slew and port skew | 150 ps; 0.5 ns (core), 0.6 ns (sensor), 1.2 ns (shift) | clock-pin slew 90.7 ps at the typical corner, 0 of 12,836 pins over; port skew passes in every mode at every corner, shift 1.10 ns (slow) against 1.2 ns | sign-off `clocks` |
| slew, capacitance, fanout | the kit's limits | **miss**: in every mode, group 1's last stagger delay cell drives 488.7 fF (limit 300 fF) at a 3.08 ns slew, 3.16 ns at group clock multiplexer 1's input (limit 2.51 ns), and three gated-clock root buffers drive 16 sinks (limit 8); every other net passes | sign-off `electrical` |
| routing and antennas | no short, no open, no antenna | pass | sign-off `routing` and `antenna` |
| DRC and LVS | kit decks clean | pass (the 844 markers of the recommended pad exit-length rule where the bond pads meet their I/O cells lie inside the pad cells and are not counted) | sign-off `drc` and `lvs` |
| static IR drop, functional | 2% at 1.25 x | VDD 0.72%, VSS 0.62% at 1.25 x (sign-off's 0.573% and 0.493% at 1 x against 1.6%; sign-off's power figure 88.5 mW, typical corner, from the activity of the bench's sustained workload on the final netlist) | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 0.904%, VSS 0.606% at 1.25 x (80.3 mW at 1 x; every net toggling at probability one half, typical corner, extracted parasitics) | `make signoff-scripts` |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.1% of the flops; smallest gap 2.22 ns at the fast corner, on the extraction scaled to the corner | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 3.20% (3,031 cells), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | **miss**: 8 chains of 1,504 to 1,688 flops between head and tail, and the shift simulation on the final netlist loses chain 6's bit at its head (its three faulty runs fail, as they must); sign-off's shift timing passes, with +0.655 ns of hold on that link at the slow corner | `make signoff-scripts` |
| SRAM macros, grid, placement | ten SRAMs, every supply pin on the grid | pass | sign-off `macros`, `grid` and `placement` |
| core outline | portrait near 1.6:1 at 54% | 1,560 x 2,491 um (1.60:1), 54% at the floorplan; **miss**: 63.1% on the final database | `make signoff-scripts` |
| die of RTL freeze | at most 7.216 mm2 (2,259 x 3,194 um) | **miss**: 2,260 x 3,195 um, 7.2207 mm2 | sign-off `goals` |
| size | about 31,000 placed cells, ten SRAMs | **miss**: 78,409 placed cells without fill and decap, 52,846 synthesized cells without buffers and ties (sign-off allows 46,500); ten SRAMs | sign-off `size` |

Every miss stands in `signoff/pending` with its figure and cause, and `runs/frame_bit.rst` gives the run's record.

The layout is closed as follows. During global placement each lane's cells are fenced into the band beside its own SRAM, and the placer's timing-driven repairs stay virtual, so that its buffers are placed after the fences are dropped, beside their pins (`runs/lane_regions.rst`, `runs/frame_bit.rst`). A clock gate whose registers lie both west and east of the lane column gets a twin on the far side (`runs/wire_estimate.rst`), and dummy loads beside their drivers, spread tree nets split and long branches repeated keep the clock-pin slew under the limit (`runs/tree_loads.rst`). The global-route stage reads the SRAMs from a view of its own, with their Metal4 obstructions widened by Metal4's spacing, so that no guide crosses an SRAM on Metal4 and the route has no overflow (`runs/global_route_model.rst`). The first ECO round repairs the extracted routed database in the functional mode. The second repairs func, capture and shift in turn on the extraction scaled as sign-off reads it, sizes to a 0.1 ns setup margin in up to two passes, delays the scan data pins alone, and holds each chain head's link to its first flop to a hold margin one delay cell wider than the other scan data pins' (`runs/eco_modes.rst`). The setup ECO then buffers the slow drivers on the paths that sizing left under the margin (`runs/frame_bit.rst`). The shift port skew is read with the stagger groups as clocks generated at their delay lines (`runs/group_clocks.rst`). What is open: size and utilization (`runs/tree_loads.rst`), the clock-net drivers and the chain 6 head link above, packets of two frames that interleave when the frame blanking is under the minimum (`runs/frame_bit.rst`), and a later pass of the second ECO round, which starts only on a setup or hold miss in func, not on a slew miss alone.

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
| `make ci` | everything that CI runs; `.ci/run` calls it. It took 47 minutes in the last run, on a clean clone of commit 5fd6d94 with an empty HOME, at low priority beside a layout run |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make grt-trials` | global-route trials and probes on the tree-stage database (the kit's SRAM views and the route view, copies of a view with some of its shapes, single obstruction bars, a map of the vertical use), and the signed database's Metal5 wires over three SRAMs, in `build/grt_trials` (`runs/global_route_model.rst`); not part of the flow or of CI; about 20 minutes, with the trials side by side on 2 threads each |
| `make handoff` | GDS, LEF, Liberty and SPEF of the slow, typical and fast corners, netlist and the constraints of every mode, in `build/handoff`, then reads them back |

The stages from synthesis to the signed GDS took about 3 hours 45 minutes in the flow of this layout, run beside other jobs: synthesis 2 minutes, placement 6, scan 1, the tree stage 15 and the global route 17 minutes on 8 threads (`NUM_CORES`), then the route (49 minutes with its two antenna rounds), the first ECO round (18 minutes), the second (89 minutes in two passes) and the setup ECO (17 minutes) on 14 threads (`ROUTE_CORES`), and 10 minutes for the GDS. The signed database is the setup ECO's (`flow/eco_setup.sh`). The first ECO round (`flow/eco.tcl`) repairs the extracted routed database in the functional mode, the second (`flow/eco_modes.sh`, `runs/eco_modes.rst`) repairs func, capture and shift in turn on the first round's extraction scaled to sign-off's corner capacitance, and the setup ECO buffers the slow drivers on the paths that the second leaves under its setup margin (`runs/frame_bit.rst`). Each routes only what it changed. The sign-off run takes about 90 minutes with 12 cores (`-j 12`); its DRC and LVS steps need most of the memory. Pass `SIGNOFF_FLAGS=--record` to `make signoff` to renew `runs/signoff.csv`. `make signoff` ends with a failure while an own check fails.

`build/` may be a link to a folder outside the checkout.
