018 frlrx: a repeater trunk for scan_clk, withdrawn
==================================================

Run 017 left the ``pix_clk0`` mux and the partitions of lanes 0 to 2 later in shift than the
core tree, since ``scan_clk`` reached them over a chain of 15 small buffers from the clock net
repair. This run (uncommitted, on ``b564c2f`` with two changes) tried a trunk of BUFx24
repeaters, 60 um apart, up the channel east of the partition column, each feeding the sinks of
its stretch, and also started every chain on ``core_clk``. It was stopped after the tree.

The first attempt stopped in the tree stage, since the clock net repair needs the parasitics
estimated again after the netlist changes::

    [ERROR EST-0104] inconsistent parasitics state

With that fixed, the trunk came out later than the chain it replaced, and one delay chain ran
away (SS, placement parasitics, ``test_mode`` at 1)::

    [INFO FLW-0969] scan_clk: 5 trunk repeaters for 12 sinks
    [INFO FLW-0964] pix_clk0_scan_leg: 0 delay buffers, registers' mean arrival 769.4 ps for a target of 603.6 ps
    [INFO FLW-0964] pix_clk1_scan_leg: 114 delay buffers, registers' mean arrival 3404.4 ps for a target of 603.6 ps
    [INFO FLW-0964] u_lane0_scan_clk: 0 delay buffers, registers' mean arrival 548.5 ps for a target of 340.9 ps
    [INFO RSZ-0046] Found 2916 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4471 hold buffers.
    [INFO RSZ-0046] Found 528 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2733 hold buffers.

.. list-table::
   :header-rows: 1

   * - Measure (SS, tree report)
     - Run 017
     - Run 018
   * - ``u_lane0/scan_clk`` in shift
     - 441.5 ps
     - 548.5 ps
   * - ``pix_clk0`` registers in shift
     - 714.5 ps
     - 769.4 ps
   * - hold buffers inserted, func and shift
     - 4,095 and 448
     - 4,471 and 2,733

The chain's batch size is set from the delay that the last batch added, and a step of under
1 ps let it grow without bound past its 40-buffer limit, which the loop checked only between
batches. Why the trunk was later than the chain was not traced: where the legalizer put the
repeaters, among the spine's buffers in the same channel, was not read.

The trunk was withdrawn. The chain's step now counts at least 10 ps and a batch never passes
the limit, and the chains' new order (``core_clk`` first) is kept for the next run.
