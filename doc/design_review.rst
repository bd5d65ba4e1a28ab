Design review
=============

This table keeps the faults found in the plan of the Kerikeri-Codec and what became of them. Findings R1 to R12 come from a review of the plan and S1 to S4 from a second review of the plan. T1 is a later change to the architecture, the heads and tails of the scan chains, with the failing case that called for it, and T2 to T6 come from the review of that change. F1 is a later fault in the rule for the frame bit, with the failing cases that show it. Each finding has a failing case. R1 to S4 were fixed in the plan or in the specification without relaxing a target, and where a later finding has no fix the fourth column gives the reason. The last column names the test or run that must show that the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At the bottom of a frame the line buffers hold ``2*x[2K+1] - x[2K]`` and ``4*x[2K] + H[K-1] + 2`` after the last odd line, which cannot give ``H[K] = x[2K+1] - x[2K]``. The frame end was only seen when ``sensor_fval`` fell, after ``x[2K]`` had been overwritten, and at the top the mirrored ``H[-1]`` was missing.
     - serious
     - The frame height is the register ``LINES``, so the last odd line forms ``H[K]`` while ``x[2K]`` is readable. Line 0 stores ``4*x[0] + 2`` and precinct 0 adds ``H[0]`` twice. The predict is written as ``(P + 1) >> 1``.
     - The reference model's check against a direct 5/3 transform for every frame height tested. Bench runs with even, odd and the minimum frame heights, compared with the model.
   * - R2
     - The packet header had no field for the block's top bit-plane, so a decoder could not place the first bin. A third header word would need 174 bytes of port time a block against 170 available at no blanking.
     - serious
     - A 4-bit top-plane field in the two header words, in place of the lane field. The specification fixes the field layout.
     - The model decodes its own packets back to the quantized samples. The bench compares the packet stream with the model's.
   * - R3
     - A reset synchronizer on ``spi_sclk`` needs two clock edges, which come only inside a transfer, so the first two bits of the first transfer after every chip reset were lost.
     - serious
     - The SPI shifter is held in reset while ``rst_n`` is low or ``spi_cs_n`` is high, and leaves it when ``spi_cs_n`` falls while ``spi_sclk`` is still low. S3 refines this.
     - A bench run with an SPI write in the first transfer after ``rst_n`` rises and after each soft reset, read back.
   * - R4
     - A dropped block never saved its contexts, so the block at its position in the next precinct waited forever. One more lane froze in each precinct until all six had stopped.
     - serious
     - The successor of a dropped or aborted block starts from the initial states, and every frame starts from them, so no block waits on a save that never comes. The model and decoder follow the same rule. S2 refines how this is done.
     - The bench's short-blanking run that drops blocks, followed by a normal frame that must match the model exactly.
   * - R5
     - In shift, the kit's scan flop and clock gate time D and GATE with no condition on the scan enable, so every functional path between stagger groups is held to the stagger. A lane-to-packer path would need about 4 ns of hold delay at the fast corner, about 10 ns at the slow corner, which breaks the 7.5 ns period.
     - serious
     - The groups are ordered against the data flow. The ``shift`` constraints set ``test_mode`` and ``scan_en`` by case analysis and declare false paths, each with its reason, to scan-flop D pins, clock-gate GATE pins and SRAM inputs. The scan shift simulation toggles the functional inputs and SRAM outputs at random as the assertion behind them.
     - Sign-off shift-mode timing with only the scan paths timed. The scan shift simulation on the final netlist. The hold-buffer area script in ``shift``.
   * - R6
     - The coder loop as first planned (context multiplexer, LPS table, 9-bit subtract, leading-zero renormalization) adds up to 8.09 ns at the slow corner with OCV, scan-flop setup and uncertainty, before wires.
     - serious
     - The next context state is read a cycle early with a bypass, with its LPS ranges and shifts for all four range quarters, so the loop only selects by two range bits. The LPS shift comes from the table, which leaves a one-bit shift after the subtract. The loop is then estimated at 5.4 ns. After placement its range-to-range path has +1.24 ns of slack at the slow corner.
     - Placed slow-corner timing of every lane's loop on the trial netlist, within 5% of the period, then sign-off setup.
   * - R7
     - A lane that codes its slots in the order they were opened makes blocks that close in mid-line wait behind the L3 and H3 blocks that close at the line's end. A schedule model gave 3.83 to 4.06 line times of latency and 22 slots in use.
     - serious
     - Each lane codes its closed slots in closing order. A block still waits only on blocks that closed earlier, so no cycle can form. The same model then gave 3.31 line times and 19 slots (estimates).
     - The bench's latency figure on the sustained run and on the run that saturates the bin budget, each at most four line times.
   * - R8
     - Metal5 straps cannot reach the rotated SRAMs, whose Metal4 supply stripes then run parallel to Metal5.
     - serious
     - The rotated line buffers, context store and FIFO are fed from TopMetal1 straps with stacked vias down to Metal4.
     - Sign-off checks of macro supply pins, the grid and IR drop.
   * - R9
     - Columns of 430, 720 and 260 um cannot hold a 703 um SRAM with two 40 um channels and the 417 um context store in a 1,450 um core.
     - minor
     - The context store is rotated and the packer lies north and south of the FIFO. The columns are about 380, 783 and 200 um.
     - The floorplan check in CI (macro places, orientations, keep-outs, utilization).
   * - R10
     - Stagger groups made of lane pairs hold 33% of the flops when ``LANES`` is 4 or 7, over the 30% limit.
     - minor
     - Groups are assigned by flop count after synthesis, at most 27% each. At six lanes whole lanes could not do that (33.7% in one group), so the byte buffers of lanes 0 and 1 run in groups 0 and 1, which gives 26.3, 25.0, 23.4 and 25.2%.
     - The stagger script on the final layout.
   * - R11
     - ``spi_miso`` launched on the falling edge of ``spi_sclk`` leaves 5 ns for two pads and the clock tree against the 20 ns output delay, where 4.7 to 5.2 ns are needed.
     - minor
     - ``spi_miso`` changes just after the rising edge, which leaves 30 ns of the 50 ns period.
     - Sign-off output timing of ``spi_miso`` in ``func`` and ``capture``.
   * - R12
     - A default budget of 960 bins is 7.5 bins a pixel, not the eight that six lanes give.
     - minor
     - The default budget is 1,024 bins, which relies on the minimum line blanking of 64 pixel times.
     - A bench run at minimum blanking with the budget saturated and no block dropped.
   * - S1
     - The last two precincts of every frame needed more than the 24 slots at full rate, so blocks were dropped. In an 8-line frame at minimum blanking, line 7 emitted precinct 3 right after line 6 had emitted precinct 2, one line time apart instead of two, which needs 26 slots.
     - serious
     - The last precinct is emitted after the last line from the line buffers alone, paced like a line, so precincts close two line times apart at the end of a frame too.
     - The schedule model at minimum blanking. The bench's minimum-blanking runs with no block dropped.
   * - S2
     - A dropped block of precinct ``k`` wrote the initial states into the half of the context store that precincts ``k`` and ``k-2`` share, while the block at its position in precinct ``k-1`` was still queued and had not loaded the states of ``k-2``. That block then coded from the wrong states.
     - serious
     - A dropped block writes nothing to the store. The next block at its position is told by its close descriptor to start from the initial states. The closed blocks at one position save strictly in order of a per-position sequence number, so no block can overwrite a half that a queued block still has to load. This also removes a wait that an early frame start could leave unanswered.
     - The dispatch unit test of drops and of the successor's start from the initial states. The bench's short-blanking run followed by a frame compared with the model.
   * - S3
     - When ``rst_n`` was released during an SPI transfer, the shifter left reset in the middle of the transfer and took the rest of it as the start of a new one, which could end in a false register write.
     - serious
     - After ``rst_n`` rises the SPI shifter stays in reset until ``spi_cs_n`` has been seen high through a synchronizer, so the running transfer is ignored to its end.
     - The ``spi_regs`` unit test that releases ``rst_n`` at each bit of a transfer. A bench run that releases ``rst_n`` during a transfer and reads back every register.
   * - S4
     - The packet header could not mark the start of a frame, because a 7-bit precinct count wraps every 128 precincts and a frame of 1,024 lines has 512.
     - serious
     - The header has a frame bit and a 6-bit precinct count, and the decoder loads the initial states when the frame bit changes. F1 gives the rule for the bit.
     - The model's decoder test over consecutive frames. The bench's long-frame run of more than 128 precincts.
   * - T1
     - In the first whole sign-off run, shift failed at the ends of the chains. Hold was -3.18 ns at the lockup latches at the chain heads, where the tester's edge met a group 0 edge 1.6 to 4 ns later. Setup was -5.52 ns at the group 3 scan outputs and at ``spi_miso`` at the slow corner, and the shift port skew was 12.36 ns against 1.2 ns, because the port registers lay in stagger groups 2 to 9 ns apart.
     - serious
     - Each chain starts in a head flop on the falling edge of the undelayed branch of group 0 and ends in a tail flop on the packer's output clock gate, beside the packer register of the same ``out_data`` pad. AND gates with ``scan_en`` hold the heads' and tails' inputs and the heads' outputs at 0 outside shift, and ``spi_miso`` is held low in shift. On the tree-stage database at the slow corner, shift hold at the heads is +16.2 ns, scan output setup +20.8 ns and the shift port skew 1.07 ns.
     - Sign-off shift timing at both corners and its shift port skew. The scan shift simulation on the final netlist. Sign-off equivalence in ``func``.
   * - T2
     - At the slow corner the heads switch on the falling edge 24.01 to 24.41 ns after the pad's rising edge, and group 3's first flops at 25.31 ns, 0.89 ns later at nominal delays. With the 5% derates the two windows overlap. The heads' edge follows the half period rather than the delay lines, and the stagger check looked only at rising-edge flops at the fast corner, where the gap is 9.2 ns.
     - minor
     - No change to the design. The heads are 8 flops of about 12,825 (0.06%) and make no measurable current step, so the plan keeps them, and the receiver's 14 falling-edge flops, as edges of their own outside the 2 ns rule. The stagger report lists every falling-edge flop with its gap to the nearest group at both corners.
     - The stagger script on the final layout at both corners. On the tree-stage database its late arrivals put the heads 1.98 ns before group 3 and the receiver's flops 1.44 ns before group 1 at the slow corner.
   * - T3
     - The check that a chain runs through flops of its own group alone compared the map's group column with the chain number, and the stitching writes that column from the chain number, so the check could never fail on a stitched map. Its faulty copy edited the column by hand and tested only the parser.
     - minor
     - The stagger report traces every flop's clock pin in the database back to the delay line of its group. The stagger check holds every flop of a chain to the chain's group, every flop to exactly one chain, and each flop's clock latency to the span of its group's delay line. The faulty copy swaps two flops between chains 2 and 6 and leaves the group column as it was.
     - The stagger script. The swapped map and a mistimed flop table fail, and the stitched map passes at both corners.
   * - T4
     - The pending rows of sign-off still described the lockup latches that T1 removed. The constrained-paths row named the latches' false path and a ``spi_cs_n`` bound that now passes, so sign-off would find nothing under that row and fail instead of reporting it open. The slack and clocks rows cited the shift figures of T1's failing case, which no longer exist.
     - minor
     - Remove the constrained-paths row once the full run shows nothing under it, and delete the shift figures from the slack and clocks rows.
     - ``make signoff``, which fails a pending row with nothing under it.
   * - T5
     - Three statements disagreed with the netlist. The plan said that no path of ``func`` or ``capture`` leaves the tails, but in ``capture`` the scan output multiplexers select them, and ``scan_tail_<k>`` to ``out_data[k]`` is timed against ``out_clk`` (setup 0.70 to 0.88 ns, hold 6.26 to 6.42 ns at the slow corner). The plan and the scan chain notes said that each tail shares its leaf of the tree with its packer register, but after the tree chains 1, 4 and 6 are on other leaves. The plan gave group 3's offset at the slow corner as about 23 ns and as about 24 ns.
     - minor
     - The tails drive ``out_data[7:0]`` in ``capture`` with their D inputs held at 0, so their outputs are timed but constant. Each tail shares the clock gate of its packer register. Group 3's offset is given once, about 23 ns, from the tree-stage database with parasitics estimated from placement.
     - Sign-off output timing in ``capture`` and its port skew check.
   * - T6
     - Not shown to fail. Shift hold from the heads of chains 6 and 7 into their first flops is +0.535 and +0.210 ns at the slow corner on the tree-stage database, and rests on the delay cells of the tree stage's hold repair (-3.34 ns without them). With every wire's R and C scaled by 1.11, near sign-off's extraction, the slack falls to +0.411 and +0.091 ns, and no later stage repairs shift hold.
     - minor
     - None yet, because no routed database of the change exists. The 13 delay cells take 212 um2, well within the hold buffer limit.
     - Sign-off shift hold at the slow corner on the routed database, with extracted parasitics.
   * - F1
     - The frame bit inverted at every frame start, so a frame that sent no packet left the next frame with the bit of the frame before it. With ``LINES`` 130, a frame of 129 lines aborted with precincts 0 to 63 whole, then a frame cut by a receiver reset in its line 0, then a whole frame: the third frame's packets carried the first frame's bit, and a decoder took its precinct 0 for the first frame's precinct 64 and decoded it from the wrong states. The vertical level also kept at most three frame events behind a last precinct, so with two or four frames of no lines between two frames the second took the first one's bit.
     - serious
     - The frame bit inverts at the first block that a frame opens, and a frame that opens no block leaves it unchanged. After a core soft reset the next frame takes the inverse of the last packet that the port sent whole, and the reset takes effect only at an edge where ``out_clk`` falls, so the chip and the FPGA agree on which packets were whole. Any two frames that send packets, one after the other, then carry different bits, whatever frame starts are held or dropped between them.
     - The bench's decoder check, which splits the packet stream at each change of the frame bit and compares the split with the frames sent, on the runs across a frame that sends no packet and across frames held behind a last precinct. The dispatcher unit bench's pipeline reset before a frame's first packet.
