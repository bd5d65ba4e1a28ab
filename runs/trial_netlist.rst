Trial netlist and lane count
============================

The first synthesis of the whole core, with ``LANES`` at 6, was run with ``make synth`` on commit 05ac4cc and placed with ``make place``. Every flop is a scan flop and every register enable goes through an inferred ``sg13g2_slgcp_1``.

Cell counts
-----------

=====================================  ===========  =====================================
figure                                 value        source
=====================================  ===========  =====================================
cells after synthesis                  104,064      ``build/flow/synth/stat.txt``
of which ABC buffers                   52,069
cells after synthesis, no buffers      52,000
scan flops                             12,126
clock gates                            929
cells after placement                  60,539       ``build/flow/place/place.log``
of which repair buffers                6,291
cell area                              1.15 mm2
=====================================  ===========  =====================================

The units synthesized alone give the split below (unit timing runs under ``tests/unit``, slow corner, before placement).

==================  ========  =========  ==============
unit                cells     flops      worst slack
==================  ========  =========  ==============
coder lane          5,070     1,240      +1.40 ns
dispatch            6,247     1,542      +1.36 ns
stabilizer          4,802     139        +1.28 ns
wavelet_h (each)    4,373     501        +1.51 ns
wavelet_v           2,384     650        +1.51 ns
context store       1,355     197        +1.53 ns
sensor_rx           1,231     432        +4.55 ns
packer              978       167        +1.39 ns
==================  ========  =========  ==============

Choice of LANES
---------------

The plan asks for the lane count between 4 and 7 that comes nearest 31,000 placed cells. The six lanes alone hold about 30,000 cells, mostly in their two 32-byte segment buffers and 29 contexts of flops, so no legal count comes near the plan's figure. Four lanes would give about 42,000 cells and five about 47,000, but the schedule model drops blocks with either at the specified rate and minimum blanking:

.. code-block:: text

   python3 -m model.schedule --lanes 4 5 6 7 --lines 8 9 16 17 64 65 --frames 3

=====  ==========================  ==================================  ===========================
LANES  peak slots (even / odd)     drops per 3 frames (8/16/64 lines)  worst latency (line times)
=====  ==========================  ==================================  ===========================
4      16 of 16                    48 / 108 / 474                      3.76
5      20 of 20                    12 / 42 / 210                       3.78
6      20 of 24 / 22 of 24         0                                   3.30
7      22 of 28                    0                                   3.39
=====  ==========================  ==================================  ===========================

``LANES`` therefore stays at 6, the smallest count that carries 100 Mpixel/s without a drop. The design is about 1.9 times the plan's cell estimate, which is listed as open. The core was sized from the synthesized area instead of the plan's 0.9 mm2 of cells: rows of 1,543 x 2,469 um (1.60:1) at 55.8% utilization, and a die of 2,244 x 3,170 um.

Placement
---------

At the slow corner after global placement, with ideal clocks and placement parasitics, ``core_clk`` had a worst slack of -0.47 ns (total -10.0 ns, 65 endpoints), against the trial netlist's bar of 5% of the period (-0.375 ns). The worst paths were long single-cycle logic: the vertical wavelet's row flags into the first horizontal level (about 36 levels), the offset subtract and gain multiply of the stabilizer in one cycle, and the lane's stop flag hanging off the coder loop (-0.29 ns). The coder loop itself, range to range, arrived at 3.33 ns in the lane's own timing run. These paths were then pipelined in the RTL. On the final commit's placement (the CI flow of commit 39a3836) each of them has +0.49 ns or more, and the worst path is the dispatcher's slot choice at -0.41 ns.

Slot choice
-----------

The slot choice ran from ``slot_in_use`` back to ``slot_in_use`` in about 35 gate levels: a count of used slots per lane, a tree of pairwise compares that found the best and the runner-up lane, the compare that lets the high row take the best lane again, the lane and slot multiplexers, and a decoder of the chosen lane and slot into the 24 slot bits.

.. code-block:: text

   Startpoint: u_core.u_dispatch.slot_in_use[4]$_DFFE_PN0P_
   Endpoint: u_core.u_dispatch.slot_in_use[0]$_DFFE_PN0P_
                                     7.332   data arrival time
                                     6.919   data required time
                                    -0.414   slack (VIOLATED)

The choice now compares every pair of lanes at once and keeps the best lane, the runner-up and the high row's lane one-hot, and ``dispatch`` sets the slot bits from one-hot masks of the slots taken, so no compare tree and no decoder remain in the loop. The new module was proved equal to the old one by a SAT miter in Yosys (``sat -prove``) at ``LANES`` of 4, 6 and 7, on every output and on the slot masks against the old module's decoded grants; a deliberately wrong compare in the new module made the proof fail. The dispatcher's unit bench and the chip bench pass unchanged.

=======================================  ===========  ===========
slow corner, ideal clocks, placement     before       after
=======================================  ===========  ===========
``core_clk`` worst slack                 -0.41 ns     +0.18 ns
worst endpoint                           slot choice  lane 4 byte buffer, from the packer's write pointer
=======================================  ===========  ===========

The trial netlist therefore places within its bar, with no negative slack on ``core_clk``.
