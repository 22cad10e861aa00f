024 frlrx: ECO to its end on run 022's routed top, sign-off and flat timing
===========================================================================

.. note::

   The commits that this record names (``36c4a25 to 05a36dd, f7c55ee``) were made on a machine that was replaced
   before they landed. Their changes, with those made after them, landed in commits ``269be63``
   to ``6f5477a``; the databases of this run went with the machine, and the run is made again
   from a clean checkout as run 025.


The ECO ran on run 022's routed top (commit ``916c196``) with the partition's views of run 021,
whose LEF is that of run 023. Its Liberty differs from that of run 020, on which the top was
built: the first entries of the clock-to-output tables moved by -2.8 ps on average at SS.
Sign-off then read the top with the partition's final views of run 023. Three changes went into
the ECO before it ran (commits ``36c4a25`` to ``05a36dd``):

- **Delay cells for hold.** The platform bars every xp cell, the HB delay cells among them. At
  FF, HB4xp67 gives about twice a BUFx2's delay for its area (about 35 ps for 0.102 um2 against
  14 ps for 0.073 um2 at a small load), so the ECO lets hold repair take them. The buffers that
  the tree stage's hold repair put in before the ECO stay BUFx2.
- **Hold margin 6 ps at the top.** A session loads one mode and one corner as sign-off does and
  agreed with it within 2.2 ps on the partition (run 021). The top's own paths need no room for
  flat timing inside a partition, and each buffer counts against its 10% share, so both passes
  repair to 6 ps there, against 12 ps in the partition.
- **The port release** (``rx_data*``, ``rx_rst_n*``) used the variable that held the session's
  output path, so the first session wrote its database under the name of a driver pin in the
  flow's folder. It was moved into place and the loop fixed.

The first session found the pixel FIFOs' read registers in ``shift`` at FF as the worst
endpoints, not the ``rx_data`` pins::

    [INFO FLW-0951] before shift fast: setup 4457.3 ps (0 failing), hold -60.6 ps (184 failing), 0 pins over slew or capacitance limits
    [INFO RSZ-0046] Found 329 endpoints with hold violations.
    [INFO FLW-0952] 971 cells new, resized or moved, 1937 nets routed again
    [INFO FLW-0951] after shift fast: setup 4457.4 ps (0 failing), hold 1.3 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0955] shift fast: round took 20.4 min, 18.3 of them in routing
    [INFO FLW-0951] before shift slow: setup 4272.5 ps (0 failing), hold 12.5 ps (0 failing), 35 pins over slew or capacitance limits
    [INFO FLW-0951] before func slow: setup 26.1 ps (0 failing), hold 17.6 ps (0 failing), 4 pins over slew or capacitance limits

In ``shift`` both the ``core_clk`` tree, which launches the FIFO entries, and the pixel tree,
which captures them, run on ``scan_clk``, and they differ by more than the data path (in
``func`` these are crossings with a bound and no hold check). 137 such endpoints, 36
``rx_data`` pins of the partitions and a few scan inputs read below 6 ps in a plain OpenSTA
session on the routed database. The repair took 971 HB4xp67 cells, 793 of them on the FIFO
paths. Two sessions repaired slew at SS, the rest found no miss, and the second pass found none.

The last session, one plain route of the whole top to clear the corner-spacing markers that the
sessions leave against held wires (as on the partition, run 023), stopped twice on DRT-1231, a
flop's ``SE`` pin without an access point (``u_port1.u_parser.packet_pixels[167]``, then
``u_port0.u_pixel_fifo.g_entry[4].entry_q[5]``), also in a trial that kept the access points
of the sessions. No delay cell stands beside either flop, and ``pin_access`` run alone on the
same database, after its access points were taken off, gives both pins an access point, so the
stop comes from the router's handling of the wires already there. The ECO's result was taken
from its twelfth session, without the last route.

Sign-off's grid check then found 608 supply pins on no net: the 304 lane port buffers of the
strip, which ``global_connect`` passes over because they are kept from repair, already so in
run 022. The floorplan script now joins their supply pins as it places them, the top's ECO joins
any supply pin left on no net before its final report (``flow/common/supply_pins.tcl``), and
the routed database was patched so. The top's GDS was merged again with the partition's final
GDS of run 023, since sign-off's LVS found the first merge's partition cell differing from the
partition's view.

The floorplan check failed on the ECO's result where the ECO had put hold buffers between the
strip's port buffers and the partitions' ``rx_data`` pins (36 cells in the strip). The check now
allows hold buffers there on the data and reset pins, in the strip, and fails a hold buffer in
front of ``rx_clk`` (added to its bad input).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (before the ECO)
     - Run 024
   * - hold at FF, shift (ECO session)
     - -60.6 ps on 184 endpoints
     - +1.3 ps
   * - setup at SS, func (ECO session)
     - +64.5 ps (flow's report, merged)
     - +26.1 ps
   * - hold buffers (own script)
     - 5,556 cells, 405.0 um2, 8.11%
     - 6,527 cells (5,556 BUFx2, 971 HB4xp67), 504.1 um2, 9.90% (budget 10%)
   * - utilization (floorplan check)
     - 50.5%
     - 50.9%
   * - SLVT share of cells
     - 4.3%
     - 4.2%
   * - sign-off routing check
     - not run
     - 56 + 80 + 1 corner-spacing markers (M2, M3, M4)
   * - sign-off clock-pin slew at TT
     - 98 ps (run 016)
     - 62.9 ps on 7 of 7,005 pins, limit 60 ps

.. figure:: 024-frlrx-routed.png

   The top after its ECO.

Sign-off
--------

The whole sign-off run (``signoff run signoff/frlrx.toml --record``, commit ``f7c55ee``, the
partition's views of run 023) passed 26 checks, among them slack, electrical, grid, LVS,
equivalence, the comparison with the RTL, crossings, gate-level simulation, mutants, coverage,
IR drop, power and levels::

    PASS  slack        36 of 36 items passed, 236 s
    PASS  electrical   13 of 13 items passed, 232 s
    OPEN  routing      5 of 8 items passed, 1168 s
    OPEN  clocks       17 of 19 items passed, 724 s
            fail slew/func/TT: 62.918 ps (at most 60), u_port1.u_pixel_fifo.g_entry[4].entry_q[64]$_DFF_P_/CLK; 7 of 7005 pins over
    FAIL  drc          3 of 5 items passed, 2988 s
            fail rule/M2.S.6: 46 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 69 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL frlrx (not signed off): 26 passed; failed: drc; open: routing, clocks

The DRC markers are the corner spacing that the routing check reports (56 on M2, 80 on M3 and
one on M4), left by the sessions' routing against held wires, which the last route would have
repaired.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - setup, func
     - +26.1 ps
     - +178.3 ps
     - +261.9 ps
   * - hold, func
     - +17.7 ps
     - +8.4 ps
     - +1.3 ps
   * - hold, shift
     - +14.0 ps
     - +13.1 ps
     - +1.3 ps
   * - ``core_clk`` port-register skew (limit 50 ps)
     - 28.4 ps
     - 31.8 ps
     - 34.2 ps

The static drop is 1.81% of the top's 2% share, and power at TT on the workload 187.1 mW, of
which 177.3 mW is the SRAMs' and partitions' stated power (estimates). The worst hold at FF,
+1.3 ps in both modes, is a rate-buffer entry into a pixel FIFO entry, and the ECO's own session
read the same figure.

Flat timing
-----------

``make frlrx-flat`` on sign-off's netlists and SPEF of both levels (runs 023 and 024)::

    PASS flat func slow: hold worst slack 2.0 ps (u_lane0/u_regs.reg_rdata[31]$_SDFF_PP0_/QN to bus_rdata[31]$_DFF_P_/D)
    PASS flat func slow: setup worst slack 33.0 ps (u_port0.u_deskew.running$_SDFF_PP0_/QN to status_link_up[0])
    PASS flat func slow: core_clk insertion 545.9 ps at the latest register, limit 595 ps
    PASS flat func slow: core_clk skew through the hierarchy 74.8 ps (471.2 to 545.9 ps), limit 100 ps
    PASS flat func slow: cfg_clk insertion 385.9 ps over 596 registers, limit 420 ps
    PASS flat func slow: cfg_clk leads the core_clk registers by 134.1 ps (means), planned 100 to 150 ps
    FAIL flat func typical: hold worst slack -7.8 ps (u_lane0/u_regs.reg_rdata[31]$_SDFF_PP0_/QN to bus_rdata[31]$_DFF_P_/D)
    FAIL flat func typical: cfg_clk leads the core_clk registers by 94.0 ps (means), planned 100 to 150 ps
    FAIL flat func fast: hold worst slack -23.3 ps (u_lane0/u_fec.u_chien_forney.search[140]$_DFF_P_/QN to scan_lockup_0_3/D)
    FAIL flat func fast: cfg_clk leads the core_clk registers by 67.8 ps (means), planned 100 to 150 ps
    FAIL flat shift slow: hold worst slack -80.5 ps (u_lane4/u_overflow_sync.src_toggle_q$_SDFFE_PP0P_/QN to u_lane4/u_overflow_sync.u_sync.meta_q$_DFF_P_/D)
    FAIL flat shift typical: hold worst slack -98.0 ps (u_lane4/u_count_cross.send_q[5]$_SDFFE_PP0P_/QN to u_lane4/u_count_cross.delta[5]$_SDFF_PP0_/D)
    FAIL flat shift fast: hold worst slack -108.0 ps (u_lane4/u_count_cross.send_q[5]$_SDFFE_PP0P_/QN to u_lane4/u_count_cross.delta[5]$_SDFF_PP0_/D)

``cfg_clk`` now meets its 420 ps with 34 ps to spare at SS (385.9 ps, against 427.2 ps on run
016), and insertion and skew through the hierarchy hold at every corner (74 to 75 ps of skew).
The hold that flat timing finds at the partition boundary in func at TT and FF is where the
partition's timing view reads a path better than the flat netlist does. The hold misses in
``shift`` lie inside ``u_lane4`` between its rx and core trees: in ``shift`` the top's
``scan_clk`` pins of the partitions arrive at 281.4 to 384.7 ps at SS and their ``core_clk``
pins at 331.2 to 333.2 ps (``u_lane4`` 51.9 ps apart, plain OpenSTA on this database), while
each partition was signed off with both pins on one edge. Run 016's -239.5 ps inside
``u_lane7`` is gone.

Hand-off and own checks
-----------------------

``make handoff`` built the 20 views of both levels from the final databases of runs 023 and
024, read the top's constraints back on the hand-off's own files and wrote the manifest::

    PASS handoff: the top's GDS holds the partition's layout (274706 instances, 195118 shapes in its own cell)
    PASS handoff: 20 files, manifest in /work/main/build/handoff/MANIFEST.rst

The scan shift simulation of the top (eight chains through the partitions), the lockup check,
the Vt mix (SLVT 4.2%) and the layer check pass on this database, and the floorplan check passes
once it allows the ECO's hold buffers on the lane data inputs.

Not run: the last route after a fix of its pin access, and the clock-slew repair of the pixel
FIFO leaf.
