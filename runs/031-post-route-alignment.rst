Run 031: alignment of the scan_clk ports after the last route
=============================================================

One ``make signoff`` from an empty build folder on commit 094c315, started at 23:37 and ended at
04:00 (4 hours 23 minutes). It is the first run of the alignment session at TT that follows the
top ECO's last route, with each partition's ``scan_clk`` port aimed 5 ps later than the
partition's lead (commits db8b5ba, ecf3a51 and 090368d). Every other stage ran the same files as
run 030 and gave the same lines up to the top's alignment sessions.

Result
------

The partition passed its whole sign-off run as in run 030. Flat timing across the hierarchy
passed at every corner in both modes for the first time, but the top's whole sign-off run failed
on hold in ``shift`` at FF::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL frlrx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.084609 hold_slack_ns=-0.003742 ...

    Startpoint: rx_data1[17] (input port clocked by scan_clk)
    Endpoint: u_lane1 (rising edge-triggered flip-flop clocked by scan_clk)
         1    1.1238    0.0062    0.0152    0.2067 ^ u_lane1_scan_clk_align0/Y (BUFx2_ASAP7_75t_SL)
                        0.0062    0.0001    0.2068 ^ u_lane1/scan_clk (frl_lane)
                                  0.1016    0.3185   library hold time
                                            0.3147   data arrival time
                                           -0.0037   slack (VIOLATED)

The five paths in the report are lane inputs of ``u_lane1`` (``rx_data1[8]``, ``[9]``, ``[13]``,
``[16]`` and ``[17]``), -3.4 to -3.7 ps. Sign-off times them against the partition's fast view, whose
hold time at these inputs is 101.6 ps after the ``scan_clk`` pin.

Cause
-----

The last route's first two attempts stopped on DRT-1231 at the same two pins as in run 030, and its
third attempt routed every net again (33.5 min). This time it left the ports 14.0 to 22.1 ps at
their first loads against the 16.6 ps aim, and the new session added a buffer to every port::

    before alignment: u_lane1 core_clk less scan_clk 22.1 ps at the first loads, aim 16.6 ps
    u_lane1/scan_clk: 5.5 ps of delay wanted for its aim, BUFx2_ASAP7_75t_SL added, -4.4 ps left
    after alignment: u_lane1 core_clk less scan_clk 7.4 ps at the first loads, aim 16.6 ps

The smallest buffer adds about 10 ps, so the 5.3 and 5.5 ps wanted at ``u_lane0`` and ``u_lane1``
were overshot by the estimate, and by 8.7 and 9.2 ps once routed. The two ports' ``scan_clk`` then
runs later than every shift repair session had timed it, and only ``func`` sessions followed the
alignment, so nothing repaired the lane inputs' hold that the later capture clock took away.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` less ``scan_clk`` at TT, first loads (ps)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - after the last route
     - 21.9
     - 22.1
     - 14.9
     - 14.0
     - 17.4
     - 18.6
     - 20.0
     - 21.0
   * - after the alignment (aim 16.6)
     - 7.9
     - 7.4
     - 14.9
     - 14.4
     - 14.9
     - 16.4
     - 13.9
     - 14.6

Flat timing
-----------

``make frlrx-flat`` on the final databases, sign-off's netlists and SPEF, passes every figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031 SS
     - Run 031 TT
     - Run 031 FF
   * - hold in ``shift``
     - +9.9 / +15.9 / -0.8 ps
     - +8.9 ps
     - +14.5 ps
     - +5.8 ps
   * - hold in ``func``
     - +7.5 / +5.9 / +3.5 ps
     - +8.1 ps
     - +6.6 ps
     - +1.6 ps
   * - setup in ``func``
     - +74.2 ps at SS
     - +74.3 ps
     - not judged
     - not judged
   * - ``core_clk`` skew through the hierarchy (limit 100 ps)
     - 76.7 / 81.9 / 86.4 ps
     - 75.1 ps
     - 80.5 ps
     - 85.4 ps
   * - ``core_clk`` insertion (limit 595 ps)
     - 568.7 ps at SS
     - 567.7 ps
     - 454.4 ps
     - 390.9 ps
   * - ``cfg_clk`` insertion (limit 420 ps)
     - 390.7 ps at SS
     - 391.0 ps
     - 317.4 ps
     - 279.3 ps

Flat timing reads the lane inputs through the partition's netlist and passes them at FF; the
partition's fast view, which sign-off times the top with, is at least 9.5 ps more pessimistic on
those paths. Sign-off's view is the one that integration receives, so the top is mended to it.

Other figures of the top: setup +84.6 ps at SS, hold buffers 7.62% (5,044 cells; run 030 7.40%,
where the repair session at FF in ``shift`` put 420 hold buffers in against run 030's 300; the
5 ps aim of the earlier alignment sessions is the likely cause, not probed), 187.2
mW, no routing or DRC marker. The project's other scripts passed on both final databases too.

.. figure:: 031-frlrx-routed.png

   The routed top of run 031 after its ECO, drawn after the run from its last session's database
   (``6_eco_20_func_fast.odb``, which run 032 did not rewrite).

Fix
---

Shift sessions at FF, TT and SS now follow the alignment after the last route (commit fa0a5d7), so
that hold in ``shift`` is repaired on the ports as they are finally placed. Run 032 resumed the
ECO from the saved alignment session with that list; its record gives the result
(``032-shift-after-alignment.rst``).

Not checked
-----------

The alignment still adds a buffer of about 10 ps where half that is wanted; it is listed, and not
changed, since a change to the alignment script runs the whole ECO again (about 2 hours 20 minutes).
