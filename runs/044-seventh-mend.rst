Run 044: make signoff from an empty build folder on the seventh mend
====================================================================

``make signoff`` from an empty build folder in a new clone, started at 00:55 on commit 1a19be2,
which holds the seventh mend (a late frame start realigns the port) and the top's ECO margin at
the partitions' inputs (013e3d3, c220bd0), and ended at 05:45 (4 h 50 min). At 01:12, while the partition
was in detailed routing, the clone was moved to 897d4b5, before any step had read the files that
it changes. 897d4b5 changes only the testbench (the frame-start waits run inside
``reset_rx_pix``, because 1a19be2 listed 13 bench runs and sign-off's bench check takes at most
12), a unit test and tests/README.md. The flow reads none of these, and both sign-off runs read
them after the move. Later commits change documents and records only.

Result
------

Both levels were built from sources to GDS with their ECOs. The partition passed sign-off with
the figures of run 043. ``make signoff`` failed on four project checks of the top::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL pins/lanes: 275 of 304 lane pins on the track of their partition pin; u_lane6/rx_data[11] has no port of its own
    FAIL strip: 58 cells other than taps and port buffers, e.g. lane_hold_06880
    FAIL ports/lanes: lane_hold_06867 does not stand alone between a port and u_lane6/rx_data[11]; ...
    FAIL flat func slow: cfg_clk insertion 431.4 ps over 596 registers, limit 420 ps
    PASS flat func fast: hold worst slack 3.7 ps (u_reg_file.fsyn_nominal[21]$_SDFFE_PP0P_/QN to u_port0.u_fsyn.fsyn_word[21]$_SDFFE_PP0P_/D)
    PASS flat shift fast: hold worst slack 5.3 ps (lane_data_q[246]$_DFF_P_/QN to u_port1.u_merge.word[118]$_DFF_P_/D)

Before and after
----------------

=====================================  ==================  ==================
Figure                                 run 043             run 044
=====================================  ==================  ==================
RTL                                    six mends           seven mends
top utilization (floorplan check)      51.9%               51.8%
top hold buffers                       3,689, 7.09%        3,243, 6.28%
flat setup at SS, func                 +0.6 ps             +33.5 ps
flat hold, func SS / TT / FF           +9.4 / +8.0 / -0.9  +4.3 / +4.4 / +3.7
flat hold, shift SS / TT / FF          +13.6 / +12.3 /     +9.6 / +9.1 / +5.3
                                       -0.9
core_clk insertion at SS (flat)        574.8 ps            564.9 ps
core_clk skew through the hierarchy    76.0 / 80.5 / 85.4  64.4 / 72.4 / 78.7
cfg_clk insertion at SS (flat)         410.8 ps            431.4 ps (limit 420)
SLVT share, top                        4.1%                4.4%
top ECO full routes                    1st attempt each    3rd attempt, then 1st
=====================================  ==================  ==================

Causes
------

The ECO's margin at the partitions' inputs (013e3d3) acts in ``shift`` too. Its first ``shift``
session at FF (session 5) found 290 partition inputs under 20 ps, 288 of them ``rx_data`` pins
fed from the top's ports and two ``reg_req`` pins, and put 60 buffers in front of them::

    [INFO FLW-0957] shift fast: 290 partition inputs under 20 ps of hold: u_lane1/rx_data[27], ...
    [INFO FLW-0957] shift fast: 60 buffers in front of partition inputs, 0 still under 20 ps

The floorplan check finds 58 cells other than taps and port buffers in the port-buffer strip (the
one it names is ``lane_hold_06880``), and the margin's buffers between a port's buffer and its
lane pin. The three floorplan misses follow from the margin, though the 58 cells were not listed
one by one. The margin was
tried before this run in one ``func`` session only. It must leave out the inputs that a port
drives, which the output and port margins already handle.

The first full route of the top's ECO (session 17) stopped twice on pins without an access point,
and routed at its third attempt (33.0 min), which takes the wires of 34,974 nets off first::

    [ERROR DRT-1231] Pin u_port0.u_fsyn.error_q\[9\]$_SDFFE_PP0P_/SI does not have access point
    [ERROR DRT-1231] Pin lane_data_q\[179\]$_DFF_P_/D does not have access point

``cfg_clk`` insertion at SS rose from 410.8 ps to 431.4 ps, 11.4 ps over its limit, with the
``cfg_clk`` skew at 42.3 ps. Neither the tree's change nor the pin-access stops were read further.
Flat hold now passes at every corner in both modes, so the miss of run 043 at ``u_lane3/reg_req``
is gone. The ``func`` sessions at FF found no partition input under 20 ps.

Open
----

The four misses stand in signoff/pending. The hand-off was not rebuilt and stays run 043's.

.. image:: 044-frlrx-routed.png

The picture shows the routed top of run 044 after its ECO.
