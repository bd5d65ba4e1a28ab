# Kerikeri-Codec

The Kerikeri-Codec is a noise-adaptive raw image compressor for scientific and medical camera heads, built as a flat IHP SG13G2 chip with its own pad ring. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s on a double-data-rate port, stabilizes their noise with a square-root transform, transforms each two-line precinct with an integer 5/3 wavelet, codes 128-coefficient blocks in six arithmetic-coder lanes and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI.

![placement after the clock tree: SRAMs blue, standard cells orange, pad ring grey](runs/placement.png)

The picture shows the placed and clocked database (`make picture`), since the routed layout is not finished.

The design is **not signed off**. The table gives the state of each target and the run that measured it.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, no block dropped | 100 Mpixel/s | 100.0 Mpixel/s | bench `+test=workload`, sign-off `bench` in CI |
| latency | at most 4 line times | 3.24 line times | bench `+test=workload` |
| core clock, slow corner, OCV 5% | 7.5 ns, slack 0 or better | +0.18 ns at placement with ideal clocks; +0.80 ns after the clock tree and repair on an earlier netlist | `make place` after the one-hot slot choice (`runs/trial_netlist.rst`); `runs/cts.rst` |
| hold, both corners | 0 ns or better | +0.05 ns after repair, before routing (functional mode) | `runs/cts.rst` |
| placed cells | about 31,000 | 60,397 at placement, 69,629 after the tree and repair | `runs/trial_netlist.rst`, `runs/runs.rst` |
| SRAM macros | ten | ten | synthesis |
| core outline | portrait near 1.6:1 at 54% | 1,543 x 2,469 um rows, 56% placed, 60% after repair | `runs/runs.rst` |
| routing | no overflow, no DRC | global route: 3,496 overflow, 152 antenna nets; detailed route not finished | `runs/global_route.rst` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off `mutants` in CI |
| static IR drop | 2% per rail at 1.25 x the worse workload | not measured | |
| hold buffers | under 8% of cell area | 1,177 buffers after repair; share not yet measured | `runs/cts.rst` |
| stagger | 4 groups, 2 ns apart, none over 30% | not measured on a built tree | |

Open items are listed, each with its figure, in `signoff/pending`. No whole sign-off run has been made yet: the routed database is not finished, so the layout, timing, power and deck checks are still to run. The runs and their records are in `runs/`.

## Documents

The specification is in `doc/` (reStructuredText): the plan with its floorplan, clocking and derived budgets, the interface (ports, registers, resets and the outcome wherever requests meet), the coding algorithm, the microarchitecture, the pad and test-pin map, integration notes and the design review.

## Tools

The build needs the tools installed on this machine: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the installed `signoff` command, which is the project's sign-off. `pytest` is installed by `.ci/run` where it is missing.

## Use

| command | what it does |
| --- | --- |
| `make test` | reference model tests, generated tables, unit benches, chip bench, four-state check |
| `make function` | sign-off's lock, design, bench and mutant checks on the RTL |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, each stage redone when its inputs change |
| `make ci-flow` | placement, sign-off's early run on the placed database and the floorplan check |
| `make ci` | everything that CI runs; `.ci/run` calls it |

`build/` may be a link to a folder outside the checkout. A stage is redone when the content of its inputs changes, not their dates.
