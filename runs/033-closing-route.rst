Run 033: a closing route for the sessions after the last route
===============================================================

Two trials on run 032's top, each in a flow variant of its own (``ecotrial``) beside run 032's
build, to clear the one M2 corner-spacing marker that the sessions after the ECO's last route left
(run 032's record). The partition's final views were copied aside for them, so that the runs
started after them could not rewrite their inputs.

Trial A: held nets near a session's changes left as plain nets
--------------------------------------------------------------

A change to the ECO script, not kept: in a session after the last route, each held net whose
guides came within 0.5 um of a routed-again net's guides on the same layer kept its wires as a
plain net instead of special wiring, so that the router would judge its new wires against it.
The sessions after the last route (18 to 23) were run again on run 032's last-route database,
at eight threads::

    [INFO FLW-0952] 8 cells new, resized or moved, 11 nets routed again
    [INFO FLW-0956] align typical: 597 layer bins of 0.5 um within reach of 11 routed-again nets
    [INFO FLW-0964] 32918 nets held as fixed wiring, 0 more routed again
    [INFO FLW-0959] align typical: 814 nets near the session's changes keep their wires as plain nets
    [INFO DRT-0199]   Number of violations = 245.
    [INFO DRT-0199]   Number of violations = 241.
    [ERROR DRT-1231] Pin lane_data_q\[184\]$_DFF_P_/D does not have access point
    [ERROR FLW-0962] align typical: 241 markers after four iterations, 29 held nets in the way

The router's first pass left 245 markers (end-of-line keep-out on M2 and M3, M1 spacing) where
the 814 plain nets met held wiring, and its second pass cleared 4 of them; the third stopped on
DRT-1231 at the same pin as the last route of run 031. The second attempt of the session started
and was stopped: every session after the last route would have routed about 800 nets, and the
markers between plain and held wiring did not clear. The change was taken out.

Trial B: one plain route of the whole top, two passes
-----------------------------------------------------

The ECO's route session, its script unchanged, on run 032's last database
(``6_eco_23_func_fast.odb``, with the marker), with ``DETAILED_ROUTE_END_ITERATION = 1`` (the
router's passes 0 and 1), then the final report, the GDS and a whole sign-off run, started at 05:59.
A first start of it with the top's ten passes was stopped after its first pass, which had left
646 router markers as this one did::

    [INFO DRT-0199]   Number of violations = 646.
    [INFO DRT-0199]   Number of violations = 646.
    [WARNING FLW-0966] last route: 646 router markers at the end
    [INFO FLW-0955] last route took 24.9 min

The 646 markers are metal spacing, 470 on M1, 172 on M2 and 2 each on M3 and M5 (the router's
report of the session). 515 of them name a root clock net, which carries the tree's non-default
rule of double spacing, 129 another clock net, and 2 a data net beside the VSS rail. Neither pass
changed one of them, and sign-off, which holds nets with a non-default rule to the LEF's spacing,
reads none. A comparison of the two databases' signal wiring, net by net, found one net of 33,820
routed again: ``net7955``, one of the two nets of the corner-spacing marker.

Sign-off on the result (``signoff run signoff/frlrx.toml -D variant=ecotrial``, the partition's
copied views)::

    FAIL  routing      6 of 7 items passed, 649 s
            fail pending/*: nothing fails under the pending row frlrx:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1176 s
            fail pending/*: nothing fails under the pending row frlrx:drc: remove the row
    PASS  slack        36 of 36 items passed, 136 s

The marker is gone; the only fails are the open rows under which nothing fails any more. The
whole sign-off run was stopped at 07:16, to free cores for runs 034 and 035, before it wrote its
report: the figures behind its slack line were not kept, and nine of its checks had not ended
(drc a second time, antenna, mutants, faults, frozen, rebuilt, levels, goals, record). 24 others
had passed, lvs and ir among them, and routing failed again only on its open row.

Fix
---

The top's session list ends with one more plain route of the whole top, limited to the router's
first two passes (a session's fourth field now sets its ``DETAILED_ROUTE_END_ITERATION``), then a
hold session at FF in each mode with a 2 ps margin, which route nothing where nothing comes near a
miss (commit 6b823c4). Run 034 ran it on run 032's build and run 035 from an empty build folder;
both were ended by a replacement of the machine before their top's verdict was kept, and run 036
ran it again from an empty build folder.

This is the third attempt on the class of markers that the ECO's held wiring leaves: the last
plain route of the whole block (runs 023 and 024 on), shift and func sessions after the post-route
alignment that mend timing but route against held wiring (run 032), and this closing route.
