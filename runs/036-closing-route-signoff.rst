Run 036: make signoff with the closing route, from an empty build folder
========================================================================

``make signoff`` on commit 6dc6802, from an empty build folder on a new machine, 08:03 to 11:59
(3 h 56 min). The flow is that of commit 6b823c4, whose top session list ends with one plain
route of the whole top, limited to the router's first two passes, and a hold session at FF in
each mode after it (run 033's record). Runs 034 and 035 had started the same flow on the earlier
machine and were ended by its replacement before the top's verdict was kept.

Run 037 is ``make signoff`` on commit be93146 in the same build folder, which differs from 6dc6802
only in the open items (signoff/pending, now empty) and the records. Every stage and ECO session
was taken from run 036 by its checksum, and the top's final report, its GDS, both whole sign-off
runs and the project's scripts ran again.

ECO sessions
------------

Where runs 031 and 032's records give the ECO's figures, run 036 read the same ones up to its
closing route: shift hold at FF -3.7 ps on 18 endpoints after the alignment that follows the last
route and +6.1 ps after its repair, then setup +84.6 ps at SS and hold +3.2 ps at FF in func.
The last route stopped twice on a pin without an access point, as in runs 030 and 031,
and its third attempt routed every net again::

    [ERROR DRT-1231] Pin u_port1.u_parser.packet_pixels\[95\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin lane_data_q\[184\]$_DFF_P_/D does not have access point
    [INFO FLW-0967] last route, attempt 3: wires of 33742 nets taken off, 0 nets without guides
    [INFO FLW-0955] last route took 29.3 min
    [INFO FLW-0951] before shift fast: setup 4436.1 ps (0 failing), hold -3.7 ps (18 failing), ...
    [INFO FLW-0951] after shift fast: setup 4436.1 ps (0 failing), hold 6.1 ps (0 failing), ...
    [INFO DRT-0199]   Number of violations = 646.
    [INFO DRT-0199]   Number of violations = 646.
    [WARNING FLW-0966] last route: 646 router markers at the end
    [INFO FLW-0955] last route took 18.2 min
    [INFO FLW-0953] no miss in shift at fast, the database is passed on unchanged
    [INFO FLW-0953] no miss in func at fast, the database is passed on unchanged

The closing route left as many router markers (646) as run 033's trial, whose markers were read
there as metal spacing against the double spacing of the clock tree's non-default rule, which
sign-off does not judge (it holds nets with a non-default rule to the LEF's spacing). Run 036's
markers were counted, not read one by one.

Sign-off
--------

Run 036, both verdicts and the top's checks that did not pass::

    SIGNOFF PASS frl_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      6 of 7 items passed, 264 s
            fail pending/*: nothing fails under the pending row frlrx:routing: remove the row
    FAIL  drc          3 of 4 items passed, 957 s
            fail pending/*: nothing fails under the pending row frlrx:drc: remove the row
    SIGNOFF FAIL frlrx (not signed off): 26 passed; failed: routing, drc; ...

Every other check of the top passed, and the only fails were the two open rows of run 032's
corner-spacing marker, which the closing route had cleared. Both rows were removed (commit be93146)
and ``make signoff`` was run again on the same build folder as run 037::

    SIGNOFF PASS frl_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  routing      6 of 6 items passed, 317 s
    PASS  drc          3 of 3 items passed, 989 s
    SIGNOFF PASS frlrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Run 037 took 31 minutes (12:17 to 12:47), and the project's scripts passed in it again on both
final databases.

The lock check reads not applicable in both runs: the clone they ran in had no reference copy of
the locked limits beside it to compare with. ``signoff run --only lock`` on commit be93146, in the
working copy that has one, passes at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 036
   * - top verdict
     - SIGNOFF FAIL (routing, drc: one marker)
     - SIGNOFF FAIL on the two open rows alone; run 037: SIGNOFF PASS
   * - top setup at SS (sign-off)
     - +84.6 ps
     - +88.0 ps
   * - top hold, func SS / TT / FF (sign-off)
     - +8.1 / +6.6 / +3.2 ps
     - +8.1 / +6.6 / +3.2 ps
   * - top hold, shift SS / TT / FF (sign-off)
     - +8.9 / +11.5 / +6.2 ps
     - +8.9 / +11.5 / +6.2 ps
   * - routing markers (sign-off)
     - 1 (M2 corner spacing)
     - 0
   * - flat hold, shift SS / TT / FF
     - +8.9 / +14.5 / +6.2 ps
     - +8.9 / +14.5 / +6.2 ps
   * - flat hold, func SS / TT / FF
     - +8.1 / +6.6 / +3.2 ps
     - +8.1 / +6.6 / +3.2 ps
   * - flat setup at SS
     - +74.3 ps
     - +73.4 ps
   * - top hold buffers (budget 10%)
     - 7.72%, 5,094 cells
     - 7.72%, 5,094 cells
   * - partition setup / hold (sign-off)
     - +188.0 / +7.5 ps
     - +188.0 / +7.5 ps

Flat timing passes every figure at every corner (``core_clk`` skew through the hierarchy
75.1 / 80.5 / 85.4 ps at SS / TT / FF, insertion 567.7 ps, ``cfg_clk`` insertion 391.0 ps), and
the project's scripts pass on both final databases: the floorplan checks, hold buffers, Vt mix,
routing layers, lockups, the four-state reset check and the scan shift simulation of both levels.
After the closing route, setup at SS reads +88.0 ps in sign-off (run 032: +84.6 ps) and +73.4 ps
in flat timing (run 032: +74.3 ps); which of its rerouted wires moved it was not read.

Stage times: the partition to its final database 53 minutes; the top's ECO from 09:17 to 11:39,
of which the two stopped attempts of the last route took about 43 minutes, its third attempt 29.3
minutes and the closing route 18.2 minutes; the top's final report and GDS 4 minutes; its whole
sign-off run 16 minutes at 10 cores.

Hand-off (run 038)
------------------

``make handoff`` on run 036's final databases, from an empty ``build/handoff/``, wrote the 23
files with their manifest in 5.5 minutes (12:50 to 12:55). The manifest names commit
be93146-dirty, since the clone's runs/signoff.csv had been rewritten by the sign-off runs'
record. The read-back of both modes' constraints on the hand-off's own files gave the sources'
figures at every corner::

    PASS frlrx frlrx.func.sdc slow hold: worst -35.05 ps, TNS -354.74 ps; from the sources -35.05 ps, -354.74 ps
    PASS frlrx frlrx.func.sdc fast hold: worst 0.43 ps, TNS 0.00 ps; from the sources 0.43 ps, 0.00 ps
    PASS frlrx frlrx.shift.sdc fast hold: worst 6.15 ps, TNS 0.00 ps; from the sources 6.15 ps, 0.00 ps
    PASS handoff: the top's GDS holds the partition's layout (276918 instances, 197385 shapes in its own cell)
    PASS handoff: 23 files, manifest in .../build/handoff/MANIFEST.rst

The read-back loads the three corners in one session, where the divided ``cfg_clk`` gets latency
mixed from the corners, so its ``func`` hold at SS and TT (-35.1 and -10.5 ps) is not sign-off's
(+8.1 and +6.6 ps, one corner a session); the integration notes list this.

.. figure:: 036-frlrx-routed.png

   The routed top of run 036 after its ECO.

Not mended
----------

- The last route still stops twice on DRT-1231 at pins of nets that it did not touch, which costs
  about 43 minutes before its third attempt routes every net.
- The router's 646 markers against the clock tree's non-default spacing stand on the final
  database. Sign-off judges those nets by the LEF's spacing, and no check of the project judges the
  non-default rule.
