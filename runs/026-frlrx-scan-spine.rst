026 frlrx: the top rebuilt with a scan_clk spine, on the routed partition's views
==================================================================================

The top was built from its sources on an empty build folder, on the views of run 025's routed
partition before its ECO (``build/flow/frl_lane/routed_views``), while the partition's ECO ran
beside it; the top's ECO reads the partition's final views. ``make signoff`` (commit
``2184252``) stopped at the top's floorplan on a parallel-make fault (run 025), and the top's
stages ran by ``make frlrx-finish frlrx_partition=build/flow/frl_lane/routed_views`` on commit
``79876a4``, with the tree changes of commits ``d5eb2f6`` to ``f7817d8``:

- **scan_clk spine.** In ``shift`` the top delivered each partition's ``scan_clk`` pin over one
  long net with a delay chain at each pin, and its ``core_clk`` pin over the balanced spine; on
  run 024 they arrived 281.4 to 384.7 ps and 331.2 to 333.2 ps at SS, and flat timing failed hold
  inside ``u_lane4`` by up to 108 ps (review row I-10). The ``scan_clk`` pins now hang on a twin
  of the ``core_clk`` spine, fed from the core mux's scan input, with one delay chain at its root
  whose last buffer takes the drive that brings the pins' mean arrival nearest the ``core_clk``
  pins'.
- **Far sinks in groups.** A sink more than 40 um from its leaf buffer moved to one copy of that
  buffer for all of a leaf's far sinks, which could stand between sinks far apart: on a trial of
  the top on placed partition views it drove 100 ps edges at TT, and a parser's clock gate on a
  leaf of clock gates alone read 90 ps. Far sinks within 40 um of one another now share a copy,
  and leaves of clock gates count.
- A trial that also took every leaf buffer below a clock gate from BUFx24 to BUFx12f was
  dropped: the worst slew at those sinks went from 35.6 to 38.5 ps at SS in the placement
  estimate.

Tree stage (placement estimate, SS)::

    [INFO FLW-0965] partition pins 262.8 ps, partition latency 208.3 to 266.2 ps, cfg_clk registers 436.5 ps
    [INFO FLW-0964] core_clk_spine: 2 delay buffers, registers' mean arrival 313.7 ps for a target of 313.8 ps
    [INFO FLW-0964] scan_clk_spine: 3 delay buffers, registers' mean arrival 356.1 ps for a target of 351.2 ps
    [INFO FLW-0981] scan_clk_spine: last buffer BUFx6f_ASAP7_75t_L, sinks' mean arrival 345.4 ps for a target of 345.9 ps
    [INFO FLW-0982] shift: u_lane0 scan_clk 344.8 ps, core_clk 345.8 ps, apart -0.9 ps
    [INFO FLW-0982] shift: u_lane4 scan_clk 345.0 ps, core_clk 346.0 ps, apart -1.0 ps
    [INFO FLW-0982] shift: u_lane6 scan_clk 344.7 ps, core_clk 346.0 ps, apart -1.2 ps

The eight partitions' pins lie -1.2 to +0.6 ps apart in ``shift``, against 51.9 ps for
``u_lane4`` on run 024. The tree stage's hold repair, one mode and one corner a session, put in
5,340 buffers (5,160 in func at FF, from -227.6 ps to +9.9 ps).

Global route had no overflow (16.1% of the resource, 299,011 um). Detailed route took 88.7
minutes on 8 threads beside the partition's ECO and ended with no marker after five passes
(9,698, 1,026, 583, 10, 0). The flow's final report before the ECO, with the merged constraints::

    slow  setup worst   122.7 ps, TNS      0.0 ps, 0 failing endpoints
    slow  hold  worst   -80.6 ps, TNS   -555.8 ps, 21 failing endpoints
    fast  hold  worst   -63.0 ps, TNS  -1923.9 ps, 253 failing endpoints

Setup at SS is 58 ps better than run 022's +64.5 ps before its ECO.

ECO
---

The ECO (``make frlrx-eco frlrx_partition=build/flow/frl_lane/routed_views
frlrx_eco_partition=build/flow/frl_lane/views``) reads the partition's final views of run 025
and, for minimum delays, their ``_min`` copies, whose output arcs follow the shortest paths
(review row I-11). Its typical sessions split a clock net whose sinks read over 54 ps.

Its sessions to the time of this record (``build/flow/frlrx/logs/asap7/frlrx/eco``)::

    [INFO FLW-0991] /work/main/build/flow/frl_lane/views/frl_lane_fast_min.lib read for minimum delays
    [INFO FLW-0951] before shift fast: setup 4453.6 ps (0 failing), hold -36.9 ps (272 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0952] 548 cells new, resized or moved, 1096 nets routed again
    [INFO FLW-0951] after shift fast: setup 4453.7 ps (0 failing), hold 0.5 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0955] shift fast: round took 17.2 min, 15.3 of them in routing
    [INFO FLW-0986] shift typical: 0 clock nets with sinks over 54 ps
    [INFO FLW-0951] before func fast: setup 262.6 ps (0 failing), hold -0.8 ps (1 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after func fast: setup 262.6 ps (0 failing), hold 2.6 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0986] func typical: 0 clock nets with sinks over 54 ps
    [INFO FLW-0951] before func slow: setup 35.6 ps (0 failing), hold 22.9 ps (0 failing), 1 pins over slew or capacitance limits

The first session repaired 548 cells against run 024's 971. With the minimum-delay views the
func hold at FF read -0.8 ps on one endpoint before its session.

Three faults of the flow showed on the way and are mended:

- The ECO's first attempt split the four ``scan_clk`` spine pair nets in its typical session,
  since a partition's ``scan_clk`` pin read 75 to 83 ps of slew at TT: its view gives the pin
  28.45 fF, the internal wire to the partition's rx clock mux. Sign-off's slew check counts the
  clock pins of registers only (7,005 on the top), so the ECO now does too (commit ``98525a8``),
  and the session was made again on the first session's result.
- Each call of a later target ran the tree stage's hold repair again and rewrote its database;
  it now runs once for each tree stage result (commit ``b3dfecd``).
- The stamp check touched the routed database, so the ECO ran its saved first session again; a
  session is now skipped when its database was made from its input's present content, by
  checksum (commit ``b3dfecd``). The first session's result was given the checksum of its
  unchanged input by hand.

Flat timing in shift (probe)
----------------------------

Flat timing in ``shift`` on the third session's database (the top's netlist written from it and
its SPEF, the partition's sign-off netlist and SPEF of run 025), before the last route::

    FAIL flat shift slow: hold worst slack -31.9 ps (u_lane2/u_overflow_sync.src_toggle_q$_SDFFE_PP0P_/QN to u_lane2/u_overflow_sync.u_sync.meta_q$_DFF_P_/D)
    FAIL flat shift typical: hold worst slack -51.1 ps (u_lane2/u_align.offset[1]$_SDFFE_PP0P_/QN to u_lane2/u_regs.u_offset_sync.meta_q[1]$_DFF_P_/D)
    FAIL flat shift fast: hold worst slack -65.9 ps (u_lane2/u_count_cross.send_q[17]$_SDFFE_PP0P_/QN to u_lane2/u_count_cross.delta[17]$_SDFF_PP0_/D)

against -80.5 / -98.0 / -108.0 ps on run 024. The top's own timing, which reads the partitions
by their views, puts each partition's two pins -4.0 to +7.2 ps apart at SS on the routed
database. Flat timing does not: at SS the ``scan_clk`` spine's pair buffer switches at 282.9 ps
and the ``core_clk`` spine's at 343.5 ps. The view lumps the ``scan_clk`` pin's internal wire
into 28.45 fF at the pin (``core_clk`` 14.03 fF), which slows the ``scan_clk`` spine in the
top's timing by about 60 ps more than the wire's real load does. Inside the partition the
``scan_clk`` edge then reaches the rx clock mux at 321.8 ps and the ``core_clk`` edge its first
buffer at 342.4 ps, while the partition was signed off with a BUFx2 driving each clock port, so
that its own timing had the ``scan_clk`` edge later, not earlier. Aligning the pins by the views
cannot meet this. The next attempt: give the partition's ``shift`` constraints a stated skew
between its ``scan_clk`` and ``core_clk`` ports, so that its own ECO pads the hops between its rx
and core trees, or align the spines by flat timing.

Flat timing in func (probe)
---------------------------

Flat timing in ``func`` on the fourth session's database (after the FF session that read the
minimum-delay views), the top's netlist written from it with its SPEF::

    PASS flat func slow: hold worst slack 21.7 ps (u_lane5/u_regs.reg_rdata[25]$_SDFF_PP0_/QN to bus_rdata[185]$_DFF_P_/D)
    PASS flat func slow: setup worst slack 2.7 ps (scan_in[4] to u_port1.u_parser.head_q[58]$_DFF_P_/SI)
    FAIL flat func slow: core_clk skew through the hierarchy 122.2 ps (437.9 to 560.1 ps), limit 100 ps
    FAIL flat func slow: core_clk skew at the top's own registers 94.7 ps (437.9 to 532.6 ps), limit 80 ps
    PASS flat func slow: cfg_clk insertion 394.2 ps over 596 registers, limit 420 ps
    PASS flat func typical: hold worst slack 8.3 ps (u_lane5/u_regs.reg_rdata[25]$_SDFF_PP0_/QN to bus_rdata[185]$_DFF_P_/D)
    FAIL flat func fast: hold worst slack -2.8 ps (u_lane0/u_fec.u_chien_forney.search[140]$_DFF_P_/QN to scan_lockup_0_3/D)

Hold at the partition boundary moved from -7.8 / -23.3 ps at TT / FF (run 024) to +8.3 / -2.8
ps with the minimum-delay views. The ``scan_out`` arcs from ``scan_clk`` keep the view's longer
delay, and the last miss is such a path into a lockup latch.

Skew regressed: run 024 read 74.8 ps through the hierarchy. The top's own ``core_clk``
registers arrive at 437.9 to 532.6 ps (mean 475.6 ps) and the partitions' at 505.8 to 560.1 ps
(means 520.5 to 528.2 ps). The earliest are ``u_port1``'s pixel FIFO entries below their clock
gates (437.9 ps), which the tree stage's placement estimate put at 502.3 ps. The tree stage
places the top's registers in the partitions' leaf band by that estimate, which here read the
top's tree about 60 ps slower than the routed top, so the band was missed on the early side.
Not yet found: why the estimate and the routed top differ more than on run 024.

Last route and the session after it
-----------------------------------

The ECO's twelve sessions ended at setup +35.6 ps and hold +22.9 ps in func at SS, and the
last route, a plain route of the whole block, ended with no marker after 90.5 minutes: its
first three passes only found the 463 spacing markers that the sessions' routing had left
against held wires, and the next two repaired them (463, 463, 463, 74, 0). Run 024's last
route had stopped twice on DRT-1231 at this point.

A first whole sign-off run on that database failed on one pin, the cfg_clk divider's scan
enable::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 1 pins over; worst cfg_div_q$_SDFF_PP0_/SE 0.3247 ns (at most 0.32)

The divider flop sits at the core_clk root in the south, 121 um from the scan-enable buffer
that feeds it and 46 other pins. The func sessions at SS had seen it (one pin over slew before
and after them), but resizing cannot shorten the wire. The same run found no miss under the
pending rows for clock-pin slew and routing, which were removed. The ECO now gives such a load
a buffer halfway along its wire, and a func session at SS follows the last route (commit
``3d6e1d1``). That session first stopped, since the last route had written no SPEF; the last
route now writes one. The session ran with a fallback, since removed, that extracted the missing
SPEF in a run of its own::

    [INFO FLW-0994] .../6_eco_13_route_slow.spef extracted for this session
    [INFO FLW-0951] before func slow: setup 36.3 ps (0 failing), hold 24.3 ps (0 failing), 1 pins over slew or capacitance limits
    [INFO FLW-0993] cfg_div_q$_SDFF_PP0_/SE: 121 um from its driver, buffered halfway by slew_repeater_0
    [INFO FLW-0952] 1 cells new, resized or moved, 2 nets routed again
    [INFO FLW-0951] after func slow: setup 36.2 ps (0 failing), hold 24.3 ps (0 failing), 0 pins over slew or capacitance limits

``insert_buffer`` adds a suffix of its own to the name it is given, so the repeater is
``slew_repeater_09247`` in the database; the log line now names the instance as placed.

.. figure:: 026-frlrx-routed.png

   The top's final database: the eight partitions in the west column, the port-buffer strip
   along the west edge, and the rate-buffer SRAM pairs in the east region.

Sign-off
--------

The whole sign-off run on the final database (``signoff run signoff/frlrx.toml --record``, 65
minutes at 6 cores beside other runs) passes every check::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - run 024
     - run 026
   * - verdict
     - SIGNOFF FAIL (drc; routing and clocks open)
     - SIGNOFF PASS
   * - setup at SS, func
     - +26.1 ps
     - +36.5 ps
   * - hold at SS / TT / FF, func
     - +17.7 / +8.4 / +1.3 ps
     - +24.3 / +12.7 / +1.2 ps
   * - hold at SS / TT / FF, shift
     - +14.0 / +13.1 / +1.3 ps
     - +17.1 / +10.3 / +1.2 ps
   * - routing markers, DRC violations
     - 137, 115
     - 0, 0
   * - clock-pin slew at TT
     - 62.9 ps
     - 32.9 ps
   * - static IR drop
     - 1.81%
     - 1.81% (12.7 mV)
   * - power at TT on the workload, with each partition's 17.75 mW
     - -
     - 187.0 mW
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - die area
     - -
     - 74,443 um2 (goal 75,000 um2)

The top's sign-off times each partition by its routed Liberty views and the rate-buffer SRAMs
by their typical-only views, so paths through them are estimates; flat timing below reads both
levels' netlists.

Own checks
----------

On the final database every own check passes: floorplan (utilization 50.7% of the core less
the partitions, 25 channels up to 12.000 um, 304 lane ports buffered in the strip), eight scan
chains of 2,932 or 2,933 flops with 3 to 5 lockups each, shifted through in simulation (8,863
cycles), 29 lockups, signal layers M1 to M7, SLVT 4.3% of cells, and hold buffers 5,899 cells,
446.3 um2, 8.85% of cell area against 10% (5,340 BUFx2 from the tree stage, 559 HB4xp67 from
the ECO; run 024: 6,527 cells, 9.90%).

Flat timing
-----------

``make frlrx-flat`` on sign-off's netlists and SPEF of both levels (the top's TT on the flow's
SPEF, since sign-off extracts SS and FF)::

    PASS flat func slow: hold worst slack 20.1 ps (u_lane0/u_regs.reg_rdata[22]$_SDFF_PP0_/QN to bus_rdata[22]$_DFF_P_/D)
    PASS flat func slow: setup worst slack 3.3 ps (scan_in[4] to u_port1.u_parser.head_q[58]$_DFF_P_/SI)
    FAIL flat func slow: core_clk skew through the hierarchy 115.5 ps (437.4 to 552.9 ps), limit 100 ps
    FAIL flat func slow: core_clk skew at the top's own registers 94.8 ps (437.4 to 532.2 ps), limit 80 ps
    PASS flat func slow: cfg_clk leads the core_clk registers by 135.7 ps (means), planned 100 to 150 ps
    PASS flat func typical: hold worst slack 3.5 ps (u_lane3/u_fec.u_descramble.out_data[4]$_DFF_P_/QN to lane_data_q[100]$_DFF_P_/D)
    FAIL flat func fast: hold worst slack -9.1 ps (u_lane0/u_fec.u_chien_forney.search[140]$_DFF_P_/QN to scan_lockup_0_3/D)
    FAIL flat shift slow: hold worst slack -25.2 ps (u_lane0/u_overflow_sync.src_toggle_q$_SDFFE_PP0P_/QN to u_lane0/u_overflow_sync.u_sync.meta_q$_DFF_P_/D)
    FAIL flat shift typical: hold worst slack -44.4 ps (u_lane0/u_align.offset[1]$_SDFFE_PP0P_/QN to u_lane0/u_regs.u_offset_sync.meta_q[1]$_DFF_P_/D)
    FAIL flat shift fast: hold worst slack -59.5 ps (u_lane6/u_count_cross.send_q[17]$_SDFFE_PP0P_/QN to u_lane6/u_count_cross.delta[17]$_SDFF_PP0_/D)

.. list-table::
   :header-rows: 1

   * - Flat timing
     - run 024
     - run 026
   * - func hold at SS / TT / FF
     - +2.0 / -7.8 / -23.3 ps
     - +20.1 / +3.5 / -9.1 ps
   * - shift hold at SS / TT / FF
     - -80.5 / -98.0 / -108.0 ps
     - -25.2 / -44.4 / -59.5 ps
   * - core_clk skew through the hierarchy, SS / TT / FF
     - 74.8 / 73.8 / 75.3 ps
     - 115.5 / 107.0 / 103.3 ps
   * - core_clk skew at the top's own registers, SS / TT / FF
     - under 80 ps
     - 94.8 / 88.0 / 85.2 ps
   * - cfg_clk lead, SS / TT / FF
     - 134.1 / 94.0 / 67.8 ps
     - 135.7 / 96.5 / 71.0 ps

The ``shift`` misses inside the partitions have a cause in the partition, which is signed off
with sign-off's BUFx2 driving its ``scan_clk`` port into a 150 um wire to its rx root mux: its
own timing has the rx tree 48 ps later at FF than behind the top's spine. Run 027 records the
cause and a change to the partition's tree.

The skew has two parts. Against the routed top at SS (the top's
own timing with extracted parasitics), the tree stage's estimate read the top's registers 28 ps
late and the partitions' pins 22 ps early, so the top's registers fell below the partitions'
band. And the top's own tree spreads its registers over about 100 ps at SS by that timing, with
the north leaves, farthest from the south root, latest (``clkbuf_leaf_42`` to ``_48``, 566 to
571 ps) and port 1's gated pixel FIFO and merge leaves earliest (477 to 482 ps). Run 027 tries a leaf balance at the tree stage.

Hand-off
--------

``make handoff`` on the final databases wrote the 23 files with their manifest in 15.9 minutes
(the top's views, read-back and manifest again after the last session). The read-back of the
top's flat constraints on the hand-off's own files gives the same figures as from the sources,
with ``func`` hold at -18.40 / -4.37 / +1.19 ps at SS / TT / FF in its one session with all
three corners loaded (integration notes, known limits) and ``shift`` hold +19.71 / +15.85 /
+6.41 ps.

