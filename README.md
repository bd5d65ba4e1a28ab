# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

This is **release 1.0** with the closure work since, and it is **not signed off**. The RTL is frozen, and the outline of RTL freeze, a core of 1,558 x 2,493 um in a die of 2,259 x 3,194 um, is a goal of the limits. The table gives each target against the latest whole run: the flow of commit 264fbb1 (wire capacitance scaled to the extraction, no one-drive repair buffers, twin clock gates across the lane column, a 230 um packer channel; `runs/wire_estimate.rst`) built to GDS, then `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` on the tree of commit 1529b65; the commits after it change only the records, this file and the pending rows' texts. Sign-off and the project's own checks read the same routed database. Release 1.0's run is in `runs/release.rst`, and `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage and mutants | as the limits set them | pass | sign-off `coverage` and `mutants`, also in CI |
| gate-level runs and equivalence | every bench run on both netlists, netlists equal to the RTL | pass (18 of 18, 6 of 6) | sign-off `gatesim`, `equiv` and `rtl` |
| setup, slow corner, OCV 5% | 0 ns or better | func -0.46 ns on 16 endpoints inside lane 4's coder; capture recovery -0.53 ns from `rst_n` on 58 flops; output ports and shift setup pass | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | func -0.56 ns (slow), -0.50 ns (typical), -0.42 ns (fast), worst from lane 1's former into its buffer; removal passes; shift -0.39 ns (slow) at scan data inputs | sign-off `slack` |
| clock slew and port skew | 150 ps; 0.5 ns (core), 0.6 ns (sensor) | 38 of 12,826 clock pins over 150 ps (290 ps, the context store's grant registers); port skew passes in func and capture, shift 11.9 ns against 1.2 ns | sign-off `clocks` |
| slew, capacitance, fanout | the kit's limits | 19 and 9 pins over at the slow corner; fanout passes | sign-off `electrical` |
| routing and antennas | no short, no antenna | 5 router markers of two nets over the lane 1 and 2 SRAM pair, of which sign-off counts one short (net21372 with VSS); antennas pass | sign-off `routing` and `antenna` |
| DRC and LVS | kit decks clean | DRC passes (the 844 markers of the recommended pad exit-length rule where the bond pads meet their I/O cells lie inside the pad cells and are not counted); LVS 1 short (the net of the routing row) | sign-off `drc` and `lvs` |
| static IR drop, functional | 2% at 1.25 x | VDD 0.84%, VSS 0.61% at 1.25 x (sign-off's 0.67% and 0.48% at 1 x against 1.6%; 72.2 mW on the core rails at 1 x, typical corner, from the activity of the bench's sustained workload on the routed netlist) | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 1.063%, VSS 0.564% at 1.25 x (80.2 mW at 1 x; worst VDD cell at (825, 2033) um beside the lane 1 and 2 SRAM pair; every net toggling at probability one half, typical corner, placement-estimated parasitics) | `make signoff-scripts` |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.73 ns at the fast corner (placement-estimated parasitics on the routed database) | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 1.87% (1,752 cells), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | 8 chains of 1,500 to 1,687 flops between head and tail; the shift simulation on the routed netlist passes, and its three faulty runs fail | `make signoff-scripts` |
| SRAM macros, grid, placement | ten SRAMs, every supply pin on the grid | pass | sign-off `macros`, `grid` and `placement` |
| core outline | portrait near 1.6:1 at 54% | 1,559 x 2,491 um (1.60:1), 54% at the floorplan, 62.8% (fails the floorplan check's band of 4 points) after routing | `make signoff-scripts` |

Every miss stands in `signoff/pending` with its figure and cause:

| row | figure and cause |
| --- | --- |
| `early/kerikeri:exceptions:blanket` | the placed database of the CI flow has no stitched scan chains yet, so in shift every core_clk path is a functional path under the false paths to scan-flop D pins; the chains are stitched after placement in the routed flow |
| `kerikeri:electrical` | 19 pins over the slew limit at the slow corner (worst 3.25 ns at place23277/A) and 9 over capacitance (worst 131.5 fF at the even line buffer SRAM's A_DOUT[53], whose limit is 64 fF); at the typical and fast corners 2 SRAM data inputs over the slew limit (the FIFO's A_DIN[4], lane 4's A_DIN[13]) and 3 and 2 SRAM outputs over capacitance (runs/wire_estimate.rst) |
| `kerikeri:slack` | func at the slow corner: setup -0.46 ns on 16 endpoints inside lane 4's coder; hold -0.56 ns (slow), -0.50 ns (typical), -0.42 ns (fast) on 66 to 130 endpoints, worst from lane 1's former into its buffer; capture: recovery -0.53 ns from rst_n on 58 flops and the same setup and hold; shift: hold -0.39 ns (slow) and -0.20 ns (typical) at scan data inputs; output setup passes (runs/wire_estimate.rst) |
| `kerikeri:clocks` | clock-pin slew 290 ps at the typical corner on 38 of 12,826 pins against 150 ps, worst at the context store's context_grant registers (runs/wire_estimate.rst); in shift the 27 port registers, all on the undelayed branch, sit 5.1 to 11.9 ns before the mean of the staggered registers against 1.2 ns, which the four-group stagger of the specification makes unavoidable |
| `kerikeri:routing` | the router ended with 5 Metal5 markers of two nets with the supply straps over the lane 1 and 2 SRAM pair, and sign-off counts one short, net21372 with VSS at (1323.9, 1880.0): the net runs from the packer channel into the lane 2 band, and its global route crosses the pair in grid cells without vertical capacity, where the detailed router can only jump the straps on Metal5; the ECO database passes this check (runs/wire_estimate.rst, runs/eco.rst) |
| `kerikeri:lvs` | 1 short, net21372 with VSS, the short of the routing row (runs/wire_estimate.rst) |
| `kerikeri-eco` | the signed-off database is still the routed one: the ECO stage, rebuilt on a fourth attempt, routes its changes to 0 router markers and closes func hold at every corner on sign-off's timing, but its hold buffers cost func setup 0.23 ns (-0.69 ns), it leaves 8 antenna nets, and it repairs neither the test modes' hold nor the rst_n recovery; the three attempts before stopped on DRT-1010, unrouted 12,225 nets, or reached 29 markers (runs/eco.rst, runs/release.rst) |
| `kerikeri-utilization` | the core was sized for 54% at the floorplan from the synthesized cells (1.21 mm2); placement repair, the trees, the hold and timing repair and the diodes bring the routed database to 62.8% (1.53 mm2 of cells), outside the floorplan check's band of 4 points; splitting nets at 1,000 um in place of 500 um saved 0.06 mm2 at global route (runs/wire_estimate.rst) |

What is closed since release 1.0, on sign-off's figures: the func hold misses at the dispatcher's queue and the removal misses, by a twin clock gate on each side of the lane column; func setup from -1.35 ns on 487 endpoints to -0.46 ns on 16, capture recovery from -1.89 to -0.53 ns, and slew and capacitance misses from 93 and 69 to 19 and 9 pins, by estimating wire capacitance as the extraction finds it (1.3 times the platform's figure) and keeping repairs off the one-drive buffer; clock-pin slew from 927 ps to 290 ps; the antenna net; router markers from 19 to 5 and the global route's overflow from 1,146 to 747 with the wider packer channel. What is open: the short of one net across the lane 1 and 2 SRAM pair, the remaining setup and hold misses, shift hold at scan data inputs, the ECO stage, which closes func hold and routing on its own database but costs setup and leaves antennas (`runs/eco.rst`), and utilization.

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
