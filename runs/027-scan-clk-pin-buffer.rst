027 frl_lane and frlrx: a buffered scan_clk pin balanced in shift, and leaf balance at the top (trial)
=====================================================================================================

A trial of two tree changes on a build folder of its own, from the placed partition of run 025
(``3_place`` and everything before it copied, with the stamps saved again on the same
sources), so that run 025's and run 026's databases stay as they were. The partition ran its
tree stage, route, ECO with last route and views (``make frl_lane-final-views``), and the top
was built on the routed partition's views (``make frlrx-finish``) up to its route, without its
ECO. Commit ``2a94545`` on a branch of its own; the changes were then taken onto the main line.

Cause
-----

Flat timing in ``shift`` on run 026 fails hold inside the partitions, at FF by 65.9 ps on its
third ECO session and by 59.5 ps on its final database (``u_lane6``
``u_count_cross.send_q[17]`` to ``u_count_cross.delta[17]``, rx tree to core tree). The path at
FF on run 026 with the partition's own constraints, against flat timing::

    partition alone                                 flat
    56.1   56.1 ^ scan_clk (in)                     183.8 ^ scan_clk_spine_pair2/Y (top)
    28.3   84.4 ^ u_rx_clock_mux.u_mux/Y            200.4 ^ u_lane2/u_rx_clock_mux.u_mux/Y
     1.7  142.5 ^ send_q[17]/CLK                    258.4 ^ send_q[17]/CLK
    19.6   19.6 ^ core_clk (in)                     224.5 ^ core_clk_spine_pair2/Y (top)
    22.7   42.3 ^ delaybuf_4_core_clk/Y             240.6 ^ u_lane2/delaybuf_4_core_clk/Y
     1.9  220.5 ^ delta[17]/CLK                     418.5 ^ delta[17]/CLK
         16.1   slack (MET)                             -65.9   slack (VIOLATED)

The partition's ``scan_clk`` pin is in its south-east corner, and its wire runs 150 um west to
the rx root mux beside the ``rx_clk`` pin, while the ``core_clk`` pin meets its first buffer at
the pin. Sign-off drives every input port with a BUFx2, which takes 56.1 ps into that wire at FF
against 19.6 ps at ``core_clk``, and the mux's slower input edge adds 11.7 ps. The partition's
own hold repair therefore counted on an rx tree 48 ps later, relative to the core tree, than
the top's strong spine buffers give. The top aligned the two pins by the views, which lump the
wire into 28.45 fF at the pin, and the pins came 40 ps apart in the netlist on top of that.

Fix
---

- **Partition** (``flow/frl_lane/tree_repair.tcl``): a BUFx12f at the ``scan_clk`` pin drives
  the wire, so both clock pins load the top and sign-off's driver alike, and BUFx2 delay buffers
  ahead of it bring the rx registers' mean arrival in ``shift`` to the core registers'. The
  hops between the two trees are then balanced inside the partition from two pins that the top
  delivers together, and the view's pin load is the buffer's input.
- **Top** (``flow/frlrx/tree_repair.tcl``): flat timing also read the top's own ``core_clk``
  registers 94.8 ps apart at SS (80 ps limit) and 115.5 ps through the hierarchy (100 ps),
  with the north leaves, farthest from the root, latest, and port 1's gated leaves earliest.
  Each leaf whose registers arrive more than 8 ps before the leaves' 95th percentile gets
  buffers ahead of its driver. In this trial the top's registers also aimed 40 ps past the
  partitions' band, since against the routed top of run 026 the tree stage had read them 28 ps
  late and the partition pins 22 ps early.

Partition
---------

Tree stage (placement estimate, SS)::

    [INFO FLW-0972] scan_clk: pin buffer and 4 delay buffers, 365 rx registers from 243.5 to 318.6 ps, core registers 322.1 ps

Detailed route took 32.3 minutes and ended with no marker (5,407, 659, 413, 1, 0), the ECO's
first session repaired 239 cells against 229 on run 025, and the last route took 38.2 minutes
with no marker. Sign-off's timing, electrical and clock checks on the ECO's database
(``signoff run signoff/frl_lane.toml --only timing,electrical,clocks``, SIGNOFF PARTIAL since
the other checks were left out)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - run 025
     - run 027
   * - setup at SS, func
     - +149.1 ps
     - +187.9 ps
   * - hold at SS / TT / FF, func
     - +14.5 / +13.5 / +8.5 ps
     - +18.2 / +15.4 / +7.5 ps
   * - hold at SS / TT / FF, shift
     - +14.5 / +13.5 / +8.5 ps
     - +18.2 / +15.4 / +6.0 ps
   * - hold buffers (share of cell area)
     - 1,443 (3.82%)
     - 1,440 (3.82%)
   * - scan hops between trees among them
     - 10
     - 10
   * - core_clk insertion and skew at SS
     - 312.6 ps, 46.6 ps
     - 316.9 ps, 50.9 ps
   * - SLVT share
     - 11.0%
     - 11.0%

The project's own scripts (``make frl_lane-closure``) pass on it.

Top
---

Tree stage (placement estimate, SS)::

    [INFO FLW-0983] leaf balance: 530 leaves from 418.5 to 509.8 ps, target 481.3 ps, 1166 buffers, now 473.5 to 531.9 ps
    [INFO FLW-0964] core_clk_tree: 4 delay buffers, registers' mean arrival 598.1 ps for a target of 589.7 ps
    [INFO FLW-0981] scan_clk_spine: last buffer BUFx4_ASAP7_75t_L, sinks' mean arrival 345.0 ps for a target of 345.3 ps
    [INFO FLW-0982] shift: u_lane2 scan_clk 344.9 ps, core_clk 345.3 ps, apart -0.5 ps

.. figure:: 027-frlrx-routed.png

   The trial top after its route, before an ECO: the same floorplan as run 026.

The leaf balance added 1,166 BUFx2 (about 100 um2, 2% of the top's cell area). Detailed route
ended with no marker (10,032, 1,028, 704, 4, 4, 0). The top had no ECO, so its own hold at the
partition boundary is not repaired, and flat timing was read on its routed database with the
partition's ECO database (sign-off's script with those two databases)::

    PASS flat func slow: core_clk skew at the top's own registers 69.4 ps (514.4 to 583.8 ps), limit 80 ps
    FAIL flat func slow: core_clk skew through the hierarchy 110.3 ps (473.5 to 583.8 ps), limit 100 ps
    PASS flat func typical: core_clk skew through the hierarchy 91.7 ps (362.6 to 454.4 ps), limit 100 ps
    PASS flat func fast: core_clk skew through the hierarchy 82.3 ps (298.2 to 380.5 ps), limit 100 ps
    FAIL flat shift fast: hold worst slack -60.2 ps (u_lane2/u_eb_read.read_gray[1]$_SDFF_PP0_/QN to u_lane2/u_eb_write.u_read_sync.meta_q[1]$_DFF_P_/D)

.. list-table::
   :header-rows: 1

   * - Flat timing
     - run 026 (after its ECO)
     - run 027 (before an ECO)
   * - core_clk skew at the top's own registers, SS / TT / FF
     - 94.8 / 88.0 / 85.2 ps
     - 69.4 / 64.7 / 62.8 ps
   * - core_clk skew through the hierarchy, SS / TT / FF
     - 115.5 / 107.0 / 103.3 ps
     - 110.3 / 91.7 / 82.3 ps
   * - top registers' mean against the partitions' means at SS
     - 475.6 against 520.5 to 528.2 ps
     - 534.3 against 486.7 to 489.0 ps
   * - shift hold at SS / TT / FF
     - -25.2 / -44.4 / -59.5 ps (rx tree to core tree)
     - -89.5 / -73.8 / -60.2 ps (core tree to rx tree)

The leaf balance brought the top's own registers within the 80 ps limit at every corner. The
40 ps aim past the partitions overshot: the top's registers now sit 46 ps after the
partitions' mean at SS, so it was taken out before the change went onto the main line.

The ``shift`` misses changed direction. At FF the partition's pins now arrive 67 ps apart in the
flat netlist, ``scan_clk`` later (``scan_clk_spine_pair2`` 233.2 ps, ``core_clk_spine_pair2``
165.9 ps), although the tree stage put them within 0.5 ps. The two spines are twins, but their
long middle nets routed differently: 70.0 ps against 42.9 ps at FF here, and 65.7 against
81.8 ps on run 026, where the ``scan_clk`` pins came 40 ps early. Inside the partition the
``scan_clk`` wire now has a buffer at the pin, so the view gives the pin the buffer's input
instead of a lump of the wire (not compared with the netlist on this trial). What is left is the
spines' routing: the next step aligns them after the route, in the top's ECO, by the pins'
arrivals with extracted parasitics.

Not run on this trial: the top's ECO, sign-off of either level as a whole, the hand-off.
