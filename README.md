# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

This is **release 1.0** with the closure work since and one change of the RTL after it, which makes the packet header's frame bit differ between any two frames that send packets (`runs/frame_bit.rst`). **The chip is not signed off.** Two targets are missed: about 31,000 placed cells, where the layout places 78,936, and 54% utilization, where it reaches 63.5%; both are out of reach in the outline of RTL freeze. Every other target is met. The layout is the flow of commit d930d29, run from the floorplan on the die of RTL freeze (2,259 x 3,194 um), with every clock-net driver built within the kit's limits, each chain head's link held for the scan shift simulation, and the port-register ECO's database signed (`runs/clock_drivers.rst`). The table gives each target against the latest whole run: that flow, then `signoff run signoff/kerikeri.toml -j 12 -D stage=eco_ports --record` and `make signoff-scripts` on its database, the pair that `make signoff` runs. Sign-off's verdict was SIGNOFF OPEN: 28 checks passed, and `size` is open under its row in `signoff/pending`. Release 1.0's run is in `runs/release.rst`, and `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage and mutants | as the limits set them | pass | sign-off `coverage` and `mutants`, also in CI |
| gate-level runs and equivalence | every bench run on both netlists, netlists equal to the RTL | pass (24 of 24, 6 of 6) | sign-off `gatesim`, `equiv` and `rtl` |
| setup, slow corner, OCV 5% | 0 ns or better | +0.044 ns (func and capture, lane 4's `predecessor_saved`); recovery from `rst_n` +0.534 ns in func; output ports +0.96 ns | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | +0.085 ns (func and capture, fast corner, `sensor_data[0]` into the receiver); shift +0.041 ns (fast corner); removal +0.208 ns | sign-off `slack` |
| clock slew and port skew | 150 ps; 0.5 ns (core), 0.6 ns (sensor), 1.2 ns (shift) | clock-pin slew 130.9 ps at the typical corner, 0 of 12,836 pins over; port skew passes in every mode at every corner, shift 0.945 ns (slow, `scan_head_2`) against 1.2 ns | sign-off `clocks` |
| slew, capacitance, fanout | the kit's limits | pass, every net in every mode at every corner | sign-off `electrical` |
| routing and antennas | no short, no open, no antenna | pass | sign-off `routing` and `antenna` |
| DRC and LVS | kit decks clean | pass (the markers of the recommended pad exit-length rule where the bond pads meet their I/O cells lie inside the pad cells and are not counted) | sign-off `drc` and `lvs` |
| static IR drop, functional | 2% at 1.25 x | VDD 0.76%, VSS 0.63% at 1.25 x (sign-off's 0.611% and 0.503% at 1 x against 1.6%; sign-off's power figure 89.4 mW, typical corner, from the activity of the bench's sustained workload on the final netlist) | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 0.980%, VSS 0.680% at 1.25 x (81.0 mW at 1 x; every net toggling at probability one half, typical corner, extracted parasitics) | `make signoff-scripts` |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.36 ns at the fast corner, on the extraction scaled to the corner | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 3.96% (3,780 cells), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | pass: 8 chains of 1,504 to 1,688 flops between head and tail; the shift simulation on the final netlist passes on every chain, and its three faulty runs fail, as they must | `make signoff-scripts` |
| SRAM macros, grid, placement | ten SRAMs, every supply pin on the grid | pass | sign-off `macros`, `grid` and `placement` |
| core outline | portrait near 1.6:1 at 54% | 1,559 x 2,491 um (1.60:1), 54% at the floorplan; **miss**: 63.5% on the final database | `make signoff-scripts` |
| die of RTL freeze | at most 7.216 mm2 (2,259 x 3,194 um) | pass: 2,259 x 3,194 um, 7.2152 mm2 | sign-off `goals` |
| size | about 31,000 placed cells, ten SRAMs | **miss**: 78,936 placed cells without fill and decap, 52,846 synthesized cells without buffers and ties (sign-off allows 46,500); ten SRAMs | sign-off `size` |

Both misses stand in `signoff/pending` with their figures and causes, and `runs/clock_drivers.rst` gives the run's record.

The layout is closed as follows. The floorplan holds the die of RTL freeze. During global placement each lane's cells are fenced into the band beside its own SRAM, and the placer's timing-driven repairs stay virtual, so that its buffers are placed after the fences are dropped, beside their pins (`runs/lane_regions.rst`, `runs/frame_bit.rst`). A clock gate whose registers lie both west and east of the lane column gets a twin on the far side (`runs/wire_estimate.rst`), and dummy loads beside their drivers, spread tree nets split and long branches repeated keep the clock-pin slew under the limit (`runs/tree_loads.rst`). Each stagger line's last delay cell drives a buffer beside it, with repeaters to its clock multiplexer, and every clock net over the fanout limit is split; the tree stage stops if one is left (`runs/clock_drivers.rst`). The global-route stage reads the SRAMs from a view of its own, with their Metal4 obstructions widened by Metal4's spacing, so that no guide crosses an SRAM on Metal4 and the route has no overflow (`runs/global_route_model.rst`). The first ECO round repairs the extracted routed database in the functional mode. The second repairs func, capture and shift in turn on the extraction scaled as sign-off reads it, sizes to a 0.1 ns setup margin in up to two passes, delays the scan data pins alone, and holds each chain head's link to its first flop both to a hold margin one delay cell wider than the other scan data pins' and to the delay cells that the scan shift simulation's delay model needs (`runs/eco_modes.rst`, `runs/clock_drivers.rst`). The setup ECO then buffers the slow drivers on the paths that sizing left under the margin (`runs/frame_bit.rst`), and the port-register ECO brings late chain heads' clocks towards the mean of the port registers in shift and splits signal nets over the slew or capacitance limit (`runs/clock_drivers.rst`). The shift port skew is read with the stagger groups as clocks generated at their delay lines (`runs/group_clocks.rst`). What is open: size and utilization (`runs/tree_loads.rst`), packets of two frames that interleave when the frame blanking is under the minimum (`runs/frame_bit.rst`), and a later pass of the second ECO round, which starts only on a setup or hold miss in func, not on a slew miss alone.

## Documents

The specification is in `doc/` (reStructuredText): the plan with its floorplan, clocking and derived budgets, the interface (ports, registers, resets and the outcome wherever requests meet), the coding algorithm, the microarchitecture, the pad and test-pin map, integration notes, verification and the design review.

## Tools

The build needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. `pytest` is installed by `.ci/run` where it is missing.

## Use

| command | what it does |
| --- | --- |
| `make test` | reference model tests, generated tables, unit benches, chip bench, four-state check |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make synth` ... `make route`, `make eco`, `make eco-modes`, `make eco-setup`, `make eco-ports`, `make eco-gds` | the flow stage by stage, each redone when the content of its inputs changes; `make eco-gds` streams the signed database |
| `make ci-flow` | placement and scan stitching, sign-off's early run on the stitched database and the floorplan check, chains included |
| `make ci` | everything that CI runs; `.ci/run` calls it. It took 23 minutes in CI on commit c25cb26 |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make grt-trials` | global-route trials and probes on the tree-stage database (the kit's SRAM views and the route view, copies of a view with some of its shapes, single obstruction bars, a map of the vertical use), and the signed database's Metal5 wires over three SRAMs, in `build/grt_trials` (`runs/global_route_model.rst`); not part of the flow or of CI; about 20 minutes, with the trials side by side on 2 threads each |
| `make handoff` | GDS, LEF, Liberty and SPEF of the slow, typical and fast corners, netlist and the constraints of every mode, in `build/handoff`, then reads them back |

The stages from synthesis to the signed GDS took about 3 hours 30 minutes in the flow of this layout, run beside other jobs: synthesis (kept from the run before, whose netlist is the same), floorplan 12 seconds, placement 4.4 minutes, scan 36 seconds, the tree stage 8 and the global route 13 minutes on 8 threads (`NUM_CORES`), then the route (47 minutes with its two antenna rounds), the first ECO round (24 minutes), the second (67 minutes in two passes), the setup ECO (19.5 minutes) and the port-register ECO (21 minutes) on 14 threads (`ROUTE_CORES`), and 7.5 minutes for the GDS. The signed database is the port-register ECO's (`flow/eco_ports.sh`). The first ECO round (`flow/eco.tcl`) repairs the extracted routed database in the functional mode, the second (`flow/eco_modes.sh`, `runs/eco_modes.rst`) repairs func, capture and shift in turn on the first round's extraction scaled to sign-off's corner capacitance, the setup ECO buffers the slow drivers on the paths that the second leaves under its setup margin (`runs/frame_bit.rst`), and the port-register ECO mends the chain heads' clocks and the nets over a limit (`runs/clock_drivers.rst`). Each routes only what it changed. The sign-off run takes about 75 minutes with 12 cores (`-j 12`); its DRC and LVS steps need most of the memory. Pass `SIGNOFF_FLAGS=--record` to `make signoff` to renew `runs/signoff.csv`. `make signoff` ends with a failure while an own check fails.

`build/` may be a link to a folder outside the checkout.
