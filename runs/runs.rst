Runs
====

Each row is one run that decided something, at the slow corner for setup and at both corners for hold, in the functional mode, from the stage's own log. WNS counts every path group; the ``core_clk`` column is that clock's group alone. The ``spi_cs_n`` path-delay group (-13.5 to -13.8 ns) is the worst group in every row and is listed in the records as a constraint to correct.

.. list-table::
   :header-rows: 1

   * - stage
     - run
     - WNS (ns)
     - core_clk
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells, area
     - record
   * - place
     - ideal clocks
     - -13.82
     - -0.24
     - -102.8
     - -0.42
     -
     -
     - 60,397; 2.149 mm2, 56%
     - trial_netlist.rst
   * - place
     - one-hot slot choice
     - -13.86
     - +0.18
     - -93.3
     - -0.40
     -
     -
     -
     - trial_netlist.rst
   * - cts
     - shift hold repaired
     - -25.68
     - -4.38 [1]
     - -184.1
     - +0.05
     -
     -
     - 2.29 mm2, 60%
     - cts.rst
   * - cts
     - shift hold reported
     - -13.46
     - +0.80
     - -96.7
     - +0.05
     -
     -
     - 69,629; 2.304 mm2, 60%
     - cts.rst
   * - grt
     - 50 rounds
     - stopped
     -
     -
     -
     - not ended
     -
     -
     - global_route.rst
   * - grt
     - 20 rounds
     - not read
     -
     -
     -
     - 9,463
     -
     -
     - global_route.rst
   * - grt
     - antenna reroute
     - stopped
     -
     -
     -
     -
     -
     -
     - global_route.rst
   * - grt
     - 10 rounds, no antenna
     - -13.78
     - -4.93
     - -1,867
     - -1.06
     - 3,496
     - 152 nets antenna
     -
     - global_route.rst
   * - route
     - 10 rounds
     - stopped
     -
     -
     -
     -
     - 29,809, 7,136, 6,263 [2]
     -
     - route.rst
   * - route
     - rounds 0 and 1
     - stopped
     -
     -
     -
     -
     -
     -
     - route.rst

   * - grt
     - wide channels (trial)
     - -13.61
     -
     -
     -
     - 2,904
     -
     -
     - floorplan.rst
   * - grt
     - packer channel (trial)
     -
     -
     -
     -
     - 2,902
     -
     -
     - floorplan.rst
   * - place
     - reworked floorplan
     - -13.80
     - +0.12
     - -93.0
     - -0.41
     -
     -
     - 2.170 mm2, 56%
     - floorplan.rst
   * - cts
     - shift hold repaired
     - -13.52
     - +1.81
     - -100.7
     - +0.04
     -
     -
     - 2.332 mm2, 60%
     - floorplan.rst
   * - grt
     - reworked floorplan
     - -13.66
     - -4.91
     - -1,256
     - -1.55
     - 906
     -
     - 2.350 mm2, 61%
     - floorplan.rst
   * - route
     - three passes
     - -13.63 [3]
     - -10.08 [3]
     -
     - -1.59 [3]
     -
     - 6 [4]
     - 75,447; 2.353 mm2, 61%
     - route.rst
   * - signoff
     - routed database, every check
     - -13.63
     - -10.08
     - 1,059 endpoints
     - -3.18 [5]
     -
     - 4,136 [6]
     - 75,301; 1.444 mm2 cells, 60.6%
     - signoff.rst
   * - place
     - lane regions, tie cells held
     - -3.53 [7]
     - -2.79
     - -215.9
     - -0.39
     -
     -
     - 2.180 mm2, 56%
     - lane_regions.rst
   * - cts
     - chain heads and tails, hold in each mode
     - -4.63 [7]
     - 0.00
     - -78.5
     - +0.05
     -
     -
     - 2.356 mm2, 61%
     - lane_regions.rst
   * - grt
     - setup and hold repair
     - -3.26
     - -3.26
     - -248.0
     - -1.07 [8]
     - 1,539
     -
     - 2.413 mm2, 62%
     - lane_regions.rst
   * - grt
     - setup repair alone
     - -0.89
     - -0.89
     - -7.4
     - -3.15 [8]
     - 1,539
     -
     - 2.379 mm2, 61%
     - lane_regions.rst
   * - grt
     - pad bodies kept out (trial)
     -
     -
     -
     -
     - 1,256
     -
     -
     - lane_regions.rst
   * - route
     - lane regions
     -
     -
     -
     -
     -
     - 631 [9]
     - 76,974 cells
     - lane_regions.rst
   * - signoff
     - lane-region database, killed before its end
     - -1.30
     - -1.30
     - 480 endpoints
     - -3.17 [10]
     -
     - 43 [11]
     - 76,974 cells, 61.4%
     - signoff2.rst
   * - cts
     - tree buffers moved to their loads
     - -3.43 [7]
     - -0.25
     - -57.8
     - +0.05 [8]
     -
     -
     - 2.360 mm2, 61%
     - clock_tree.rst
   * - grt
     - tree buffers moved to their loads
     - +0.21 [12]
     - +0.21
     - 0.00
     - -0.18 [12]
     - 1,146
     -
     - 2.381 mm2, 61%
     - clock_tree.rst
   * - route
     - release, two antenna rounds
     -
     -
     -
     -
     -
     - 19 [13]
     - 2.384 mm2, 61%
     - release.rst
   * - signoff
     - release 1.0, every check
     - -1.89 [14]
     - -1.35
     - 487 endpoints
     - -1.54 [15]
     -
     - 0
     - 1.474 mm2 cells, 61.4%
     - release.rst
   * - place
     - wire capacitance x 1.3, no buf_1, nets split at 500 um
     - -3.57
     -
     -
     - -0.51
     -
     -
     - 2.248 mm2, 58%
     - wire_estimate.rst
   * - grt
     - the same, clock gates twinned across the lane column
     - -0.78 [16]
     - -0.78
     - -4.3
     - -1.34 [16]
     - 1,091
     -
     - 2.494 mm2, 64%
     - wire_estimate.rst
   * - place
     - nets split at 1,000 um
     - -4.10
     -
     -
     - -0.49
     -
     -
     - 2.215 mm2, 57%
     - wire_estimate.rst
   * - grt
     - nets split at 1,000 um
     - -0.73 [16]
     - -0.73
     - -3.3
     - -0.70 [17]
     - 747
     -
     - 2.436 mm2, 63%
     - wire_estimate.rst
   * - route
     - nets split at 1,000 um, two antenna rounds
     - +1.32 [18]
     - +1.32
     -
     - -0.34 [18]
     -
     - 5 [19]
     - 2.438 mm2, 63%
     - wire_estimate.rst
   * - signoff
     - nets split at 1,000 um, every check
     - -0.53 [20]
     - -0.46
     - 16 endpoints
     - -0.56 [21]
     -
     - 0
     - 1.529 mm2 cells
     - wire_estimate.rst
   * - eco
     - second round, clock pins split off their leaf nets
     - -1.22 [22]
     - -1.22
     - -97.8
     - -1.39 [22]
     -
     - 0
     - 2.451 mm2, 63%
     - eco_modes.rst
   * - eco
     - second round, shift hold by the resizer
     - -0.63 [22]
     - -0.63
     - -3.1
     - -0.02 [22]
     -
     - 0
     -
     - eco_modes.rst
   * - eco
     - second round, delay cells at the scan data pins
     - -0.15 [22]
     - -0.15
     - -0.15
     - +0.05 [22]
     -
     - 0 [23]
     - 2.459 mm2, 63%
     - eco_modes.rst
   * - signoff
     - the same database, stopped after the timing checks
     - -0.15
     - -0.15
     - 1 endpoint
     - passes
     -
     -
     -
     - eco_modes.rst
   * - eco
     - second round, open nets guided, lighter adjustments for its route
     - -0.08 [22]
     - -0.08
     - -0.09
     - +0.05 [22]
     -
     - 0
     - 2.459 mm2, 63%
     - eco_modes.rst
   * - signoff
     - signed database (second ECO round), every check, recorded
     - -0.078 [24]
     - -0.078
     - 2 endpoints
     - +0.05
     -
     - 0
     - 1.549 mm2 cells, 63.3%
     - eco_modes.rst
   * - eco
     - second round, no pin swaps, slow drivers buffered
     - -0.08 [22]
     - -0.08
     - -0.09
     - +0.07 [34]
     -
     - 0
     - 2.459 mm2, 63%
     - eco_modes.rst
   * - signoff
     - that database, every check, recorded
     - -0.077 [25]
     - -0.077
     - 2 endpoints
     - +0.07
     -
     - 0
     - 1.550 mm2 cells, 63.3%
     - eco_modes.rst
   * - cts
     - dummy loads beside their drivers, small trees collapsed, spread nets split, long branches repeated
     - -3.82 [7]
     - -0.43
     - -63.8
     - +0.05
     -
     -
     - 2.367 mm2, 61%
     - tree_loads.rst
   * - grt
     - the same
     - -1.04 [16]
     - -1.04
     - -1.76
     - -0.33 [16]
     - 690
     -
     - 2.426 mm2, 62%
     - tree_loads.rst
   * - route
     - the same
     - not read
     -
     -
     -
     -
     - 7 [26]
     - 2.428 mm2, 63%
     - tree_loads.rst
   * - eco
     - first round, Metal5 kept out over the SRAMs
     - -0.08 [27]
     - -0.08
     - -0.08
     - +0.05
     -
     - 4 [26]
     - 2.432 mm2, 63%
     - tree_loads.rst
   * - eco
     - second round, shorted nets led round their SRAMs, clock buffers for setup
     - +0.06 [22]
     - +0.06
     - 0.00
     - +0.05 [22]
     -
     - 0
     - 2.449 mm2, 63%
     - tree_loads.rst
   * - signoff
     - that database, every check, recorded
     - +0.059 [28]
     - +0.063
     - 0.00
     - +0.049
     -
     - 0
     - 1.539 mm2 cells, 63.1%
     - tree_loads.rst
   * - eco
     - second round without the Metal5 keep-out
     - +0.06 [22]
     - +0.06
     - 0.00
     - +0.05 [22]
     -
     - 0
     - 2.449 mm2, 63%
     - tree_loads.rst
   * - signoff
     - that database, every check, recorded
     - +0.059 [29]
     - +0.062
     - 0.00
     - +0.051
     -
     - 0
     - 1.539 mm2 cells, 63.1%
     - tree_loads.rst
   * - eco
     - second round, 6 detoured nets guided over their pins' box
     - stopped
     -
     -
     -
     -
     - 27 [31]
     -
     - group_clocks.rst
   * - eco
     - second round, 6 detoured nets guided over box and global route
     - stopped
     -
     -
     -
     -
     - 14 [31]
     -
     - group_clocks.rst
   * - eco
     - second round, 3 detoured nets guided over their pins' box
     - +0.06 [22]
     - +0.06
     - 0.00
     - +0.05 [22]
     -
     - 0
     - 2.449 mm2, 63%
     - group_clocks.rst
   * - signoff
     - that database, every check, recorded, stagger groups as clocks in shift
     - +0.059 [30]
     - +0.062
     - 0.00
     - +0.051
     -
     - 0
     - 1.539 mm2 cells, 63.1%
     - group_clocks.rst
   * - place
     - context store at the lane column's channel, one stack column a net over the turned SRAMs (settings off in the signed layout)
     - -3.50
     - not read
     - -139.8
     - -0.49
     -
     -
     - 2.211 mm2, 57%
     - global_route_model.rst
   * - cts
     - the same
     - +0.91 [32]
     - not read
     - not read
     - +0.05
     -
     -
     - 2.372 mm2, 61%
     - global_route_model.rst
   * - grt
     - the same, 10 rounds
     - -0.76 [16]
     - not read
     - -2.04
     - -0.52 [16]
     - 580
     -
     - not read
     - global_route_model.rst
   * - grt
     - the same, 50 rounds
     - -6.84 [33]
     - not read
     - -1,256.7
     - -3.68 [33]
     - 122
     -
     -
     - global_route_model.rst
   * - route
     - context store at the channel, one stack column a net, 10 rounds
     - -3.13 [34]
     - not read
     - -52.93
     - -0.37 [34]
     -
     - 11
     - 2.420 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, first round
     - +0.21 [34]
     - not read
     - 0.00
     - -0.05 [34]
     -
     - 3
     - 2.425 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, second round
     - -0.01 [34]
     - not read
     - -0.01
     - +0.07 [34]
     -
     - 0
     - 2.437 mm2, 63%
     - global_route_model.rst
   * - grt
     - SRAMs on the route view, Metal4 reserve 0.15, 50 rounds
     - -1.33 [16]
     - not read
     - -1.81
     - -1.28 [16]
     - 0
     -
     - 2.430 mm2, 63%
     - global_route_model.rst
   * - route
     - the same
     - -3.01 [34]
     - not read
     - -51.10
     - -0.35 [34]
     -
     - 33
     - 2.431 mm2, 63%
     - global_route_model.rst
   * - eco
     - the same, first round
     - not read
     - not read
     - not read
     - -1.60 [35]
     -
     -
     - not read
     - global_route_model.rst
   * - grt
     - SRAMs on the route view, Metal4 free, 50 rounds
     - -0.32 [16]
     - -0.32
     - -0.34
     - -0.10 [16]
     - 0
     -
     - 2.410 mm2, 62%
     - global_route_model.rst
   * - route
     - the same
     - -3.01 [34]
     - not read
     - -51.10
     - -0.35 [34]
     -
     - 74
     - 2.412 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, first round
     - +0.09 [34]
     - not read
     - 0.00
     - +0.05 [34]
     -
     - 26
     - 2.416 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, second round
     - -0.28 [36]
     - not read
     - not read
     - +0.03 [36]
     -
     -
     -
     - global_route_model.rst
   * - eco
     - the same, second round again, with the pair detour
     - +0.09 [34]
     - not read
     - 0.00
     - +0.09 [34]
     - 
     - 0
     - 2.431 mm2, 63%
     - global_route_model.rst
   * - grt
     - SRAMs on the route view with its obstructions widened by Metal4's spacing, Metal4 free, 50 rounds
     - -0.32 [16]
     - -0.32
     - -0.43
     - -0.23 [16]
     - 0
     - 
     - 2.411 mm2, 62%
     - global_route_model.rst
   * - route
     - the same
     - -3.01 [34]
     - not read
     - -51.10
     - -0.35 [34]
     - 
     - 0
     - 2.412 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, first round
     - +0.14 [34]
     - not read
     - 0.00
     - +0.05 [34]
     - 
     - 0
     - 2.417 mm2, 62%
     - global_route_model.rst
   * - eco
     - the same, second round, setup margin 0
     - -0.04 [34]
     - -0.04
     - -0.04
     - +0.06 [34]
     - 
     - 0
     - 2.432 mm2, 63%
     - global_route_model.rst
   * - eco
     - the same, second round, setup margin 0.1 ns
     - -0.02 [34]
     - -0.02
     - -0.02
     - +0.06 [34]
     - 
     - 0
     - 2.432 mm2, 63%
     - global_route_model.rst
   * - eco
     - the same, second round, setup margin 0.1 ns, second pass
     - +0.10 [34]
     - +0.10
     - 0.00
     - +0.06 [34]
     - 
     - 0
     - 2.433 mm2, 63%
     - global_route_model.rst
   * - signoff
     - that database, every check; not adopted, the scan shift simulation fails on chain 6 [37]
     - +0.100
     - +0.100
     - 0.00
     - +0.060
     - 
     - 0
     - 1.523 mm2 cells, 62.7%
     - global_route_model.rst
   * - eco
     - the same, second round, setup margin 0.1 ns, two passes, one delay cell of hold margin more at the chain heads' links
     - +0.10 [34]
     - +0.10
     - 0.00
     - +0.06 [34]
     - 
     - 0
     - 2.433 mm2, 63%
     - global_route_model.rst
   * - signoff
     - that database, every check; signed layout of the RTL before the frame bit's mend [38]
     - +0.101
     - +0.101
     - 0.00
     - +0.060
     - 
     - 0
     - 1.523 mm2 cells, 62.7%
     - global_route_model.rst, signoff.csv
   * - place
     - frame bit mended (commit 3ef2c92), placer's first repair kept at an overflow of 0.63
     - -11.05
     - -11.05
     - -4,310.1
     - -0.44
     - 
     - 
     - 2.231 mm2, 57%
     - frame_bit.rst
   * - cts
     - the same
     - -4.08 [7]
     - -3.34
     - not read
     - not read
     - 
     - 
     - 2.387 mm2, 61%
     - frame_bit.rst
   * - grt
     - the same, stopped in its repair
     - not read
     - not read
     - not read
     - not read
     - 201
     - 
     - 
     - frame_bit.rst
   * - place
     - buffers over 20 um outside their pins' box moved to the pins' centre
     - -8.49
     - -8.49
     - -2,791.3
     - -0.50
     - 
     - 
     - 2.220 mm2, 57%
     - frame_bit.rst
   * - cts
     - the same
     - -4.08 [7]
     - -3.56
     - not read
     - not read
     - 
     - 
     - 
     - frame_bit.rst
   * - place
     - the placer's repairs kept virtual, and the same move (commit 8848e9e)
     - -4.68
     - -4.68
     - -1,477.9
     - -0.46
     - 
     - 
     - 2.207 mm2, 57%
     - frame_bit.rst
   * - cts
     - the same
     - -3.81 [7]
     - -1.37
     - not read
     - not read
     - 
     - 
     - 2.386 mm2, 61%
     - frame_bit.rst
   * - grt
     - the same
     - -1.10 [16]
     - -1.10
     - -35.76
     - -0.80 [16]
     - 0
     - 
     - 2.426 mm2, 62%
     - frame_bit.rst
   * - route
     - the same
     - -3.52 [34]
     - not read
     - -53.69
     - -0.36 [34]
     - 
     - 0
     - 2.427 mm2, 62%
     - frame_bit.rst
   * - eco
     - the same, first round
     - -0.91 [34]
     - -0.91
     - -2.50
     - +0.05 [34]
     - 
     - 0
     - 2.433 mm2, 63%
     - frame_bit.rst
   * - eco
     - the same, second round, two passes
     - -0.27 [34]
     - -0.27
     - not read
     - +0.08 [34]
     - 
     - 0
     - 2.453 mm2, 63%
     - frame_bit.rst
   * - eco
     - the same, setup ECO (commit e5b3942)
     - +0.12 [34]
     - +0.12
     - 0.00
     - +0.06 [34]
     - 
     - 0
     - 2.453 mm2, 63%
     - frame_bit.rst
   * - signoff
     - that database, every check [39]
     - +0.118
     - +0.118
     - 0.00
     - +0.060
     - 
     - 0
     - 1.543 mm2 cells, 63.1%
     - frame_bit.rst, signoff.csv
   * - cts
     - die of RTL freeze, delay-line buffers, wide clock nets split (commit a9760af)
     - -1.65
     - -1.65
     - not read
     - not read
     - 
     - 
     - 
     - clock_drivers.rst
   * - grt
     - the same
     - -2.34
     - -2.34
     - -41.9
     - -1.08
     - 0, 6.84 m
     - 
     - 2.428 mm2, 63%
     - clock_drivers.rst
   * - route
     - the same
     - -3.08 [7]
     - not read
     - -52.2
     - -0.53
     - 
     - 0
     - 2.430 mm2, 63%
     - clock_drivers.rst
   * - eco
     - the same, first round
     - -5.38 [34]
     - -5.38
     - -131.3
     - +0.02 [34]
     - 
     - 0
     - 
     - clock_drivers.rst
   * - eco
     - the same, second round, stopped at DRT-0352 in its first antenna round
     - -2.39 [40]
     - -2.39
     - 
     - 
     - 
     - 
     - 
     - clock_drivers.rst
   * - eco
     - the same, congestion marks taken off the guides (commit 65da0bf), two passes
     - -2.38 [34]
     - -2.38
     - -22.3
     - +0.09 [34]
     - 
     - 0
     - 
     - clock_drivers.rst
   * - eco
     - the same, setup ECO
     - +0.03 [34]
     - +0.03
     - 0.00
     - +0.09 [34]
     - 
     - 0
     - 2.466 mm2, 64%
     - clock_drivers.rst
   * - signoff
     - that database, every check [41]
     - +0.035
     - +0.035
     - 0.00
     - +0.041
     - 
     - 0
     - 1.556 mm2 cells, 63.5%
     - clock_drivers.rst, signoff.csv
   * - eco
     - port-register ECO (commit d930d29)
     - +0.04 [34]
     - +0.04
     - 0.00
     - +0.09 [34]
     - 
     - 0
     - 
     - clock_drivers.rst
   * - signoff
     - that database, every check [42]
     - +0.044
     - +0.044
     - 0.00
     - +0.041
     - 
     - 0
     - 1.556 mm2 cells, 63.5%
     - clock_drivers.rst, signoff.csv

[1] A lockup latch's D input in the functional mode.

[2] Router markers after rounds 0, 1 and 2.

[3] Sign-off's timing of the routed database at the slow corner (hold at the slow corner too); the route stage's own figures had no wire parasitics annotated.

[4] Router markers; sign-off's DRC and LVS are in ``signoff.rst``.

[5] Worst hold over every mode and corner, at the chain-head lockup latches in shift at the slow corner; in func -1.59 ns.

[6] Markers of the kit's DRC deck; LVS found 1 short.

[7] The output ports, whose forwarded clock is ideal at placement and takes a mix of both corners' latencies in the tree stage's session; ``core_clk`` is the column beside.

[8] Read with both corners loaded in one session, which mixes their clock latencies; one corner at a time the same database reads -0.51 ns at the slow corner and -0.25 ns at the fast corner (``clock_tree.rst``).

[9] Router markers, 618 of them shorts of six nets in the pad bodies and the ring margin.

[10] Func hold at the slow corner; shift passes at both corners.

[11] The density deck alone; the main DRC deck and LVS did not end.

[12] One corner at a time on the global routes; hold -0.18 ns at the slow corner and -0.10 ns at the fast corner. The stage's own session, with both corners, reads -0.13 ns of setup and -1.16 ns of removal.

[13] Router markers, all Metal5 shorts of three nets with the supply straps over the lane 2 and 3 SRAMs.

[14] Capture recovery from ``rst_n``; func setup is the ``core_clk`` column.

[15] Func removal at the slow corner at the dispatcher queue; func hold -1.04 ns (slow) and -0.82 ns (fast).

[16] The stage's own session with both corners and the capacitance scaled by 1.3; setup is ``core_clk`` at the slow corner, hold the mixed reading of note [8].

[17] One corner at a time on the global routes with the platform's capacitance unscaled: setup +0.39 ns at the slow corner (+1.02 fast), hold -0.70 ns at the slow corner and -0.45 ns at the fast corner, at the lane 5 SRAM's ``B_ADDR``, whose clock comes 0.32 ns after its launching flop's.

[18] The route stage's own timing on its extracted wires, both corners in one session, ``core_clk`` at the slow corner; hold -0.34 ns (slow) and -0.13 ns (fast) at the lane 4 SRAM's ``A_DIN[5]``. The output ports' group reads -2.88 ns there, the mixed reading of note [7].

[19] Router markers, all Metal5 shorts of two nets with the supply straps over the lane 1 and 2 SRAM pair.

[20] Capture recovery from ``rst_n``; func setup is the ``core_clk`` column.

[21] Func hold at the slow corner; -0.50 ns typical, -0.42 ns fast; shift hold -0.39 ns at the slow corner.

[22] The second ECO round's own timing on its extracted wires at the end of its log, with the capacitance scaled to each corner as sign-off reads it and both corners in one session; setup at the slow corner, hold the worse corner.

[23] Router markers; 146 nets had neither a wire nor a guide, which sign-off's ``parasitics`` check found (``eco_modes.rst``).

[24] Func and capture at the slow corner; hold, recovery and removal pass in every mode at every corner. The verdict was SIGNOFF FAIL on ``parasitics`` (one open net), with ``routing``, ``lvs``, ``slack``, ``clocks`` and ``electrical`` open and DRC passing (``eco_modes.rst``).

[25] Func and capture at the slow corner; hold, recovery and removal pass in every mode at every corner. Electrical, routing, parasitics, LVS and DRC pass; the verdict was SIGNOFF FAIL only on the four pending rows under which nothing failed any more, with slack and clocks open (``eco_modes.rst``).

[26] Router markers, all Metal5 shorts of net30247 and _028938_ with the supply straps over the lane 2 and 3 SRAMs; the first ECO round routed both nets again into the same 4 shorts (``tree_loads.rst``).

[27] The first ECO round's own timing on its extracted wires at nominal capacitance, both corners in one session; setup at the slow corner (lane 4's ``done`` flag), hold the worse corner.

[28] Capture recovery from ``rst_n`` at the slow corner; func setup is the ``core_clk`` column, hold at the fast corner. Every slack item passes; the verdict was SIGNOFF FAIL on ``electrical`` (10 SRAM output pins over their capacitance limit) and on the pending row of ``slack``, under which nothing failed any more, with ``clocks`` open on the shift port skew (``tree_loads.rst``).

[29] Capture recovery from ``rst_n`` at the slow corner; func setup is the ``core_clk`` column, hold at the fast corner. The verdict was SIGNOFF OPEN: every other check passed, with ``electrical`` open on one net and ``clocks`` on the shift port skew (``tree_loads.rst``).

[30] Capture recovery from ``rst_n`` at the slow corner; func setup is the ``core_clk`` column, hold at the fast corner. The verdict was SIGNOFF PASS: every check passed; of the own checks only utilization fails (``group_clocks.rst``).

[31] Router markers when the run was stopped, in the fourth iteration of the detailed route, on one worker for 20 and over 5 minutes (``group_clocks.rst``).

[32] The last reading of the stage's log, which for the signed flow's tree stage is -0.87 ns.

[33] Before repair; the stage was stopped in ``repair_design``, which rerouted each changed net with the router's rounds.

[34] The last readings of the stage's own log (worst setup and hold slack over every group, TNS): the route stage with both corners in one session, the first ECO round on its extraction, the second on the extraction scaled to sign-off's corner capacitance. Sign-off was not run on this layout.

[35] Before repair, at ``u_core.u_lane[1].u_coder_lane.u_buffer.info_precincts[2]``, 3,357 endpoints; the round put in 905 hold buffers and then stopped on its check of the router's report, which read an escaped net name as a Tcl list (``global_route_model.rst``).

[36] Before its repairs in func; the round stopped in its detour of shorted nets, which found no corner of the lane 2 SRAM that leads ``net30230`` round it and its pair partner (``global_route_model.rst``).

[37] Func and capture setup at the slow corner, hold at the fast corner, on sign-off's figures; the verdict was SIGNOFF PASS, 29 checks, and the row that the run wrote to ``signoff.csv`` was not kept, since the layout was not adopted. The scan shift simulation on the final netlist fails on chain 6, whose first flop, by the netlists, takes the head's bit one edge early in the simulation's delay model, the second ECO round having put no sixth delay cell after the head; OpenROAD's timer, with the slow corner alone, reads that path's hold at +0.263 ns (``global_route_model.rst``).

[38] Func and capture setup at the slow corner, hold at the fast corner, on sign-off's figures; the verdict was SIGNOFF PASS, 29 checks, and the run wrote its row to ``signoff.csv``. Of the own checks only utilization fails; the scan shift simulation passes with six delay cells on chain 6's head link, where OpenROAD's timer, with the slow corner alone on the stage's scaled extraction, reads +0.841 ns of hold (``global_route_model.rst``).

[39] Func and capture setup at the slow corner, hold at the fast corner, on sign-off's figures; the verdict was SIGNOFF FAIL on ``electrical`` (four clock-net drivers of the stagger line and the gated trees) and on the goal ``die_area_um2``, with ``size`` open, and the run wrote its row to ``signoff.csv``. Of the own checks the scan shift simulation fails on chain 6's head link and the floorplan check on utilization (``frame_bit.rst``).

[40] The stage's first pass, routed before its antenna round stopped; not a whole run of the stage.

[41] Func and capture setup at the slow corner, hold at the fast corner, on sign-off's figures; the verdict was SIGNOFF FAIL on ``clocks`` (shift port skew 1.467 ns at the slow corner) and on the stale pending row of the die goal, which now passes, with ``electrical`` open on the slew of one signal net (``net44374``, 4.445 ns) and ``size`` open, and the run's row in ``signoff.csv`` was replaced by the next run's. Of the own checks only utilization fails; the scan shift simulation passes on every chain (``clock_drivers.rst``).

[42] Func and capture setup at the slow corner, hold at the fast corner (shift), on sign-off's figures; the verdict was SIGNOFF OPEN, 28 checks passed, ``size`` open under its pending row, and the run wrote its row to ``signoff.csv``. Of the own checks only utilization fails (``clock_drivers.rst``).
