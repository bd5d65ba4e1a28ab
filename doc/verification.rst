Verification
============

The chip is verified against the chapters *Interface* and *Coding algorithm* at three levels: the reference model against a direct transform and its own decoder, each unit against the model, and the whole chip at its pads. This chapter lists what each level runs and what it leaves out. The figures come from the runs named in the README.

Reference model
---------------

``make model-test`` runs the model's own tests (``python3 -m model.selftest``, 45 tests). They compare the line-buffer form of the vertical level with a direct 5/3 transform on frame heights 2 to 12, 15 to 17, 31 to 33, 64, 65, 100 and 127 to 129. They decode 600 random blocks, including blocks cut by the budget and the cap, and check that the decoded bins and states equal the coded ones. They rebuild whole frames exactly, and check that a decoder which loads the initial states at each change of the frame bit follows streams with frames cut short. ``make tables`` regenerates ``rtl/coder_tables.svh`` and ``rtl/stabilizer_defaults.svh`` and fails if they differ from the committed files.

Unit benches
------------

``make unit`` runs one self-checking bench for each unit group, in Verilator and, where the code allows, in Icarus.

================  ========================================================================================
unit              what the bench checks
================  ========================================================================================
coder lane        124 blocks bit-exact against the model: packets, stop points and saved contexts; budgets
                  of 1 to 1,024, caps of 2 to 255, sign bins cut by the stop, stalls, context bypass,
                  sequence wrap; 1,049 cycles for a 1,024-bin block
front end         the stabilizer over all 4,096 pixel values in seven configurations; both wavelet levels
                  and the receiver against the model on heights 2, 3, 4, 5, 8 and 13, aborts, extra lines
                  and back-to-back frames
back end          slot choice and ties, drops, successor start from the initial states, sequence numbers,
                  store bursts and scoreboard, packer order, whole-packet commit and ``out_phase`` timing,
                  at ``LANES`` 4, 6 and 7
SPI registers     every register, short transfers, STATUS and DROPS collisions, ``rst_n`` at each bit of a
                  transfer and swept across the rise of ``rst_n``
chip              outputs known after reset, ``out_clk`` rate, soft resets, test-mode reset bypass and scan
                  output multiplexers
================  ========================================================================================

Chip bench
----------

``make bench`` builds ``tb/kerikeri_tb.sv`` with the RTL and runs each of its nine runs. The bench drives the sensor port, SPI and resets at the pads, and compares every packet with the model's packets for the same frames (``tests/make_cases.py`` writes the cases). Packets of one block must come in order, blocks in any order. Every run that sends frames asserts a latency of at most four line times and no dropped block at or above the minimum blanking.

================  ========================================================================================
run               covers
================  ========================================================================================
``workload``      three 16-line flat-field frames with shot noise at 100 Mpixel/s and the minimum blanking,
                  every lane busy; prints ``FIGURE mpixel_per_s`` and ``FIGURE latency_lines``
``noise``         noise frames at the full budget and at a lowered cap, empty blocks among long ones
``heights``       heights 2, 3, 5 and 8, changed stabilizer settings, registers written in mid-frame
``drops``         too-short line blanking that drops blocks, then a frame that must match the model
``framing``       short and long lines, early ``sensor_fval`` fall, unequal pairs, extra lines, a frame
                  start that cuts the last precinct, ``sensor_lval`` rising with ``sensor_fval``
``reset_chip``    ``rst_n`` at its minimum length in mid-traffic across clock phases, the first SPI
                  transfer after it, ``rst_n`` inside a write and across its crossing into the core
``reset_soft``    ``CONTROL`` bits 0 and 1 alone and together, the frame bit after a soft reset
``spi``           reset values, read and write, unused addresses, clear-on-write registers
``wrap``          a 129-line frame whose precinct count wraps, then a 2-line frame
================  ========================================================================================

Sign-off runs the same bench as its ``bench`` check and draws 50 mutants for its ``mutants`` check. CI runs both. Four survivors remain: a read enable held during SRAM writes, a stagger delay tap (it acts only in shift), a reset of a lane flop that is written before it is read, and two drop-ordering conditions that need drops from both rows in one cycle.

Other checks
------------

``make fourstate`` runs the chip in Icarus with four-state logic and fails if any control output or ``out_data`` is unknown after reset. It is also run once without the reset, where it must fail. ``tests/scan/run.sh`` flushes a random pattern through all eight scan chains of the stitched netlist at the 40 ns shift clock, with the functional inputs and SRAM outputs toggling at random, which is the assertion behind the shift-mode false paths. ``scripts/check_floorplan.py`` holds the placed database to the floorplan (macro places and orientations, keep-outs, pad sides and order, utilization, supply pins, TopMetal2 spacing and routing layers) and must fail on a turned macro.

What is not verified
--------------------

Gate-level simulation, coverage and equivalence have not been run on a final netlist, since the routed layout is not finished. The ``DROPS`` rule that a write wins against a drop, the exact cycle of the STATUS collision rule, a receiver overflow and the 16-bit wrap of ``FRAMES`` and ``DROPS`` are tested only in the unit benches, because the pads cannot time them.
