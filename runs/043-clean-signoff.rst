Run 043: make signoff from an empty build folder on d6368f3
============================================================

``make signoff`` on commit d6368f3, started at 22:50 in a new clone whose build folder was empty,
and ended at 03:24 (4 h 34 min). The commit holds all six RTL mends, run 041's tree changes and
two changes made after run 042. Flat timing now reads the ICG cells ungated, as sign-off and the
ECO do. Before, every register behind a clock gate was left unclocked in ``shift``, and the 360
``vid*_data`` outputs were untimed there. Read that way, run 042's databases miss hold in ``shift``
at FF at ``vid1_data[114]`` by 11.0 ps. The register that the outputs' delays refer to in ``shift``
lies 30.0 ps later flat than on the partitions' views, so the top's ECO now gives each output
36 ps of hold in ``shift`` at FF (``ECO_PORT_HOLD_MARGIN``).

Result
------

Both levels gave SIGNOFF PASS, from sources to GDS. The project's scripts pass but flat timing.
It misses hold at FF by 0.9 ps in both modes on one path from the top into ``u_lane3``, so
``make signoff`` failed on that check alone::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5306.6 ... setup_slack_ns=0.00061 hold_slack_ns=0.005313 ...
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS utilization: 51.9% (cells 5499 um2, SRAMs 5618 um2, core less partitions 21405 um2), limit 52.0%
    PASS hold buffers: 3689 cells, 376.5 um2 of 5306.6 um2 of cells (7.09%), budget 10.0% (3688 HB4xp67_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_R)
    PASS flat func slow: setup worst slack 0.6 ps (u_reg_file.v_total[11]$_SDFFE_PP1P_/QN to u_port0.timing_ready_q$_SDFF_PP0_/D)
    FAIL flat func fast: hold worst slack -0.9 ps (lane_reg_req_q[3]$_SDFF_PP0_/QN to u_lane3/u_regs.request_q$_DFF_P_/D)
    FAIL flat shift fast: hold worst slack -0.9 ps (lane_reg_req_q[3]$_SDFF_PP0_/QN to u_lane3/u_regs.request_q$_DFF_P_/D)

The partition's figures equal run 042's (setup +146.8 ps, hold +5.7 ps, 28 checks).

Before and after
----------------

=====================================  ==================  ==================
Figure                                 run 042             run 043
=====================================  ==================  ==================
build folder at the start              run 040's           empty
top utilization (floorplan check)      51.9%               51.9%
top hold buffers                       3,691, 7.10%        3,689, 7.09%
top setup at SS (sign-off, func)       +2.8 ps             +0.6 ps
top hold (sign-off, worst)             +4.7 ps             +5.3 ps
flat hold, func SS / TT / FF           +6.9 / +5.4 / +1.4  +9.4 / +8.0 / -0.9
flat hold, shift SS / TT / FF          +13.6 / +12.3 /     +13.6 / +12.3 / -0.9
                                       -3.9 (-11.0 with
                                       the gated
                                       registers timed)
core_clk insertion at SS (flat)        577.1 ps            574.8 ps
core_clk skew through the hierarchy    78.2 / 80.4 / 85.3  76.0 / 80.5 / 85.4
cfg_clk insertion at SS (flat)         410.8 ps            410.8 ps
=====================================  ==================  ==================

The top's ECO sessions ended at 03:05. Its shift session at FF before the first full route put 14
buffers in front of 8 outputs, and the one after it 3 in front of 3 more, and each left no output
under 36 ps. Flat timing reads every output at +7.3 ps or more in ``shift`` at FF (``vid0_data[52]``,
all 368 outputs timed). Both full routes routed at their first attempt (33.1 and 22.4 min), with no DRT-1231
stop. ``make handoff`` then wrote the 23 files and their manifest from run 043's databases, beside
the top's sign-off run.

The flat miss
-------------

The path runs from the top's ``lane_reg_req_q[3]`` through six buffers of the partition's hold
repair to ``u_lane3/u_regs.request_q``, the partition register that its own tree clocks at its
latest (395.6 ps at FF against 298.2 ps at the launching register). ``u_lane4`` reads -0.8 ps on
the same path, and the other copies +2.8 to +48.0 ps. Sign-off and the ECO time the partition by
its views, and read every hold path at FF at +5.3 ps or more, so the ECO repaired nothing there.
Run 042 read +1.4 ps on the same path, so the view and the flat netlist differ there by about
6 ps, as they do inside a partition. Setup at SS keeps 0.6 ps on the ``cfg_clk`` to ``core_clk``
compare of the timing registers (+2.8 ps in run 042). Neither figure was read further.

Open
----

The flat miss stands in signoff/pending. The ECO's session at FF with the partition's minimum-delay
view reads the path into ``u_lane3/reg_req`` at +12.9 ps, 13.8 ps above flat timing. After this
run, the top's ECO keeps 20 ps of hold at FF on the partitions' inputs, read on the views
(``ECO_LANE_HOLD_MARGIN``, commit after this record). One trial session in ``func`` at FF with it on
run 043's final database put 3 buffers in front of ``reg_req`` of ``u_lane3``, ``u_lane4`` and
``u_lane5``. Flat timing on that database, with the session's own extraction in place of
sign-off's, then read hold of +5.3 ps at FF in both modes (``reg_req`` paths +9.2 ps or more) and
setup of +0.6 ps at SS. ``make signoff`` has not run with that change.

.. image:: 043-frlrx-routed.png
