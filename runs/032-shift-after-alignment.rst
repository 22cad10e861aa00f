Run 032: shift repair after the last alignment
==============================================

``make signoff`` on commit fa0a5d7, from 04:00 to 04:39, on run 031's build folder. Only the top's
session list had changed, so every stage and ECO session up to the alignment after the last route
was taken from run 031 by its checksum. Three shift sessions, the two func sessions, the top's
final report and GDS, both whole sign-off runs and the project's scripts ran again.

ECO sessions
------------

::

    before shift fast: setup 4436.1 ps (0 failing), hold -3.7 ps (18 failing), 0 pins over slew or capacitance limits
    Inserted 22 hold buffers.
    50 cells new, resized or moved, 100 nets routed again
    after shift fast: setup 4436.1 ps (0 failing), hold 6.1 ps (0 failing), 0 pins over slew or capacitance limits
    no miss in shift at typical, the database is passed on unchanged
    before shift slow: setup 4243.6 ps (0 failing), hold 8.5 ps (0 failing), 1 pins over slew or capacitance limits
    2 cells new, resized or moved, 4 nets routed again
    no miss in func at slow, the database is passed on unchanged
    no miss in func at fast, the database is passed on unchanged

The ECO's session at FF read the same -3.7 ps and the same endpoints as sign-off had on run 031.

Sign-off
--------

::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 92 s
    FAIL  routing      5 of 6 items passed, 565 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net7955 and net8377 at 177.390 28.143 um
    FAIL  drc          3 of 4 items passed, 1224 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (177.39, 28.14) in frlrx; stock blocks have none
    SIGNOFF FAIL frlrx (not signed off): 27 passed; failed: routing, drc; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
     - Run 032
   * - top verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
     - SIGNOFF FAIL (routing, drc: one marker)
   * - top hold, func SS / TT / FF (sign-off)
     - worst +3.5 ps
     - +8.1 / +6.6 / +1.6 ps
     - +8.1 / +6.6 / +3.2 ps
   * - top hold, shift SS / TT / FF (sign-off)
     - worst +3.5 ps
     - +8.9 / +11.5 / -3.7 ps
     - +8.9 / +11.5 / +6.2 ps
   * - top setup at SS
     - +86.9 ps
     - +84.6 ps
     - +84.6 ps
   * - flat hold, shift SS / TT / FF
     - +9.9 / +15.9 / -0.8 ps
     - +8.9 / +14.5 / +5.8 ps
     - +8.9 / +14.5 / +6.2 ps
   * - flat hold, func SS / TT / FF
     - +7.5 / +5.9 / +3.5 ps
     - +8.1 / +6.6 / +1.6 ps
     - +8.1 / +6.6 / +3.2 ps
   * - top hold buffers (budget 10%)
     - 7.40%, 4,924 cells
     - 7.62%, 5,044 cells
     - 7.72%, 5,094 cells
   * - routing markers (sign-off)
     - 0
     - 0
     - 1 (M2 corner spacing)

Flat timing passes every figure at every corner (setup +74.3 ps at SS, ``core_clk`` skew through
the hierarchy 75.1 / 80.5 / 85.4 ps, insertion 567.7 ps, ``cfg_clk`` insertion 391.0 ps), and the
project's scripts pass on both final databases. The partition is unchanged from run 030.

Cause of the marker
-------------------

Both nets are driven by HB4xp67 hold buffers (``hold7957`` and ``hold8379``). A session routes
the nets that it touched and holds every other net as fixed wiring, and the router checks no
corner spacing between its own wires and held wiring; the ECO's last plain route exists to repair
such markers. Three sessions routed after it here (the alignment, and shift at FF and SS; the
others passed the database on unchanged), against one in runs 026 and 030, which ended without a
marker, and one in run 029, which left two.

.. figure:: 032-frlrx-routed.png

   The routed top of run 032 after its ECO.

Next
----

In the sessions after the last route, route again the held nets whose wiring lies within reach
of the session's new cells, so that the router judges the corner spacing between them. Not tried
in this session.
