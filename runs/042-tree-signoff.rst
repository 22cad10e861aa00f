Run 042: make signoff with the BUFx12 tree and the sixth mend
===============================================================

``make signoff`` on commit 1b369ce, started at 17:08 in the clone and build folder of run 040. The
commit holds the sixth RTL mend (ee46af8, the rate buffer realigns the port) and run 041's tree and
hold-repair changes. The partition's stages and views were taken by their checksums, since none of
their inputs changed, so this is not a run from an empty build folder. The top was built again
from synthesis. The clone did not move during the run, and it has the reference copy of the
locked limits beside it.

Result
------

Both levels gave SIGNOFF PASS, and the top's utilization passes. Flat timing fails on one output
port in ``shift`` at FF, so ``make signoff`` failed on that check alone::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5305.5 ... power_mw=187.52 period_ns=1 setup_slack_ns=0.002758 hold_slack_ns=0.004721 ...
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS utilization: 51.9% (cells 5498 um2, SRAMs 5618 um2, core less partitions 21405 um2), limit 52.0%
    PASS hold buffers: 3691 cells, 376.7 um2 of 5305.5 um2 of cells (7.10%), budget 10.0% (3690 HB4xp67_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_R)
    PASS flat func slow: setup worst slack 2.8 ps (u_reg_file.v_total[11]$_SDFFE_PP1P_/QN to u_port0.timing_ready_q$_SDFF_PP0_/D)
    PASS flat func slow: cfg_clk insertion 410.8 ps over 596 registers, limit 420 ps
    FAIL flat shift fast: hold worst slack -3.9 ps (u_port1.u_timing.vid_de$_SDFF_PP0_/QN to vid1_de)

Before and after
----------------

=====================================  ==================  ==================
Figure                                 run 039             run 042
=====================================  ==================  ==================
top utilization (floorplan check)      53.5%, fails        51.9%, passes
top cells, taps included               5,842 um2           5,498 um2
top hold buffers                       6,848, 9.03%        3,691, 7.10%
top setup at SS (sign-off, func)       +45.3 ps            +2.8 ps
top hold (sign-off, worst)             +4.0 ps             +4.7 ps
flat hold, func SS / TT / FF           +4.0 / +5.7 / +4.4  +6.9 / +5.4 / +1.4
flat hold, shift SS / TT / FF          +5.5 / +5.7 / +4.4  +13.6 / +12.3 / -3.9
core_clk insertion at SS (flat)        559.3 ps            577.1 ps
core_clk skew through the hierarchy    79.7 / 74.1 / 75.3  78.2 / 80.4 / 85.3
cfg_clk insertion at SS (flat)         401.8 ps            410.8 ps
=====================================  ==================  ==================

Global route had no overflow. The top's ECO ran from 18:25 to 20:36, and both of its full routes
(sessions 17 and 24) routed at their first attempt (33.5 and 24.1 min), with no DRT-1231 stop.
The ECO's sessions after the first route added no cells, as in run 040. The whole run took 3 h
54 min.

Diagnosis of the flat miss
--------------------------

``shift`` times the ``vid*`` outputs against a reference pin inside a partition's ``rx_clk`` tree.
Flat timing reads that pin's real latency (337.9 ps at FF on ``u_lane5/u_align.word[29]``), and
the data leaves ``u_port1.u_timing.vid_de`` at 277.6 ps on the ``pix_clk1`` tree, so the output
reaches its pin at 344.0 ps against 347.9 ps required. The ECO's sessions read the partition as
its Liberty view and found no hold miss in ``shift`` at FF (worst +5.3 ps), so they repaired
nothing there. The
BUFx12 tree puts the ``pix_clk1`` registers earlier (240.6 to 255.4 ps at the tree stage against
258.8 to 288.0 ps in run 040), which took the margin that the BUFx24 tree had left. ``vid0_de``
reads +23.4 ps.

Setup at SS has 2.8 ps to spare, on the ``cfg_clk`` to ``core_clk`` compare of the timing
registers that drops ``timing_ready``, whose inputs carry HB4xp67 hold delay. ``cfg_clk`` keeps
9.2 ps of its 420 ps insertion limit at SS. Neither is a miss, and both are thinner than in run 039.

Open
----

The flat miss stands in signoff/pending. The next run gives the ``vid*`` outputs their hold at the
partition's real reference latency in ``shift``, and it must come from an empty build folder on
the final commit. Not read here: why the ECO's view of the reference pin differs from the flat
netlist by about 9 ps at this port.

.. image:: 042-frlrx-routed.png
