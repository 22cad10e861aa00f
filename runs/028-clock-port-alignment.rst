028 frl_lane and frlrx: clock ports aligned on the routed top, hold kept between the partition's trees
======================================================================================================

Both levels on the main line with run 027's tree changes. The partition is run 027's routed
database (tree stage, route and finish unchanged), given a new ECO from its first session. The
top reuses the trial's placed database of run 027, whose sources are the same (results copied,
stamps saved again on this checkout), and ran its tree stage with hold repair, route, finish and
ECO on the routed partition's views. Commits ``4ed161f`` to ``9221dbb``.

Cause
-----

Flat timing in ``shift`` failed hold inside the partitions on the trial top of run 027 (-60.2 /
-73.8 / -89.5 ps at FF / TT / SS), on the hops from the core tree to the rx tree
(``u_eb_read.read_gray`` into ``u_eb_write.u_read_sync.meta_q``). Three causes add up there:

- The twin spines routed apart. The tree stage balanced them on estimated wires, but the router
  took the scan spine's trunk on M5 (137 um) and the core spine's on M7 (153 um). At TT each
  ``scan_clk`` port's first load saw its edge 35 to 49 ps after the ``core_clk`` port's.
- Sign-off drives each partition port by a BUFx2. The ``core_clk`` port's net loads 14.8 fF and
  the ``scan_clk`` port's only its first delay buffer, so under that driver the ``core_clk`` edge
  reaches its first load 14.7 / 21.5 / 33.5 ps (FF / TT / SS) after the ``scan_clk`` edge on the
  final partition, and the partition's own hold repair between its trees counted on that lead.
- Below the top's ``scan_clk`` pin the two spines share no path, so flat timing derates each on
  its own, 5% of about 225 ps at FF either way. The partition alone never sees those 20 to 25 ps.

The views and flat timing disagreed on the ports' arrivals by 11 to 13 ps at TT on the trial top,
which was first put down to the view lumping the ``core_clk`` net on its pin. The alignment was
therefore made to read the ports by flat timing. That reading was itself wrong (see "Flat
timing's parasitics across the partitions' edges" below).

Fix
---

- **Top, alignment sessions** (``flow/frlrx/clock_align.tcl``, three sessions at TT ahead of the
  ECO's repair sessions): each reads both ports' arrivals at their first loads on the top's and
  the partition's netlists and parasitics (``flow/frlrx/clock_pins.tcl``), takes buffers off the
  scan spine's delay chain while a ``scan_clk`` port is late, and puts up to four buffers in front
  of each early ``scan_clk`` pin, the set whose delays add up nearest to what the port lacks of
  its lead. The lead comes from the partition's views, which now write each clock port's delay
  under sign-off's driver (``frl_lane_CORNER.clock_ports``). A later session takes off the
  earlier sessions' pin buffers before it chooses again.
- **Partition, hold between its trees**: the ECO keeps 33 / 37 / 45 ps of hold (FF / TT / SS) on
  paths from one tree to the other in ``shift``, a tenth of the top's pin arrival for the two
  spines' derates, 5 ps for the alignment and 5 ps for flat timing's reading inside a partition.
- **Minimum-delay views** read each output's shortest path from every clock, unconstrained ones
  too, so that ``scan_out[0]``'s ``scan_clk`` arc is shifted like the others (6 to 8 ps at FF).
- **Far loads**: the ECO's far-load repair looked pins up by their database name, which fails on
  names with brackets, and passed over them without a word. Fifteen scan enable pins of the
  count crossing, 100 um from their buffer, stayed at 360 ps against 320 ps at SS through both
  passes. The pins are now found through the timer and the far loads of one net share one
  buffer.

Partition
---------

The ECO's sessions 1 to 11 ran with the script of commit ``4ed161f``, whose far-load repair still
passed over those pins. A first version of the ECO repaired them in a session after the last
route, and sign-off's routing and DRC checks then found two M3 corner-spacing markers beside the
new nets (``net1775`` and ``slew_repeater_net3386`` at 39.375, 7.530 um), since the router checks
no corner spacing against held wires. The final ECO ran sessions 12 (func at SS, the mended
repair) and 13 (last route) again on session 11's database; the saved sessions 1 to 11 were
marked as made by the current script, whose changes since touch only the far-load repair and
the top's alignment::

    [INFO FLW-0994] shift fast: 20 endpoints between the two trees under 33 ps of hold
    [INFO FLW-0995] shift fast: 19 buffers between the two trees, 0 endpoints still under 33 ps
    [INFO FLW-0994] shift fast: 11 endpoints between the two trees under 33 ps of hold      (second pass)
    [INFO FLW-0995] shift fast: 12 buffers between the two trees, 0 endpoints still under 33 ps
    [INFO FLW-0994] shift typical: 0 endpoints between the two trees under 37 ps of hold
    [INFO FLW-0994] shift slow: 0 endpoints between the two trees under 45 ps of hold
    [INFO FLW-0993] net1718: 15 loads 103 um from its driver on average, buffered halfway by slew_repeater3389

Hold between the two trees in ``shift`` on the partition alone (its netlist and SPEF, as the
ECO's sessions read them), worst path:

.. list-table::
   :header-rows: 1

   * - Corner
     - run 027
     - run 028
   * - FF, rx tree to core tree
     - +6.0 ps
     - +35.2 ps
   * - FF, core tree to rx tree
     - +28.1 ps
     - +42.4 ps
   * - TT
     - not read
     - +57.9 ps
   * - SS
     - not read
     - over +60 ps

Top
---

The tree stage on the routed partition's views (placement estimate, SS)::

    [INFO FLW-0983] leaf balance: 530 leaves from 418.5 to 509.8 ps, target 481.3 ps, 1166 buffers, now 473.5 to 531.9 ps
    [INFO FLW-0964] scan_clk_spine: 4 delay buffers, registers' mean arrival 345.0 ps for a target of 350.6 ps

Detailed route ended with no marker. Flat timing on the routed top before its ECO, with the
partition of this run (``func``): ``core_clk`` skew through the hierarchy 95.9 / 95.0 / 95.6 ps
at SS / TT / FF against 100 ps, and 74.8 / 69.7 / 67.4 ps at the top's own registers against
80 ps; ``cfg_clk`` insertion 390.7 ps at SS.

The alignment sessions, ``core_clk`` less ``scan_clk`` arrival at the ports' first loads at TT
by flat timing with the partitions' parasitics first, against a lead of 22.5 ps. The sessions read the views of the partition's first
ECO version, on which the lead was 22.5 ps; on the final partition it is 21.5 ps:

.. list-table::
   :header-rows: 1

   * - Partition
     - routed
     - session 1
     - session 2
     - session 3
   * - ``u_lane0`` / ``u_lane1``
     - 7.8 / 7.8
     - 9.6 / 9.1
     - 26.8 / 26.8
     - 26.8 / 26.8
   * - ``u_lane2`` / ``u_lane3``
     - 11.4 / 11.4
     - 15.8 / 15.5
     - 15.8 / 15.5
     - 15.8 / 15.5
   * - ``u_lane4`` / ``u_lane5``
     - 22.0 / 22.0
     - 13.6 / 13.9
     - 20.4 / 20.6
     - 23.0 / 20.6
   * - ``u_lane6`` / ``u_lane7``
     - 24.7 / 24.7
     - 11.0 / 14.9
     - 20.8 / 22.3
     - 20.8 / 22.3

Session 1 took one buffer off the chain and added twelve pin buffers (6.5 min), sessions 2 and 3
took 8.0 and 9.2 min. The edits are estimated before their new nets are routed, and each added
buffer's delay came out about 4 ps above its estimate. The smallest pin buffer adds about 11.5 ps
at TT, so a port is left within about 6 ps of its lead, and the third session only swapped
buffers for like ones (``u_lane2`` and ``u_lane3`` 6.7 and 7.0 ps short, ``u_lane0`` and
``u_lane1`` 4.3 ps over).

Flat timing in ``shift`` on the database after the third session (before any hold repair at
the top), worst hold on paths inside the partitions, read with the partitions' parasitics first,
which the next section shows to be wrong:

.. list-table::
   :header-rows: 1

   * - Corner
     - trial of run 027
     - run 028, after alignment
   * - FF
     - -60.2 ps
     - +7.5 ps (core to rx tree +11.8 ps, rx to core tree +12.4 ps)
   * - TT
     - -73.8 ps
     - +13.6 ps
   * - SS
     - -89.5 ps
     - +23.6 ps

The ECO's repair sessions, after the alignment (sign-off's one mode and one corner a session,
partitions by their views; sessions 8 and 10 to 15 found nothing to repair)::

    [INFO FLW-0951] before shift fast: setup 4466.0 ps (0 failing), hold -32.9 ps (294 failing), 1 pins over slew or capacitance limits
    [INFO FLW-0951] after shift fast: setup 4466.0 ps (0 failing), hold 6.0 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after shift slow: setup 4280.3 ps (0 failing), hold 7.7 ps (0 failing), 1 pins over slew or capacitance limits
    [INFO FLW-0951] after func fast: setup 259.1 ps (0 failing), hold 5.6 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after func slow: setup 98.2 ps (0 failing), hold 11.7 ps (0 failing), 0 pins over slew or capacitance limits

Flat timing's parasitics across the partitions' edges
-------------------------------------------------------

The three hold misses that flat timing first read at FF in ``func`` on this database (-2.3 ps on
``u_lane1`` ``out_data[2]`` into ``lane_data_q[34]``) did not show in the top's own timing, which
read +31.8 ps on the same path. The path's load column gave the cause: the partition's output
buffer drove 0.6 fF in flat timing against 6.2 fF at the top, and the spine's pair buffer drove
8.6 fF against 35.8 fF. ``scripts/flat_timing.tcl`` read the partitions' parasitics first and the
top's last, and the top's then took the place of the partitions' part of every net that crosses
a partition's edge. Read the other way round, the two parts are joined::

    partitions' parasitics first                    top's parasitics first
    8.6  8.6  18.0  184.3 ^ core_clk_spine_pair3/Y   35.8  24.0  18.8  185.1 ^ core_clk_spine_pair3/Y
    0.6  4.6  10.1  358.2 v u_lane1/output205/Y       6.2  18.6  15.1  386.5 v u_lane1/output205/Y
                    -2.3  slack (VIOLATED)                               30.2  slack (MET)

Every flat figure before this commit was read the first way, those of run 026 included, and so
were the ports' arrivals that the three alignment sessions of this run aimed by. The flat script
and the alignment's reading (``flow/frlrx/clock_pins.tcl``) now take the top's parasitics first.

Flat timing on the ECO's database after its repair sessions, before its last route, with the
final partition's netlist and SPEF, both readings:

.. list-table::
   :header-rows: 1

   * - Figure
     - partitions' parasitics first
     - top's parasitics first
   * - hold in ``shift`` at SS / TT / FF
     - +8.1 / +8.9 / +6.3 ps
     - +8.1 / +16.3 / -8.1 ps (52 endpoints at FF, rx tree to core tree)
   * - hold in ``func`` at SS / TT / FF
     - +11.7 / +5.0 / -2.3 ps
     - +11.7 / +8.8 / +1.6 ps
   * - setup in ``func`` at SS
     - +87.8 ps
     - +63.6 ps
   * - ``core_clk`` insertion at SS
     - 563.4 ps
     - 593.1 ps (limit 595 ps)
   * - ``core_clk`` skew through the hierarchy at SS / TT / FF
     - 96.4 / 95.6 / 96.0 ps
     - 126.1 / 119.0 / 116.2 ps
   * - ``core_clk`` skew at the top's own registers
     - 74.7 / 69.5 / 67.2 ps
     - 74.7 / 69.5 / 67.2 ps
   * - ``cfg_clk`` lead over ``core_clk`` at SS / TT / FF
     - 138.1 / 97.2 / 70.6 ps
     - 160.8 / 115.5 / 86.5 ps

Read the second way, each ``scan_clk`` port leads its ``core_clk`` port at the first loads by
33.4 to 40.7 ps at TT against a lead of 21.5 ps (32.5 to 38.5 ps against 14.7 ps at FF), so the
alignment left every ``scan_clk`` port 12 to 19 ps too early at TT, and the hops from the rx tree
to the core tree miss hold at FF. The partitions' registers arrive about 30 ps later at SS than
the first reading gave. ``core_clk`` register arrivals at SS, midway between early and late:

.. list-table::
   :header-rows: 1

   * - Registers
     - earliest
     - latest
     - mean
   * - the top's own (5,787)
     - 467.0 ps
     - 541.7 ps
     - 486.2 ps
   * - each partition (1,726)
     - 537.5 to 542.9 ps
     - 587.8 to 593.1 ps
     - 553.7 to 559.1 ps

The tree stage aims the top's registers at the partitions' band by the latency that the
partition's slow view gives (208.8 to 269.4 ps), while the partition's own closure report puts
its registers 266.7 to 316.9 ps after its pin at SS. Bringing the top's earliest registers within 100 ps of
the partitions' latest needs them about 26 ps later at SS, and each partition output that a top
register captures then needs that much more hold (147 hold buffers on those paths now, the top's
hold buffers at 7.18% of its 10% share on this database).

The ECO again, with the mended reading
--------------------------------------

The first ECO's last route was stopped and the ECO started again from its first session. The
routed top as it came from its route, and after the first two alignment sessions, by flat timing
with the top's parasitics first (``core_clk`` less ``scan_clk`` at the first loads at TT, lead
21.5 ps):

.. list-table::
   :header-rows: 1

   * - Partition
     - routed
     - session 1
     - session 2
   * - ``u_lane0`` / ``u_lane1``
     - 20.4 / 18.7
     - 11.9 / 10.9
     - 20.7 / 19.8
   * - ``u_lane2`` / ``u_lane3``
     - 24.0 / 23.7
     - 16.5 / 16.2
     - 18.6 / 23.6
   * - ``u_lane4`` / ``u_lane5``
     - 32.5 / 33.8
     - 13.2 / 14.2
     - 22.2 / 22.5
   * - ``u_lane6`` / ``u_lane7``
     - 36.2 / 37.8
     - 10.7 / 13.8
     - 21.2 / 22.9

Session 1 (8.2 min) took one buffer off the chain and added 20, each of which came out about 4 ps
slower than estimated; session 2 (5.5 min) left every port within 2.9 ps of its lead. Flat timing
in ``shift`` on session 2's database, before the top's hold repair, worst hold inside the
partitions: +2.7 ps at FF (rx tree to core tree, ``u_lane7`` ``u_count_cross.request_q``), +19.4
ps at TT, +32.6 ps at SS.

Not yet run
-----------

The second ECO's repair sessions and last route were running at the end of this record. The
top's earliest ``core_clk`` registers have to move about 26 ps later at SS against the
partitions' band, within the 595 ps insertion limit that the partitions' latest registers
already nearly reach (593.1 ps), and within the top's hold-buffer share. Flat timing on the
final database, the top's whole sign-off run, the project's scripts on it and the hand-off
follow. This record gives no top sign-off figure. The alignment's estimate, which each added
buffer beat by about 4 ps, and its resolution, the smallest buffer's delay of about 11.5 ps at
TT, are open too.
