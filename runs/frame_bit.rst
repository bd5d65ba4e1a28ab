Frame bit, and the placement of the placer's repair buffers
============================================================

The packet header's frame bit is the only mark of a new frame in the packet stream, since the header carries the
precinct modulo 64. Two defects let two frames that send packets, one after the other, carry the same bit, so that a
decoder that loads the initial context states at each change of the bit decoded the second frame from the states
that the first left. This record gives the cause and the mend in the RTL, the tests that show it, and the layout of
the mended RTL, whose first run showed a fault of the placement stage.

Cause
-----

``dispatch`` inverted the bit at every frame start that a row reported. A frame that sends no packet, because a
receiver reset or a framing error aborts it before its precinct 0 opens, still inverted it. The vertical level holds
the frame events that arrive while a frame's last precinct is emitted and keeps at most three, so that a fourth event
dropped a start and an abort. Each of the two made the count of starts that the dispatcher saw differ from the count
of frames that send packets by one.

Mend
----

The frame bit now inverts at the first block that a frame opens (commit 1ee914a). Every opened block gives its coded
packets or a drop packet, so a frame that opens no block sends no packet and leaves the bit alone, and the dropped
start and abort of a held frame with no rows no longer matter. The rows of the dispatcher count frame starts modulo 4,
and the row that opens second in a frame takes the bit that the first gave it.

A core soft reset loses the packets inside the pipeline and cuts the packet on the port, which the FPGA drops. The
dispatcher therefore keeps, on the chip reset alone, the frame bit of the last packet that the port sent whole, and
loads the frame bit from it as the pipeline leaves reset (commit 3ef2c92). The packer reports a packet in the cycle
after its last word goes on the port, and the pipeline reset clears the report with the port. The pipeline now
enters reset only on an edge at which ``out_clk`` falls, so that the FPGA captures the last word of a packet whole or
captures the cleared port, and the chip and the FPGA agree on which packets were whole. Before that change a reset on
the edge at which ``out_clk`` rose could clear the port as the FPGA captured it.

Tests
-----

Each new test fails on the RTL before the mend and passes after it. The bench's decoder check splits the packet
stream at each change of the frame bit, as the chapter *Coding algorithm* tells a decoder to, and compares the split
with the frames that the bench sent. On the RTL of commit f0c9c98, before the mend:

.. code-block:: text

   test=no_packet  FAIL
    frames 0 and 2 both have frame bit 0, so a decoder takes header 40080800 at 1542.619 us for frame 0
   test=held_frames  FAIL (all 10 groups)
    frames 0 and 3 both have frame bit 0, so a decoder takes header 40080800 at 51.724 us for frame 0
   test=reset_soft  FAIL
    frames 0 and 2 both have frame bit 0, so a decoder takes header 40080800 at 161.764 us for frame 0

``no_packet`` (``LINES`` 130) sends frames of 129 lines whose ``sensor_fval`` falls 40, 70 or 100 periods after line
128, each followed by a frame that sends nothing: a receiver reset in its line 0, a line 0 of 600 pixels, or
``sensor_fval`` high for one pair. ``held_frames`` sends, for ``LINES`` 2 to 6, a frame, ``sensor_fval`` low for 1 to
100 periods, two or four frames of no lines, and a whole frame. The dispatcher's unit bench checks the bit after a
frame start that one row alone saw, after a start and abort with no block between, and after pipeline resets before
and after a frame's first whole packet. The run that cuts a frame's first packet on the port failed on the RTL of
commit 1ee914a, which counted the header, and passes now. The bench also checks that the port changes only at
falling edges of ``out_clk``, a soft reset included.

A review of the rule worked cases through the RTL in simulation. The rows were never more than one frame start apart,
for at most 6 cycles, and no block opened while they differed (426 runs with 0 to about 130 frames of no lines
around the end of a last precinct). It found two faults. The reset on the capture edge of ``out_clk`` is mended above.
Packets of two frames can interleave at the port when the second frame starts under two line times after the first
ends, which is a framing error, or follows a receiver reset whose blanking is not checked: with ``LINES`` 16 and a
receiver reset 1.7 us after a frame's end, the frame bit changed seven times over the two frames. With the minimum
frame blanking of four line times, a frame's last packet leaves within the latency bound of four line times, before
the next frame's first block opens, and no interleaving was seen. *Interface*, Output port now states this limit.
The RTL is not changed for it.

Layout of the mended RTL
------------------------

The first run of the flow on the netlist of commit 3ef2c92 (105,972 cells, 12,819 flops) read -3.34 ns on
``core_clk`` at the tree stage, and its global route ended its 50 rounds with 201 units of overflow and 10.58 m of
wire. The signed flow of commit 4722c91 had routed with no overflow and read -0.32 ns after the global-route stage's
repair. A run on the netlist of commit 1ee914a, stopped for the second change of the RTL, had read -2.10 ns at the
tree stage and -1.48 ns after that repair. The worst paths ran from lane 0's flops through buffers that stood up
to 600 um from every pin that they joined. The placer's timing-driven mode had kept the 7,150 buffers of its first
repair, at an overflow of 0.63:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 261, overflow: 0.632, keep resizer changes at: 1, HPWL: 2656757520
   [INFO RSZ-0038] Inserted 7150 buffers in 1794 nets.

Those buffers join no lane group, so the lane regions pushed them out of the lane bands for the rest of the global
placement, and the free cells followed them. On the placed database, 1,011 of 8,294 buffers lay over 50 um outside
the box of the pins that they join (worst 941 um, 204 mm in all).

.. list-table::
   :header-rows: 1

   * - placement stage
     - placement ``core_clk`` (ns), TNS
     - tree stage ``core_clk`` (ns)
     - global route
   * - as before
     - -11.05, -4,310
     - -3.34
     - 201 units of overflow, 10.58 m
   * - buffers over 20 um outside their pins' box moved to the pins' centre (1,347, 191 and 22 in three rounds)
     - -8.49, -2,791
     - -3.56
     - not run
   * - the placer's repairs kept virtual (``-keep_resize_below_overflow 0``), and the same move
     - -4.68, -1,478
     - -1.37
     - no overflow, 6.77 m; after the stage's repair -1.10 ns, TNS -35.8 ns, hold -0.80 ns

The third was adopted (commit 8848e9e). With its repairs virtual the placer leaves no buffer far from its pins, and
the move found none. Repair and tree buffers are added after the regions are dropped, as before.

Route and ECO rounds
--------------------

The route stage ended with no marker after its two antenna rounds, at -3.52 ns on the output ports (their forwarded
clock mixes both corners in the stage's session) and a hold of -0.36 ns. The first ECO round read -0.91 ns on
``core_clk`` at the context store's ``write_word[1]`` (TNS -2.50 ns) and +0.05 ns of hold. The second round's first
pass repaired func from -1.48 ns to -0.29 ns on its scaled extraction. Its worst endpoints, the context store's
``context_read_valid`` and ``context_word`` and lane 5's ``info_used``, were left without a clock buffer, since each
one's hold (0.37 to 0.45 ns) was under the delay that the buffer needed plus the hold margin:

.. code-block:: text

   eco: u_core.u_context_store.context_read_valid[4]$_DFF_PN0_/D at -0.291 ns left, launch 0.213 ns after capture, 1.304 ns on its own paths, hold 0.448
   eco: u_core.u_lane[5].u_coder_lane.u_buffer.info_used[0]$_DFF_PN0_/D at -0.276 ns left, launch 1.392 ns after capture, 0.922 ns on its own paths, hold 0.372

Its first pass routed at -0.56 ns and its second, after the same repair, at -0.27 ns, with +0.08 ns of hold, on
the scaled extraction of each pass. The second round repairs setup by sizing alone, and the cells that cost the time
have no stronger size in the kit: on the context store's round robin an ``sg13g2_a22oi_1`` drove 0.08 pF of routed
wire at a 1.13 ns slew (1.26 ns of delay) and an ``sg13g2_o21ai_1`` 0.08 pF at 1.24 ns.

A setup ECO stage now follows the second round (``flow/eco_setup.sh``, ``flow/eco_setup.tcl``, commit e5b3942). On
the second round's routed database and scaled extraction it puts a buffer beside each cell whose output slew is over
0.4 ns on a path under the 0.1 ns setup margin, sizes, repairs hold in func and routes the changes. Tried on the first
pass's routed database before its route, it put 13 buffers and read +0.12 ns of setup and +0.10 ns of hold.
Its route, of 7 buffers and the cells that sizing changed, ended with no marker, at +0.12 ns of setup and +0.06 ns of
hold on its own scaled extraction.

Sign-off
--------

``signoff run signoff/kerikeri.toml -j 12 -D stage=eco_setup --record`` and ``make signoff-scripts`` ran side by side
on the setup ECO's database and GDS (89 minutes, DRC the longest step):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 265 s
   FAIL  electrical   7 of 28 items passed, 252 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_stagger_delay_1.u_delay[11].u_cell/X 488.7 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_0__091844_/X 16 (at most 8), clkbuf_0__091847_/X 16 (at most 8)
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 7.2207e+06 (at most 7.216e+06)
   SIGNOFF FAIL kerikeri (not signed off): 26 passed; failed: electrical, goals; open: size

.. list-table::
   :header-rows: 1

   * - figure
     - layout of commit 4722c91 (RTL before the mend)
     - layout of commit e5b3942
   * - setup, hold (sign-off)
     - +0.101, +0.060 ns
     - +0.118, +0.060 ns
   * - shift hold, fast and slow corners
     - +0.100, +0.199 ns
     - +0.099, +0.121 ns
   * - shift port skew
     - 0.92 ns
     - 1.10 ns
   * - cell area, utilization
     - 1.523 mm2, 62.7%
     - 1.543 mm2, 63.1%
   * - placed cells without fill and decap
     - not counted
     - 78,409
   * - total wire (sign-off)
     - 5.481 m
     - 5.219 m
   * - power, functional IR drop at 1 x
     - 89.3 mW, 0.63%
     - 88.5 mW, 0.57%
   * - hold buffers
     - 3.32%
     - 3.20%
   * - electrical, scan shift simulation
     - pass, pass
     - fail, fail

The electrical misses are on clock nets that no ECO round repairs: the last delay cell of stagger group 1's line stands
far from group clock multiplexer 1, and the tree stage left three gated-clock roots of 16 sinks. The scan shift
simulation loses chain 6's bit at its head: the link has 5 delay cells, where the simulation's delay model needs 6,
while sign-off reads +0.655 ns of shift hold on it at the slow corner. The die grew by 1 um each way because the
floorplan sizes the core from the synthesized area. Each stands in ``signoff/pending``; none was repaired in this
run. The stagger, hold-buffer, IR drop of the random-fill shift (VDD 0.904% at 1.25 x), TopMetal2 spacing and
four-state checks pass.
