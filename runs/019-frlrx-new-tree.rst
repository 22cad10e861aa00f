019 frlrx: the committed tree, routed
=====================================

Run 017's tree, with every chain starting on its band's ``core_clk`` flops, the tree's added
buffers naming their nets apart, and the delay chain bounded (commit ``af17696``), built from the
floorplan on run 013's partition views and taken to global route.

::

    [INFO FLW-0962] chain 1: 799 on core_clk in 16 gated groups, 69 on pix_clk0 in 2 gated groups, then u_lane1 core and rx chains, 3 lockup latches
    [INFO FLW-0964] cfg_clk_scan_leg: 9 delay buffers, registers' mean arrival 557.4 ps for a target of 567.0 ps
    [INFO FLW-0964] pix_clk0_scan_leg: 0 delay buffers, registers' mean arrival 715.9 ps for a target of 567.0 ps
    [INFO FLW-0964] pix_clk1_scan_leg: 4 delay buffers, registers' mean arrival 566.1 ps for a target of 567.0 ps
    [INFO RSZ-0046] Found 2916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4469 hold buffers.
    [INFO RSZ-0046] Found 529 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 611 hold buffers.

.. list-table::
   :header-rows: 1

   * - Measure (global route)
     - Run 017
     - Run 019
   * - setup, flow's constraints of both modes
     - -282 ps (``scan_in[1]`` into a ``pix_clk0`` flop)
     - no failing endpoint
   * - hold buffers
     - 4,543 cells, 6.8%
     - 5,080 cells, 370 um2, 7.5%
   * - func hold misses at FF, sign-off's constraints (estimate)
     - 223, worst -36 ps
     - 225, worst -36 ps
   * - shift hold misses at FF, sign-off's constraints (estimate)
     - 7, worst -45 ps
     - 7, worst -38 ps
   * - pins over the slew limit
     - 21
     - 18
   * - utilization
     - not read
     - 50.0%
   * - wire length, overflow
     - 291,814 um, none
     - 292,187 um, none

The chain order removed the setup miss. The hold repair inserted 537 more buffers than run 017's
in func, on a placement that differs through the new chain order; the cause of the difference
was not read. The remaining functional misses are the ``cfg_clk`` to ``core_clk`` hops of the
frequency steering and the register bridge, which the flow's repair, with both corners in one
session, left about 36 ps short of sign-off's view at FF. The floorplan and chain checks pass
(2,932 to 2,933 flops a chain, 29 lockups).

Detailed route and finish
-------------------------

The run was then routed and finished in a separate checkout on 8 threads (route 5_2 about 2 h
under load). Markers after each pass::

    9751  1061  636  19  9  9  14  8  8  8

The eight left are the partition pins of run 016, since these partition views still have the
old pins. The flow's final report (extracted, the flow's constraints of both modes together),
against run 016 on run 015's tree::

    run 016  slow  setup worst  -221.8 ps    slow hold -127.8 ps (152 endpoints)   fast hold -85.8 ps (1151 endpoints)
    run 019  slow  setup worst    83.7 ps    slow hold  -58.3 ps (132 endpoints)   fast hold -53.7 ps (169 endpoints)

Own checks on the routed database: hold buffers 5,080 cells, 370.3 um2, 7.50% (PASS against
10%); SLVT 4.3%; utilization 50.0%; widest channel 12.000 um; signals M2 to M7. No sign-off
run, flat timing or ECO was made on it, so its sign-off slack is not known.
