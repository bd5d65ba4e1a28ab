Detailed route
==============

``make route`` on the global route of 10 rounds (overflow 3,496): 133,635 fill cells (``sg13g2_fill_1`` to ``_8``, no decap), then ``detailed_route`` on Metal1 to Metal5.

First run: ten rounds, stopped
------------------------------

.. code-block:: text

   [INFO DPL-0001] Placed 133635 filler instances.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 29809.
   [INFO DRT-0267] cpu time = 00:49:41, elapsed time = 00:07:37, memory = 4263.23 (MB), peak = 4605.98 (MB)
   [INFO DRT-0199]   Number of violations = 7136.
   [INFO DRT-0267] cpu time = 00:42:16, elapsed time = 00:06:39, memory = 4322.07 (MB), peak = 4840.54 (MB)
   [INFO DRT-0199]   Number of violations = 6263.
   [INFO DRT-0267] cpu time = 00:44:28, elapsed time = 00:06:51, memory = 4303.32 (MB), peak = 4840.54 (MB)

Pin access took 3 minutes and each round 7 to 8 on 8 threads. The third round cleared only 12% of the markers, so the run was not converging within the working session and was stopped. The markers sit where the global route overflowed, over and beside the SRAMs (see the global route's record). More router rounds will not clear them; the floorplan's channels have to.

Second run: one round
---------------------

The first routed database is taken after rounds 0 and 1 (``ROUTE_ITERATIONS = 1`` is the last round's number), to carry the stream, seal ring, fill and sign-off through once. The first run's figures after round 1, 7,136 router markers, are what it should reach.
