Run 030: the top's core_clk registers moved into the partitions' band
=====================================================================

One ``make signoff`` from an empty build folder on commit a510f68, on a newly laid machine,
started at 17:59: both levels from their sources to GDS with every ECO, both whole sign-off runs
with ``--record`` and the project's own scripts. It is the first run of the core_clk band session
that now opens the top's ECO (commits 674feb2 and e49b55b). The partition's sign-off ran beside the
top's ECO, and the top's beside the project's scripts. Flat timing ran with
``scripts/flat_timing.tcl`` of commit 5bfe8ec, which reports the ``cfg_clk`` lead instead of
judging it; every flow stage ran the files of a510f68.

Cause
-----

On run 029 flat timing read the top's own ``core_clk`` registers at 469.6 to 545.1 ps at SS and
the partitions' latest at 590.9 ps: 121.3 ps of skew through the hierarchy against 100 ps, and
5 ps under the 595 ps insertion limit. The top's tree stage aims its registers at the partitions'
by the latency that the partition's slow view gives (208.8 to 269.4 ps at SS on run 028), while
the partition's registers sit 266.7 to 316.9 ps after its pin, and it does so on the placement
estimate. Run 029's ``func`` setup miss at SS (-21.8 ps from ``scan_in[3]`` into a scan input of
the top) has the same cause, by reading of the constraints: a port's delay counts from the mean
arrival of its clock's registers, which flat timing takes over the partitions' registers too, so
a top register that is early against that mean loses the difference.

Fix
---

The first session of the top's ECO reads both bands flat, in ``func`` at SS, TT and FF, on the
routed top and the partition's netlist and parasitics, takes buffers off the partitions' spine
chain while their latest register is within 10 ps of the insertion limit at SS, and then puts
delay buffers in front of the top's own tree chain, sized midway between the least delay that
brings the top's earliest register within 90 ps of the partitions' latest at every corner and the
most that keeps the top's latest within 585 ps and within 90 ps of the partitions' earliest. Its
lines::

    before alignment at SS: the top's registers 466.8 to 541.7 ps (mean 485.8), the partitions' 534.3 to 589.7 ps, through the hierarchy 122.9 ps
    before alignment at TT: the top's registers 354.6 to 424.2 ps (mean 371.8), the partitions' 419.3 to 470.8 ps, through the hierarchy 116.2 ps
    before alignment at FF: the top's registers 290.1 to 357.4 ps (mean 306.6), the partitions' 350.0 to 403.7 ps, through the hierarchy 113.7 ps
    core_clk spine: 1 of 2 chain buffers taken off, partition pins 29.2 ps earlier at SS
    core_clk band: 25.8 ps wanted at SS (8.3 to 43.3), BUFx4_ASAP7_75t_L added in front of core_clk_tree_delay0, 25.2 ps by the estimate
    after alignment at SS: the top's registers 492.4 to 567.2 ps, the partitions' 510.0 to 565.5 ps, through the hierarchy 74.8 ps
    after alignment at TT: the top's registers 373.4 to 443.1 ps, the partitions' 401.4 to 452.9 ps, through the hierarchy 79.5 ps
    after alignment at FF: the top's registers 304.9 to 372.2 ps, the partitions' 335.9 to 389.6 ps, through the hierarchy 84.7 ps

The session took 9.3 minutes, most of it in its six flat timing runs. The three ``scan_clk``
sessions at TT that follow took one buffer off the ``scan_clk`` spine's chain in each of the
first two and put buffers in front of the early ports; after the third every partition's
``core_clk`` less ``scan_clk`` read 18.6 to 23.6 ps at its first loads by flat timing against
the 21.6 ps lead that the partition's views give.

The twelve repair sessions then put 300 hold buffers in at FF in ``shift`` and 185 at FF in
``func``, and the rest passed
unchanged or nearly so; setup read +87.8 ps at SS in ``func`` by the ECO's own timing. The last
route stopped twice on a pin without access (DRT-1231: ``u_port1.u_parser.packet_pixels[95]``'s
scan enable, then ``lane_data_q[184]``'s data input) and routed clean on its third attempt, which
takes every signal wire off and routes the whole block on its guides (35.5 min; the two stopped
attempts took about 46 min between them). The func session at SS after it mended three pins over
the slew limit with four cells, and the new func session at FF found no miss (hold +3.5 ps by
the ECO's timing). The ECO ran from 19:20 to about 21:38.

Flat timing
-----------

``make frlrx-flat`` on the final databases, sign-off's netlists and SPEF, the top's parasitics
first:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 030 SS
     - Run 030 TT
     - Run 030 FF
   * - ``core_clk`` skew through the hierarchy (limit 100 ps)
     - 121.3 / 114.6 / 112.0 ps
     - 76.7 ps (492.0 to 568.7)
     - 81.9 ps (373.3 to 455.2)
     - 86.4 ps (304.9 to 391.3)
   * - ``core_clk`` skew at the top's own registers (limit 80 ps)
     - 75.5 / 70.1 / 67.7 ps
     - 76.7 ps
     - 71.2 ps
     - 68.7 ps
   * - ``core_clk`` insertion (limit 595 ps)
     - 590.9 ps at SS
     - 568.7 ps
     - 455.2 ps
     - 391.3 ps
   * - setup in ``func``
     - -21.8 ps at SS
     - +74.2 ps
     - not judged
     - not judged
   * - hold in ``func``
     - +11.3 / +5.7 / -0.3 ps
     - +7.5 ps
     - +5.9 ps
     - +3.5 ps
   * - hold in ``shift``
     - +8.2 / +16.0 / +0.1 ps
     - +9.9 ps
     - +15.9 ps
     - -0.8 ps
   * - ``cfg_clk`` insertion (limit 420 ps)
     - 
     - 390.7 ps
     - 317.1 ps
     - 279.1 ps
   * - ``cfg_clk`` lead over ``core_clk`` (means, reported)
     - 161.1 / 115.7 / 86.7 ps
     - 150.8 ps
     - 108.0 ps
     - 80.3 ps

Every flat figure passes except ``shift`` hold at FF, -0.8 ps inside ``u_lane0``
(``u_count_cross.request_q`` into ``u_count_cross.u_request_sync.meta_q``, rx tree into core
tree). In ``shift`` the partition's rx tree runs from its ``scan_clk`` port and its core tree from
its ``core_clk`` port, and the partition keeps 33 ps of hold at FF between its trees for the
derates of the top's two spines. The alignment sessions had left every port within 3 ps of its
lead, but the last route's third attempt took every signal wire off and routed the whole block
again after them. Read flat at TT on the final database, ``core_clk`` less ``scan_clk`` is 31.9
and 31.6 ps at ``u_lane0`` and ``u_lane1`` against the 21.6 ps lead (18.6 to 23.6 ps after the
last alignment session), so their rx trees run about 10 ps early. The worst hold at each
partition's core tree follows the ports' gaps:

.. list-table::
   :header-rows: 1

   * - Partition
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``core_clk`` less ``scan_clk`` at TT, final database (ps)
     - 31.9
     - 31.6
     - 23.3
     - 27.9
     - 24.5
     - 24.8
     - 25.0
     - 25.9
   * - worst hold at the core tree's data pins, FF, ``shift`` (ps)
     - -0.8
     - -0.4
     - +5.3
     - +1.2
     - +3.6
     - +3.0
     - +4.2
     - +1.8

The second row comes from a probe after the run through flat timing's edit hook (a Tcl file
outside the repository, not kept), which took the 365 registers below each ``scan_clk`` port
through buffers as the rx tree and read the worst hold at the data pins of the partition's other
registers; in every partition it is the ``u_count_cross`` request synchronizer. Into the rx tree
the worst is +15.5 ps in every partition (the rx reset synchronizer). Its first two versions took
too many registers for the rx tree (through cells that are not clock buffers) and then stopped
on a segmentation fault in OpenSTA's path search, so the figures are the pins' worst hold, not
paths of one direction alone. On run 029 the worst such hop was in ``u_lane7`` (+0.1 ps).

Trial after the run
-------------------

One alignment session at TT was run by hand on the final database (the ECO script of a510f68,
``flow/frlrx/clock_align.tcl`` with each port aimed 5 ps later than its lead, since the hops into
the rx tree have 15.5 ps). It took 3.5 min, routed 23 nets again with no router marker, and left
every port 16.6 to 18.0 ps at its first loads against the 16.6 ps aim. Flat timing on its
database, with the ECO's own extraction for the top in place of sign-off's, passes at every
corner: ``shift`` hold +9.9 / +15.9 / +4.0 ps at SS / TT / FF, ``func`` hold +7.5 / +5.9 /
+3.5 ps, setup +73.8 ps, skew through the hierarchy 76.7 / 81.7 / 86.3 ps. The trial database had
no sign-off run. The ECO now runs such a session after its last route, and the alignment aims 5 ps
later than the lead (commit db8b5ba, restated in ecf3a51 and 090368d with the same session list
and the same alignment lines on this database); neither has run through ``make``.

Sign-off
--------

Both whole sign-off runs, recorded in ``runs/signoff.csv`` (from the make log)::

    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=187.21 period_ns=1 setup_slack_ns=0.086875 hold_slack_ns=0.003466 timed_endpoints=31124 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 030
   * - top verdict
     - SIGNOFF FAIL (hold, routing)
     - SIGNOFF PASS, 29 checks
   * - top setup at SS
     - +23.4 ps
     - +86.9 ps
   * - top hold (worst of both modes and every corner)
     - -0.3 ps at FF
     - +3.5 ps
   * - top routing markers
     - 2 (corner spacing)
     - 0
   * - top hold buffers (budget 10%)
     - 7.19%, 4,815 cells
     - 7.40%, 4,924 cells (941 on the ``cfg_clk`` / ``core_clk`` hops)
   * - top power
     - 187.2 mW
     - 187.2 mW
   * - partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (setup +188.0 ps, hold +7.5 ps, 17.76 mW, hold buffers 3.82%)

The partition was built again from the same sources with the same results as run 029. The
project's scripts pass on both final databases except flat timing (floorplan, strip and ports,
scan chains and their shift simulation at both levels, lockups, routing layers, VT mix, hold
buffers, the four-state reset check, the partition's closure report). ``make signoff`` ended at
22:10 with an error for flat timing alone, 4 hours 11 minutes after its start.

.. figure:: 030-frlrx-routed.png

   The routed top of run 030 after its ECO.

Not checked
-----------

The hand-off views were not written from this run, so release 1.0's views stand. The func
session at FF after the last route had nothing to mend, so this run does not show whether it
would have caught run 029's miss.

Next
----

``make signoff`` again with the alignment session after the last route and the 5 ps aim, then
the top's whole sign-off run and flat timing on its final databases.
