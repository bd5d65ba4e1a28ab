# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![routed layout with seal ring and fill: SRAMs yellow, pad ring around the core](runs/layout.png)

The design is **not signed off**. The RTL is frozen: coverage is measured in CI, and the outline that 54% utilization gives is a core of 1,558 x 2,493 um (3.884 mm2, 1.60:1) inside a die of 2,259 x 3,194 um. The table gives each target and the run that measured it; `runs/runs.rst` lists the runs.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | bench `+test=workload`, sign-off `bench` and `goals` |
| latency | at most 4 line times | 3.24 line times | bench `+test=workload` |
| coverage | 90% of lines and branches | 98.6% lines, 97.3% branches | sign-off `coverage`, in CI |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off `mutants`, in CI |
| setup, slow corner, OCV 5% | 0 ns or better | func: -13.63 ns at `spi_cs_n` (a conflict of two limits, see `signoff/pending`) and -10.08 ns on `core_clk`, 1,059 endpoints; shift: -5.52 ns on the group 3 scan outputs | `runs/signoff.rst` |
| hold, both corners | 0 ns or better | func: -1.59 ns (slow), -0.97 ns (fast), at scan-flop SCD pins; shift: -3.18 ns at the chain-head lockup latches | `runs/signoff.rst` |
| routing | no marker, no antenna | 2 Metal5 shorts of one net; 0 antenna violations | `runs/signoff.rst` |
| DRC and LVS | kit decks clean | DRC 4,136 markers (fill end caps, SRAM well spacing, metal density); LVS 1 short (the same net) | `runs/signoff.rst` |
| static IR drop, functional | 1.6% at 1 x (2% at 1.25 x) | 0.645% (7.7 mV) at 86.2 mW | `runs/signoff.rst` |
| static IR drop, random-fill shift | 2% at 1.25 x | VDD 0.710%, VSS 0.540% at 1.25 x (77.0 mW at 1 x, every net toggling with probability one half, estimated parasitics) | `make signoff-scripts` (`scripts/ir_drop.py`) |
| stagger | 4 groups, 2 ns apart, none over 30% | 26.3, 25.0, 23.4 and 25.2% of the flops; smallest gap 2.45 ns at the fast corner (placement-estimated parasitics) | `make signoff-scripts` |
| hold buffers | under 8% of cell area | 1.67% (1,476 cells), both modes' repairs together | `make signoff-scripts` |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 pairs closer (5,179 TopMetal2 shapes, 282 wide parts) | `make signoff-scripts` |
| placed cells | about 31,000 | 75,301 after routing (105,965 synthesized, 52,788 logic cells) | sign-off `size` and `placement` |
| SRAM macros | ten | ten | synthesis |
| core outline | portrait near 1.6:1 at 54% | 1,558 x 2,493 um, 54% at the floorplan, 60.6% after routing (outside the floorplan check's 4-point band) | `runs/floorplan.rst`, `make signoff-scripts` |

Every miss stands in `signoff/pending` with its figure. The sign-off figures come from one whole run (`runs/signoff.rst`) on the routed database that the flow of commit 0de02f7 builds; the crossing entries and the scan-data constraints were added after that run and checked by a partial run of the timing and crossing checks. The scan shift simulation passes on all eight chains of the final netlist.

## Documents

The specification is in `doc/` (reStructuredText): the plan with its floorplan, clocking and derived budgets, the interface (ports, registers, resets and the outcome wherever requests meet), the coding algorithm, the microarchitecture, the pad and test-pin map, integration notes and the design review.

## Tools

The build needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. `pytest` is installed by `.ci/run` where it is missing.

## Use

| command | what it does |
| --- | --- |
| `make test` | reference model tests, generated tables, unit benches, chip bench, four-state check |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks on the RTL |
| `make synth` ... `make route`, `make eco`, `make gds` | the flow stage by stage, each redone when the content of its inputs changes |
| `make ci-flow` | placement, sign-off's early run on the placed database and the floorplan check |
| `make ci` | everything that CI runs; `.ci/run` calls it |
| `make signoff` | the flow to GDS, the whole sign-off run, then the own checks below |
| `make signoff-scripts` | the own checks of the targets that sign-off does not measure: scan shift simulation on the final netlist, stagger groups and gaps, hold-buffer share, floorplan and utilization, IR drop of the random-fill shift, TopMetal2 spacing, four-state reset |
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist and the constraints of every mode, in `build/handoff` |

The ECO stage (`make eco`, `flow/eco.tcl`) repairs slew, capacitance, setup and hold on the extracted routed database and routes the change. Its detailed route does not yet finish (DRT-1010, listed open), so the GDS and the sign-off run are those of the routed database. `flow/constraints/test/scan_data.sdc` is read by sign-off in `func` and `capture` and by the flow from the ECO stage on; the earlier stages do not read it.

`build/` may be a link to a folder outside the checkout.
