# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

This is **release 1.0**, and it is **not signed off**. The RTL is frozen, and the outline of RTL freeze, a core of 1,558 x 2,493 um in a die of 2,259 x 3,194 um, is a goal of the limits. The release run (`runs/release.rst`) built the flow of commit b9ddc17 from an empty build folder to GDS and ran `make signoff` from a clean checkout of commit 8979aeb, whose later changes touch no flow input. The table gives each target against that run, sign-off and the project's own checks on the same routed database. `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage and mutants | as the limits set them | pass | sign-off `coverage` and `mutants`, also in CI |
| gate-level runs and equivalence | every bench run on both netlists, netlists equal to the RTL | pass (18 of 18, 6 of 6) | sign-off `gatesim`, `equiv` and `rtl` |
| setup, slow corner, OCV 5% | 0 ns or better | func -1.35 ns on 487 endpoints (dispatcher into the lanes' clock gates), recovery -0.39 ns; capture recovery -1.89 ns from `rst_n`; output ports and shift pass | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | func -1.04 ns (slow) and -0.82 ns (fast), removal -1.54 ns, all at the dispatcher's queue; shift passes | sign-off `slack` |
| clock slew and port skew | 150 ps; 0.5 ns (core), 0.6 ns (sensor) | 43 of 12,826 clock pins over 150 ps (927 ps); port skew passes in func and capture, shift 11.3 ns against 1.2 ns | sign-off `clocks` |
| slew, capacitance, fanout | the kit's limits | 93, 69 and 3 pins over at the slow corner | sign-off `electrical` |
| routing and antennas | no short, no antenna | 19 router markers, Metal5 shorts of three nets over the lane 2 and 3 SRAMs; 1 antenna net | sign-off `routing` and `antenna` |
| DRC and LVS | kit decks clean | DRC passes (the 844 markers of the recommended pad exit-length rule where the bond pads meet their I/O cells lie inside the pad cells and are not counted); LVS 1 short (the same three nets) | sign-off `drc` and `lvs` |
| static IR drop, functional | 2% at 1.25 x | VDD 0.73%, VSS 0.60% at 1.25 x (71.3 mW on the core rails at 1 x, typical corner, from the activity of the bench's sustained workload on the routed netlist) | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 0.742%, VSS 0.541% at 1.25 x (79.4 mW at 1 x, every net toggling at probability one half, typical corner, placement-estimated parasitics) | `make signoff-scripts` |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.21 ns at the fast corner (placement-estimated parasitics; the run on extracted parasitics crashed OpenROAD) | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 2.45% (2,214 cells), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | 8 chains of 1,500 to 1,687 flops between head and tail; the shift simulation on the routed netlist passes, and its three faulty runs fail | `make signoff-scripts` |
| SRAM macros, grid, placement | ten SRAMs, every supply pin on the grid | pass | sign-off `macros`, `grid` and `placement` |
| core outline | portrait near 1.6:1 at 54% | 1,558 x 2,493 um (1.60:1), 54% at the floorplan, 61.4% (fails the floorplan check's band of 4 points) after routing | `make signoff-scripts` |

Every miss stands in `signoff/pending` with its figure and cause:

| row | figure and cause |
| --- | --- |
| `early/kerikeri:exceptions:blanket` | the placed database of the CI flow has no stitched scan chains yet, so in shift every core_clk path is a functional path under the false paths to scan-flop D pins; the chains are stitched after placement in the routed flow |
| `kerikeri:antenna` | 1 net over the antenna ratio after two repair rounds in the route stage, down from 296 after the first detailed route (runs/release.rst) |
| `kerikeri:electrical` | 93 pins over the slew limit at the slow corner (worst 3.20 ns at _133177_/B), 69 over capacitance (worst 435 fF at place21410/X) and 3 clock buffers over the fanout limit (16 loads), placement repair buffers of one drive (sg13g2_buf_1) on long nets among them; at the typical and fast corners 7 and 6 SRAM address pins over the slew limit and 11 pins over capacitance (runs/release.rst) |
| `kerikeri:slack` | func at the slow corner: setup -1.35 ns on 487 endpoints from the dispatcher's slot state into the lanes' clock gates, recovery -0.39 ns from pipeline_run through repair buffers of one drive; hold -1.04 ns (slow), -0.95 ns (typical), -0.82 ns (fast) and removal -1.54 ns at the dispatcher's high row queue, whose gated clock tree spans both sides of the lane 3 and 4 SRAM pair; capture: recovery -1.89 ns from rst_n on 544 flops and the same setup and hold; output setup and shift pass (runs/release.rst) |
| `kerikeri:clocks` | clock-pin slew 927 ps at the typical corner on 43 of 12,826 pins against 150 ps, at the dispatcher queue's gated tree (runs/release.rst); in shift the 27 port registers, all on the undelayed branch, sit 4.8 to 11.3 ns before the mean of the staggered registers against 1.2 ns, which the four-group stagger of the specification makes unavoidable |
| `kerikeri:routing` | 19 router markers, all Metal5 shorts of three nets with the supply straps over the lane 2 and lane 3 SRAMs: the global route, crowded at the packer channel, sent them through grid cells without capacity over those SRAMs, where the detailed router can go north or south only on Metal5, across the straps (runs/release.rst) |
| `kerikeri:lvs` | the three nets of the routing row are shorted to VDD and VSS by the router (runs/release.rst) |
| `kerikeri-eco` | no ECO database reaches the GDS after three attempts: the first stopped on DRT-1010 at the router's off-track pieces at SRAM pins; the second, with the pad and SRAM nets routed again, unrouted 12,225 nets and ended its first round with 859,233 markers; the third, on the release database, rerouted only the two shorted signal nets, read the database without DRT-1010, and had 29 markers after seven rounds against 19 before, 27 of them Metal4 shorts over the SRAM that the nets cross (runs/release.rst) |
| `kerikeri-utilization` | the core was sized for 54% at the floorplan from the synthesized cells (1.21 mm2); placement repair, the trees, the hold and timing repair and the diodes bring the routed database to 61.4% (1.47 mm2 of cells), outside the floorplan check's band of 4 points |

What is closed since the previous run: the port skew of `core_clk` and `sensor_clk` and the output setup at `out_data`, by moving the tree buffers to their loads and the output registers' clock gate up its tree (`runs/clock_tree.rst`); the clock-pin slew misses from 249 to 43 pins; the func hold from -3.17 to -1.04 ns; the metal density and GatPoly fill; the router's shorts through the pad bodies. What is open: the dispatcher queue's gated clock tree, which spans both sides of the lane 3 and 4 SRAM pair and causes the hold, removal and most clock-slew misses; the setup from the dispatcher into the lanes' clock gates; the Metal5 shorts of three nets that the global route sends over SRAMs beside the crowded packer channel; the ECO stage; and utilization.

## Documents

The specification is in `doc/` (reStructuredText): the plan with its floorplan, clocking and derived budgets, the interface (ports, registers, resets and the outcome wherever requests meet), the coding algorithm, the microarchitecture, the pad and test-pin map, integration notes, verification and the design review.

## Tools

The build needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. `pytest` is installed by `.ci/run` where it is missing.

## Use

| command | what it does |
| --- | --- |
| `make test` | reference model tests, generated tables, unit benches, chip bench, four-state check |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make synth` ... `make route`, `make eco`, `make gds` | the flow stage by stage, each redone when the content of its inputs changes |
| `make ci-flow` | placement, sign-off's early run on the placed database and the floorplan check |
| `make ci` | everything that CI runs; `.ci/run` calls it. It took 33 minutes in the last run, beside an 8-thread flow run on the same machine |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make handoff` | GDS, LEF, Liberty and SPEF of the slow, typical and fast corners, netlist and the constraints of every mode, in `build/handoff`, then reads them back |

The flow from synthesis to the GDS took 4 hours on 8 threads in the release run, 3 hours of them in the detailed route with its two antenna rounds, and the sign-off run about 2 hours; run it alone, since its DRC and LVS steps need most of the memory. Pass `SIGNOFF_FLAGS=--record` to `make signoff` to renew `runs/signoff.csv`. The ECO stage (`make eco`, `flow/eco.tcl`) repairs the extracted routed database and routes the changes again, but it is not part of the GDS chain (see the pending list), so the GDS and the sign-off run are those of the routed database. `make signoff` ends with a failure while an own check fails; in the release run only the floorplan check failed, on utilization.

`build/` may be a link to a folder outside the checkout.
