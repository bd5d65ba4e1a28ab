# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

The design is **not signed off**. The RTL is frozen, and the outline of RTL freeze, a core of 1,558 x 2,493 um in a die of 2,259 x 3,194 um, is a goal of the limits. The table gives each target against the sign-off run of commit 624225d (`runs/signoff2.rst`) and the project's own checks on the same database, unless it names another run. That run was killed by the out-of-memory handler before its DRC, LVS, routing, IR and record checks ended, so it gave no verdict; a partial run then passed IR and RTL equivalence, and the rows of the other unjudged checks name the first whole run (`runs/signoff.rst`, commit 0de02f7). `runs/runs.rst` lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | sign-off `bench` and `goals` |
| coverage | 90% of lines and branches | passes (98.6% of lines, 97.3% of branches in the first run) | sign-off `coverage`, in CI |
| mutants | as the limits set them | passes, with four survivors listed in the run's notes | sign-off `mutants`, in CI |
| setup, slow corner, OCV 5% | 0 ns or better | func -1.30 ns on 480 endpoints (dispatcher into the lanes' clock gates), -0.75 ns at `out_data`, recovery -0.32 ns; capture recovery -1.79 ns from `rst_n`; shift +37.6 ns | sign-off `slack` |
| hold, slow and fast corners | 0 ns or better | func -3.17 ns (slow) and -1.51 ns (fast) at the dispatcher queue, removal -2.86 ns; shift +1.48 ns (slow), +0.57 ns (fast) | sign-off `slack` |
| routing | no marker, no antenna | 631 router markers, 618 of them shorts of six nets through the pad bodies east of the FIFO (not judged by sign-off); 3 antenna nets | route log, sign-off `antenna` |
| DRC and LVS | kit decks clean | density deck 43 markers (metal fill coverage, Metal2 global density); main deck and LVS did not end; first run: 4,136 DRC markers, 1 LVS short | sign-off `drc` and `lvs` |
| static IR drop, functional | 1.6% at 1 x (2% at 1.25 x) | passes (partial run); 0.645% (7.7 mV) at 86.2 mW in the first run | sign-off `ir` and `power` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 0.743%, VSS 0.537% at 1.25 x (79.4 mW at 1 x with every net toggling at probability one half, estimated parasitics) | `make signoff-scripts` (`scripts/ir_drop.py`) |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.4, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.12 ns at the fast corner (estimated parasitics) | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 2.21% (1,997 cells), every mode's repair together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer | `make signoff-scripts` |
| scan chains | eight, full scan | 8 chains of 1,500 to 1,687 flops, each shifting flops + 1 cycles; the shift simulation on the final netlist passes, and its three faulty runs fail | `make signoff-scripts` |
| placed cells | about 31,000 in the plan, corrected to the measured count | 76,974 after routing, without fill and decap cells (split by unit in the plan) | `scripts/unit_cells.tcl` |
| SRAM macros | ten | ten | sign-off `macros` |
| core outline | portrait near 1.6:1 at 54% | 1,558 x 2,493 um (1.60:1), 54% at the floorplan, 61.4% after routing | `make signoff-scripts` |

Every miss stands in `signoff/pending` with its figure and cause. What is closed: the scan heads and tails (shift passes setup and hold at both corners), the `spi_cs_n` crossing bound, the crossings and the constraints in every mode, and the routed setup of the lanes, which the lane regions took from -10.08 ns to inside the period (the worst path is now the dispatcher's, at -1.30 ns). What is open: hold in func and capture, which comes from the skew of the clock trees below the clock gates (`runs/clock_tree.rst`); clock-pin slew, the port skews and the output setup that the late output registers cost; the router's shorts of six nets through the pad bodies east of the FIFO, fixed in the flow after this run by a keep-out at global route (`runs/lane_regions.rst`); the metal density and the GatPoly fill, which a new fill clears on the kit's deck but no sign-off run has read (`runs/fill.rst`); the ECO stage; and utilization.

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
| `make ci` | everything that CI runs; `.ci/run` calls it, in about 22 minutes |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make handoff` | GDS, LEF, Liberty and SPEF of the slow, typical and fast corners, netlist and the constraints of every mode, in `build/handoff` |

The flow from synthesis to the routed database took 2.5 hours on 8 threads in the last run, two of them in the detailed route, and a sign-off run takes more than an hour; run it alone, since its DRC and LVS steps need most of the memory. The ECO stage (`make eco`, `flow/eco.tcl`) repairs slew, capacitance, setup and hold on the extracted routed database and routes again the nets that it changed, the nets with router markers and the nets on pad and SRAM pins. It is not yet part of the GDS chain, so the GDS and the sign-off run are those of the routed database.

`build/` may be a link to a folder outside the checkout.
