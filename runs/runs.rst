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

[1] A lockup latch's D input in the functional mode.

[2] Router markers after rounds 0, 1 and 2.
