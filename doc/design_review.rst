============================
Padang-FRLRX design review
============================

The architecture was reviewed twice before design work, and once more after
the first full pass to GDS. Each finding was shown with a failing case, and
the specification carries every fix. The first review gave DR1 to DR11, the
second R2-1 to R2-5, and the review of the changes after the first full pass
DR12 to DR15. Rows I-1 to I-24 are faults found later by synthesis, the
floorplan, the flow, the testbench and sign-off, kept in the same form.

A status of "passes" for a testbench run means that the run passes on RTL at
commit 718a2a7. Flow and sign-off items name their run record in ``runs/``
or the commit that was placed, and say "not run yet" where nothing has run.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - With a fill threshold of two words seen through the five-cycle
       boundary loop, the top issues up to seven reads on a stale count and
       the elastic buffer's read pointer passes its write pointer.
     - high
     - One ``lane_credit`` per readable word, a count per lane in
       ``port_deskew``, and ``lane_read`` only when all four counts are
       non-zero and not in the previous cycle.
     - ``workload``, ``skew``
     - passes
   * - DR2
     - Offsets k and k + 18 both lock on headers, and at the wrong half
       every marker straddles two words, so the port never starts.
     - high
     - Slip over all 36 offsets, with header lock fixing the offset modulo
       18 and the first marker fixing the pair order.
     - ``offsets_low``, ``offsets_high``
     - passes
   * - DR3
     - ``rx_rst_n2`` alone in mid-traffic zeroes the Gray write pointer in
       one step and the core side reads 83 stale words, and lone core and
       pixel resets re-read or overwrite buffer entries.
     - medium
     - Both pointers of every two-clock buffer reset together through
       cross-domain synchronizers, the lane reports down and stops credits,
       and a pixel reset flushes the pixel FIFO and rate buffer to the next
       frame start and holds the nominal frequency word.
     - ``reset_core``, ``reset_rx_pix``
     - passes
   * - DR4
     - A port that starts on SR descrambles with an LFSR that missed every
       data character since the last SSB, and nothing is flagged.
     - medium
     - Start and restart only on SSB.
     - ``workload`` (first marker SR)
     - passes
   * - DR5
     - One flipped bit in one lane's SR restarts deskew, which drops about
       3.06 us of link data while the sink needs about 3,640 pixels from a
       2,048-pixel buffer.
     - medium
     - Accept a marker slot when three of four lanes show it, count single
       misses, restart after two consecutive rejected slots.
     - ``workload`` (SR bit error on lane 2)
     - passes, ``port_mpixel_s`` 1,188.001
   * - DR6
     - At ``RS_PAR`` = 2 the Chien search ends at cycle 262 but output
       starts at cycle 14, so an uncorrectable code word is found after 83
       words have left, some of them wrongly altered.
     - medium
     - Decide correctability from Lambda before the first word leaves, then
       pass the uncorrectable code word unaltered and flag the whole block.
     - ``errors``, ``lane_fec`` unit test
     - passes, ``rs_latency_cycles`` 12
   * - DR7
     - Eight 37.8 um partitions with 2 um gaps made a 316.4 um column in a
       302 um die.
     - medium
     - 144-row partitions (38.88 um) at a 39.36 um pitch on the pin grid,
       gaps of 0.48 um and one of 0.672 um, in a 314.82 um tall core.
     - floorplan check
     - passes at the top's first placement (commit 76dd36c)
   * - DR8
     - Both levels were sized at their utilization limit (53.8% and 52%)
       before the clock tree, repair and hold buffers.
     - medium
     - Size both cores for the routed design. The partition estimate gives
       54.1%, so the partition must stay near 20,000 cells.
     - utilization script
     - partition passes: 53.5% routed (run 013). Top: see the
       utilization script below
   * - DR9
     - 80 ps of skew inside each partition and top registers within 100 ps
       of the partition leaves can spread 180 ps, beyond 100 ps through the
       hierarchy.
     - medium
     - 60 ps inside a partition, 20 ps between partition pins, and the top's
       registers inside the partitions' leaf band.
     - clock script, flat timing script
     - partition passes: ``core_clk`` skew 59.9 ps at SS, 57.0 at TT and
       56.9 at FF, insertion 335 ps at SS (run 013). Flat timing on the
       routed top passes: 90.3, 91.5 and 93.5 ps through the hierarchy at
       SS, TT and FF (run 016)
   * - DR10
     - A late divider puts the ``cfg_clk`` leaves above 420 ps, and an early
       one needs about 140 ps of hold delay on every register-bridge bit.
     - low
     - ``cfg_clk`` as an early group from the spine's root, 100 to 150 ps
       ahead of ``core_clk``, with that offset budgeted on the crossings.
       The lead that the limits leave is larger at SS (see the
       specification's clocking section), and it is reported, not judged.
     - flat timing script, sign-off's hold and setup on the hops
     - passes on the routed top (flat timing, run 030): ``cfg_clk`` reaches
       its registers within 390.7 ps at SS and leads the ``core_clk``
       registers by 150.8, 108.0 and 80.3 ps at SS, TT and FF on the means,
       and ``func`` hold passes at every corner (+3.5 ps at FF, on one of
       the hops). Run 016 had failed at
       427.2 ps, with the ``cfg_clk`` registers 220 um from the divider
   * - DR11
     - Two 16.72 um SRAMs side by side with west pins put the east one's
       pins against the west one's body, and the 49 um region has no room
       for two 14 um access strips.
     - medium
     - The pair faces each other across one access strip, the west SRAM
       mirrored (MY). The strip is 12 um wide (I-2).
     - floorplan check, top global route
     - floorplan check passes at the top's first placement (commit
       76dd36c). Global route without overflow (runs 011 and 015)
   * - DR12
     - The plan put each SRAM pair flush with the core's east edge, which in
       the 66 um east region leaves a 20.56 um channel between the west SRAM
       and the partition column.
     - low
     - None needed in the design. The floorplan already centres each pair,
       with about 10.3 um on each side.
     - floorplan check (channel widths) on the routed top
     - passes on the routed top (run 016): widest channel 12.000 um, the
       access strip, and 10.274 um beside each pair; with the port-buffer
       strip 9.059 um beside each pair (run 022)
   * - DR13
     - At 0.15 um2 a cell, 20,000 partition cells fill the 6,500 um2
       partition outline to 54% by themselves, which leaves nothing for
       growth after synthesis.
     - medium
     - None needed. At ``RS_PAR`` = 2 the partition routes at 53.5% in that
       outline with its hold buffers and clock tree included.
     - utilization script and die area of each routed partition run
     - passes: 53.5% in a 6,492 um2 die (run 013), 53.2% routed before the
       ECO in the same die (run 020)
   * - DR14
     - A port-buffer strip 1.7 to 2.8 um wide between the west die edge and
       the partitions gets no rows under the default 2 um macro row halo, and
       its rails cannot reach the east region's grid because the partitions
       block M1 to M6. The rule of 14 um rows beside a macro also contradicts
       the 12 um channel limit.
     - medium
     - No row halo on the partitions' west faces, and straps of the strip's
       own from M8 down to its rails. Stated halos replace the 14 um rule.
     - floorplan check (rows and taps in the strip, every port buffered),
       power-grid check, sign-off's electrical check
     - floorplan check passes on the routed top (run 022): 1,166 strip rows,
       each with a tap, 0 of 759 ports meeting a partition pin; the grid
       check found every supply shape connected at placement; sign-off's
       electrical check not yet run on it
   * - DR15
     - With ``core_clk`` entering at the south, a divider moved north beside
       the ``cfg_clk`` registers is fed by a branch that arrives no earlier
       than about 225 ps. With its clock-to-output time and two tree stages
       its leaves land at about 394 ps before the mux and clock gates, so the
       move gains little.
     - medium
     - Shorten the ``cfg_clk`` path itself, with an unbalanced trunk of
       stronger, lower-Vt repeaters from the root or a ``core_clk`` entry
       nearer the ``cfg_clk`` registers, to meet 420 ps with at least 20 ps
       to spare at SS.
     - flat timing script: ``cfg_clk`` insertion at SS, TT and FF, and hold
       on the ``cfg_clk`` to ``core_clk`` hops at every corner
     - 427.2 ps at SS on run 016 before the change; run 022 (SLVT path and
       trunk, the tree in SLVT) reaches its registers at 357.2 to 386.3 ps at
       SS (mid-point of early and late arrival, flow's extraction before the
       ECO), leading ``core_clk`` by 127 ps; flat timing not yet run on it
   * - R2-1
     - A bit error in one lane's SSB word makes the vote accept SSB from the
       other three, but that lane keeps its LFSR running and descrambles
       out of step with nothing flagged.
     - high
     - ``lane_ssb`` input on the partition, pulsed by the top for every
       SSB slot, which resets the LFSR of every lane of the port.
     - ``workload`` (SSB bit error on lane 5)
     - passes
   * - R2-2
     - A deskew restart cannot reach the lanes that are still running, so
       their elastic buffers overflow and the port cannot realign, and the
       same happens at power-up.
     - high
     - ``lane_restart`` input on the partition, also sent when a lane
       reports overflow. The top clears all four credit counts and ignores
       credits for eight cycles.
     - ``reset_rx_pix``, ``faults`` (late lock)
     - passes
   * - R2-3
     - A lane that loses one rx word stays locked with its markers one word
       off, and the three-of-four vote accepts every slot without it for
       ever.
     - high
     - A consecutive-miss count per lane, and a restart when any lane misses
       two slots in a row.
     - ``faults`` (dropped rx word)
     - passes
   * - R2-4
     - The correctability test passes syndromes whose locator is shorter
       than L, such as S = (0, 1, 1, 1) with L = 2 and Lambda = 1 + x, or
       S = (1, 0, 0, 0) with L = 1 and Lambda = 1.
     - medium
     - A code word is also uncorrectable when deg(Lambda) differs from L.
     - ``errors``, ``lane_fec`` unit test
     - passes
   * - R2-5
     - ``cfg_phase`` is timed over the 2 ns ``cfg_clk`` cycle but the fabric
       could sample it only on ``core_clk``, so the phase it infers can
       differ by one core cycle between corners.
     - medium
     - ``cfg_clk`` is forwarded on ``cfg_clk_out``, and the fabric clocks
       its AXI4-Lite side from it.
     - ``registers``, flat timing script
     - ``registers`` passes. Flat timing not run yet
   * - note
     - No failing case. A fabric sampling ``cfg_phase`` on ``core_clk`` may
       infer a phase one core cycle off.
     - none
     - The specification and integration notes state that ``cfg_phase`` is
       sampled with ``cfg_clk_out`` only.
     - ``registers``
     - passes
   * - I-1
     - The first synthesis of the top gave 4,187 um2 of cells (commit
       8ac9b5d). With the four SRAMs in the first floorplan's 49 um east region that is
       (4,187 + 5,618) / 16,096 = 61% against the 52% limit, before the
       clock tree, repair and hold buffers.
     - high
     - East region widened to 66 um, sized for the routed top at 52%. Core
       232.956 x 314.82 um, die 234.968 x 316.82 um, 1.35 times taller than
       wide.
     - floorplan check, utilization script
     - 46.4% at the top's first placement (commit 76dd36c), 51.7% on the
       routed top (run 016), 50.0% at global route on the tree that needs
       fewer hold buffers (run 019)
   * - I-2
     - The first floorplan's 15 um access strip between the two SRAMs of a pair is a
       channel wider than the specification's 12 um limit.
     - medium
     - A 12.000 um strip and two 10.258 um gaps beside the pair. Rows there
       are shorter than 14 um and get their own taps, which in practice are
       the stock endcaps.
     - floorplan check, top global route
     - floorplan check passes at the top's first placement (commit
       76dd36c): widest channel 12.000 um, 2,446 of 2,446 row segments
       tapped. Global route without overflow (runs 011 and 015)
   * - I-3
     - With the LTP code byte 8'h4B, the ten fixed bits of an LTP character
       show a valid header at five offsets besides the true one, so
       alignment can lock at a wrong offset during training.
     - medium
     - LTP code byte 8'hFF, whose fixed bits hold only the header as a 01
       or 10 pair (commit d0a8b2d).
     - ``offsets_low``, ``offsets_high``
     - passes
   * - I-4
     - After a lane relocks (an rx reset of lane 2 in mid-traffic), its
       port can start on the second SSB instead of the first and count one
       more restart. When the relocked lane fixes its pair order on an SSB,
       that SSB is already written when the lane comes up, and the restart
       that follows flushes it.
     - low
     - None. The behaviour is specified as known: the port starts within
       two SSBs and ``RESTARTS`` may read one more.
     - ``reset_rx_pix``, ``offsets_low``, ``offsets_high``
     - passes, with one or two restarts allowed
   * - I-5
     - After an underflow early in a frame the timing generator popped
       nothing for the rest of the frame, so the link overran the rate
       buffer and the next frame was lost as well.
     - medium
     - From an underflow to the frame end the generator drops every entry
       without frame start and keeps a frame start at the head, which it
       starts at the frame end (commit 718a2a7).
     - ``timing_gen`` unit test, ``errors`` (lost LINE packet)
     - passes
   * - I-6
     - Entries written before a restart, a disable or a lane going down
       stayed in the pixel FIFO, and a stale frame-start entry could start a
       false frame.
     - medium
     - The port's running level crosses to ``pix_clk`` through a
       synchronizer. While it is low, and until the FIFO is next empty, the
       generator drops every entry and starts no frame (commit 718a2a7).
     - ``timing_gen`` unit test, ``reset_rx_pix``
     - passes
   * - I-7
     - The partition's die is its core, so the ground rail of its south row
       lay on the die edge. The grid generator removed every via to it, and
       the 177 cells of that row had no ground (PSM-0069, run 005).
     - high
     - No row on the partition's south edge, 143 rows in all.
     - grid check of the final report
     - passes in run 006
   * - I-8
     - 309 top ports (``rx_data*``, ``rx_clk*``, ``rx_rst_n*`` and
       ``scan_out*``) meet a partition pin with no buffer at the top, because
       the flow's port buffering skips ports that meet only a block. Sign-off's
       electrical check fails on them.
     - medium
     - A buffer at the top for every such port: the lane ports' buffers in a
       strip of rows between the west die edge and the partition column
       (DR14), and the ``scan_out`` buffers near their pins.
     - sign-off's electrical check on the routed top, the top's port timing
       at FF
     - fails on the routed top (run 016). Run 022 buffers all 759 ports at
       the top (floorplan check on the routed database); the lane input hold
       at FF moved from +22.3 to +21.4 ps with the buffers (placement
       estimate). On the top after its ECO (run 024) sign-off's electrical
       check passes, and its slack check passes in both modes at every corner
   * - I-9
     - The 304 lane port buffers of the strip have their supply pins on no
       net, because ``global_connect`` passes over cells kept from repair.
       Sign-off's grid check fails on them.
     - high
     - The floorplan script joins each buffer's supply pins as it places
       it, and the top's ECO joins any supply pin left on no net before its
       final report.
     - sign-off's grid check on the routed top
     - fails on runs 022 and 024 as built; passes on run 024's database
       once joined
   * - I-10
     - In ``shift`` the top delivers a partition's ``scan_clk`` and
       ``core_clk`` pins at different times, while the partition was signed
       off with both on one edge, so its hops between its rx and core trees
       lose hold. Only flat timing sees it, since the partition's view
       hides the trees.
     - high
     - Align each partition's ``scan_clk`` pin with its ``core_clk`` pin in
       ``shift`` at the top, or sign the partition off against the skew
       that the top gives.
     - flat timing in ``shift``
     - fails on run 024: -80.5 / -98.0 / -108.0 ps at SS / TT / FF inside
       ``u_lane4`` (-239.5 ps inside ``u_lane7`` on run 016). At SS in
       ``shift`` the eight ``scan_clk`` pins arrive at 281.4 to 384.7 ps and
       the ``core_clk`` pins at 331.2 to 333.2 ps (``u_lane4`` 51.9 ps apart).
       The top's tree now feeds the ``scan_clk`` pins from a twin of the
       ``core_clk`` spine with one tuned delay chain: at its tree stage
       (run 026, placement estimate, SS) each partition's pins lie -1.2 to
       +0.6 ps apart in ``shift``, and -4.0 to +7.2 ps on the routed top by
       the views. Flat timing on run 026's final database still fails
       (-25.2 / -44.4 / -59.5 ps): the partition is signed off with a BUFx2
       driving its ``scan_clk`` port into a 150 um wire to its rx root mux,
       48 ps slower at FF than the top's spine, and the twin spines route
       40 ps apart. Run 027 (trial) buffers the pin and balances the rx tree
       to the core tree in ``shift`` inside the partition (partition timing
       passes, hold +6.0 ps at FF); its top's spines routed 67 ps apart the
       other way (-60.2 ps at FF). Run 028 aligns the ports in three
       sessions of the top's ECO by flat arrivals at their first loads, to
       the lead that the partition's sign-off gives ``scan_clk`` (I-14,
       I-15), but it read the ports by flat timing with the partitions' edge
       nets cut short (I-17). Read correctly, the ECO's database before its
       last route misses hold in ``shift`` at FF by 8.1 ps (+8.1 / +16.3 ps
       at SS / TT), with each ``scan_clk`` port 12 to 19 ps ahead of its lead
       at TT. Started again with the mended reading, two alignment sessions
       leave every port within 2.9 ps of its lead, and hold inside the
       partitions reads +2.7 / +19.4 / +32.6 ps at FF / TT / SS before the
       top's hold repair
   * - I-11
     - The partition's Liberty views give each output one clock-to-output
       arc, which follows the longest path. At FF on the routed partition
       (run 025, before its ECO) the arcs lie 9 to 25 ps above the shortest
       path of the partition's own netlist and parasitics (``lane_status[0]``
       298.7 ps against 273.4 ps, ``reg_rdata[31]`` 212.7 ps against 195.5
       ps), so the top reads hold from a partition output better than flat
       timing does.
     - high
     - Hold margin for the partition outputs where it is cheapest: a larger
       minimum output delay in the partition's constraints, so that its own
       ECO pads those paths within its 8% share, or an early derate on the
       partitions in the top's hold repair, within the top's 10% share.
     - flat timing in ``func`` at TT and FF
     - fails on run 024 (-7.8 ps at TT, -23.3 ps at FF at the partition
       boundary). The top's ECO reads minimum-delay copies of the views
       (``*_min.lib``) for hold since run 026, where flat timing reads +3.5
       ps at TT and -9.1 ps at FF, the miss on a ``scan_out`` path into a
       lockup latch, whose ``scan_clk`` arcs the copies left as they were.
       Since run 028 the copies shift every clock's arc, unconstrained ones
       too (``scan_out[0]``'s ``scan_clk`` arc by 6 to 8 ps at FF). Flat
       timing on run 028's ECO database before its last route, read with
       the partitions' edge nets whole (I-17), passes: +11.7 / +8.8 / +1.6 ps
       at SS / TT / FF. Run 024's and run 026's misses were read with those
       nets cut short
   * - I-12
     - OpenROAD reads a script as it runs it. An edit of the ECO script
       while a session ran made the session go on into the new text, and it
       failed after writing its result (run 025).
     - medium
     - The ECO's sessions run a copy of the script taken when the ECO
       starts.
     - the partition's ECO of run 025
     - the ECO went on from its first session once restarted
   * - I-13
     - The top's tree stage balances its own ``core_clk`` registers against
       the partitions by placement-estimated parasitics. On run 026 the
       routed top put its registers 28 ps earlier and the partition pins
       22 ps later than that estimate, and the tree left the north leaves,
       farthest from the south root, about 90 ps after port 1's gated leaves.
     - high
     - Balance the top's leaves at the tree stage (each early leaf gets
       delay buffers ahead of its driver), and align the top's registers to
       the partitions after the route by extracted parasitics.
     - flat timing in ``func``
     - fails on run 026: 115.5 ps through the hierarchy and 94.8 ps at the
       top's own registers at SS; the leaf balance on run 027 (trial,
       before an ECO) gives 69.4 / 64.7 / 62.8 ps at the top's own registers
       and 110.3 / 91.7 / 82.3 ps through the hierarchy at SS / TT / FF;
       run 028 before its last route, read with the partitions' edge nets
       whole (I-17): 74.7 / 69.5 / 67.2 ps at the top's own registers and
       126.1 / 119.0 / 116.2 ps through the hierarchy, the top's registers
       at the early end of the partitions' band (earlier figures were read
       with those nets cut short)
   * - I-14
     - Below the top's ``scan_clk`` pin the ``scan_clk`` and ``core_clk``
       spines share no path, so flat timing derates each on its own (5%
       either way of about 225 ps at FF) on every hop between a partition's
       rx and core trees in ``shift``. The partition alone sees both ports on
       one edge, and its hold repair left +6.0 ps on such a hop at FF.
     - high
     - The partition's ECO keeps 33 / 37 / 45 ps of hold at FF / TT / SS on
       paths from one of its trees to the other in ``shift``.
     - hold between the trees on the partition alone, and flat timing in
       ``shift``
     - run 028: +35.2 ps at FF on the partition alone (+6.0 ps on run 027);
       flat timing read whole (I-17) on the top's ECO database before its
       last route -8.1 ps at FF from the rx tree to the core tree, with the
       ``scan_clk`` ports 18 to 24 ps ahead of their lead at FF
   * - I-15
     - The partition's sign-off drives both clock ports by a BUFx2, and the
       ``core_clk`` port's 14.8 fF net puts its edge 14.7 / 21.5 / 33.5 ps
       (FF / TT / SS) after the ``scan_clk`` port's at their first loads,
       which the partition's hold repair counts on.
     - high
     - The partition's views write each clock port's delay under the
       driver, and the top's alignment brings each ``scan_clk`` port to that
       lead by flat arrivals at the ports' first loads.
     - the alignment sessions' flat reading of the ports
     - run 028: 15.5 to 26.8 ps against a lead of 22.5 ps at TT after three
       sessions, read with the partitions' edge nets cut short; read whole,
       33.4 to 40.7 ps against 21.5 ps. With the mended reading, 18.6 to
       23.6 ps against 21.5 ps after two sessions
   * - I-16
     - The ECO's far-load repair looked pins up by their database name,
       which fails on names with brackets, and passed over them without a
       word: fifteen scan enable pins 100 um from their buffer stayed at
       360 ps against 320 ps at SS through both passes.
     - medium
     - Pins are found through the timer, the far loads of one net share one
       buffer, and a report line that names no pin is warned about.
     - the partition's second func session at SS
     - run 028: one BUFx4 for the fifteen pins, none over the limit after
   * - I-17
     - Flat timing read the partitions' parasitics first and the top's last,
       and the top's then took the place of the partitions' part of every
       net across a partition's edge. A spine buffer driving two
       ``core_clk`` pins saw 8.6 fF of load against 35.8 fF, and a partition
       output's hold at FF read -2.3 ps against +30.2 ps. Every flat figure
       before run 028 rests on that reading.
     - high
     - The flat script and the alignment's port reading take the top's
       parasitics first, so that the two parts of each such net are joined.
     - flat timing on run 028's ECO database before its last route
     - read both ways on the same database (run 028's record): the
       partitions' latest ``core_clk`` register 30 ps later at SS, shift
       hold -8.1 ps at FF against +6.3 ps, func hold +1.6 ps against -2.3 ps
   * - I-18
     - The alignment of the partitions' ``scan_clk`` ports after the ECO's
       last route moves their clock after every ``shift`` repair, and the
       smallest buffer (about 10 ps at TT) can overshoot a small wanted
       delay. Hold at the lane inputs, timed by the partition's fast view
       against its ``scan_clk`` pin, then loses what the port moved late.
     - medium
     - Repair hold in ``shift`` at FF, TT and SS after that alignment.
     - the top's whole sign-off run, hold in ``shift`` at FF
     - fails on run 031: -3.7 ps from ``rx_data1[17]`` into ``u_lane1``,
       whose port read 7.4 ps against its 16.6 ps aim after one BUFx2 for
       5.5 ps wanted. Passes on run 032, with three shift sessions after the
       alignment: +6.2 ps at FF in ``shift`` by sign-off
   * - I-19
     - The ECO's sessions after its last route route the nets that they
       touch and hold every other net as fixed wiring, and the router checks
       no corner spacing between its own wires and held wiring. Each such
       session can leave a corner-spacing marker that only sign-off reads.
     - medium
     - The session list ends with one more plain route of the whole top,
       limited to the router's first two passes, and a hold session at FF
       in each mode after it.
     - the top's whole sign-off run, routing and drc
     - fails on run 032: one M2 corner-spacing marker (rule M2.S.6) between
       two hold buffers' nets. Passes on runs 036 and 037 with the closing
       route, no marker
   * - I-20
     - A frame start that reached the pixel FIFO's head long before the end
       of a blank or stopped frame waited there while the rate buffer filled
       and dropped writes. The frame behind it showed wrong pixels with DE
       high, and the display never realigned with the source, so every
       later frame broke the same way.
     - high
     - An overflow while the generator holds a frame start outside a shown
       frame restarts the rate buffer, and the pixel side drains its FIFO as
       after a stop. The video starts again at the next frame start.
     - ``video_registers`` (stop in a frame of 57 lines, enable 180 ns later
       with 35)
     - fails on 3c05dde (wrong pixels with DE high from line 23, frames
       lost, ``PACKET_ERRORS`` rising). Passes on ee46af8
   * - I-21
     - The tree builder, left to choose its buffers, built the top's tree of
       BUFx24 alone and added dummy loads at its leaves, and the hold repair
       after the tree could not use the HB delay cells. With the mended RTL
       the top's cells read 53.5% utilization against 52% (run 039).
     - medium
     - A BUFx12 tree without dummy loads, and the HB cells freed for the
       repair after the tree (run 041).
     - the project's floorplan check on the top's final database
     - fails on run 039 (53.5%). Run 041 reads 5,427.2 um2 of cells after the
       tree against 5,802.4 um2 as built. Passes on run 042 (51.9%)
   * - I-22
     - Flat timing read the stock ICG models, whose clock arcs hold only
       while the enable or test pin is low. In ``shift`` every register
       behind a clock gate lost its clock there, so the 360 ``vid*_data``
       outputs went untimed, and the outputs' reference register (the one
       nearest the mean ``scan_clk`` arrival) was chosen without them.
       Read with the gated registers, that register arrives 30.0 ps later at
       FF than the one that sign-off chooses on the partitions' views, and
       the hold at ``vid1_data[114]`` that sign-off reads as +19.1 ps reads
       -11.0 ps flat (run 042).
     - medium
     - Flat timing and the top's clock-pin reads take the ICG cells ungated,
       as sign-off and the ECO do. The top's ECO gives each output 36 ps of
       hold in ``shift`` at FF, read on the views.
     - flat timing in ``shift`` at FF
     - fails on run 042's databases (-11.0 ps). A trial ECO session on
       them put 10 buffers in front of 7 outputs, after which flat timing
       reads +1.4 ps (a path into ``u_lane3``) and every output +6.3 ps or
       more. On run 043 every output reads +7.3 ps or more flat
   * - I-23
     - A partition's view gives each input one hold arc under the
       partition's own clock drive. At FF the ECO read hold at
       ``u_lane3/reg_req`` as +12.9 ps, and flat timing read -0.9 ps in
       both modes, since the register behind that input is the latest of
       the partition's tree (run 043).
     - medium
     - The top's ECO keeps 20 ps of hold at FF on the partitions' inputs,
       read on the views.
     - flat timing at FF in both modes
     - fails on run 043 (-0.9 ps). A trial session on run 043's database
       put 3 buffers in front of ``reg_req``, after which flat timing reads
       +5.3 ps at FF in both modes. Passes flat timing on run 044 (+3.7 ps
       at FF), but in ``shift`` the margin put 60 buffers in front of
       port-fed ``rx_data`` pins, which fails the floorplan check (run 044)
   * - I-24
     - A frame start that waited in a blank frame after a stop, short of
       filling the rate buffer, started every later frame late by its wait.
       The buffer kept the lag and overflowed inside a shown frame, where a
       write is only dropped, so the frame showed wrong pixels with DE high.
     - high
     - After a stop, or a frame whose line 0, clock 0 found no frame start,
       a waiting frame start is shown only while the fill lies within 16
       entries of ``RB_START``. Past that the port realigns and the frame
       that waited is lost.
     - ``reset_rx_pix`` with ``+frame_start_wait`` (twelve waits from 0 to
       1,671 ns), and the ``timing_gen`` unit test
     - fails on 96e8987 (wrong pixels with DE high at port 1 line 24, seven
       places early). Passes on 1a19be2

Tests and runs
==============

The testbench runs are runs of ``frlrx_tb`` named by ``+test=NAME``. The
three figures come from the ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Test or run
     - What it covers
     - Status
   * - ``workload``
     - All lanes at +266 ppm with skew, a first marker that is SR, an SR bit
       error on lane 2 and an SSB bit error on lane 5. Prints
       ``lane_gbps``, ``port_mpixel_s`` and ``rs_latency_cycles`` and gives
       the activity for power.
     - passes: 12.003 Gbps, 1,188.001 Mpixel/s, 12 cycles
   * - ``errors``
     - One and two symbol errors in data and parity, three and four errors
       near the start of code words, the syndromes (0, 1, 1, 1) and
       (1, 0, 0, 0), code violations, bad packet types and a LINE packet
       lost in a flagged block, with exact counters and the underflow at
       that line.
     - passes
   * - ``reset_core``
     - Core reset in mid-traffic, the outputs during reset, an AXI request
       in the first cycle after release, reset values and recovery.
     - passes
   * - ``reset_rx_pix``
     - An rx reset of lane 2, then a pixel reset of port 1, each alone in
       mid-traffic. With ``+frame_start_wait``, twelve waits of a frame start
       before a stopped frame ends.
     - passes
   * - ``registers``
     - Reset values, byte strobes, field widths, read-only and unmapped
       addresses, lane registers, a write and a read in one cycle,
       read-clear counters and a disable, from a fabric model clocked by
       ``cfg_clk_out``.
     - passes
   * - ``offsets_low``, ``offsets_high``
     - Bit offsets 0 to 35 on every lane, in two halves.
     - passes
   * - ``skew``
     - Lanes at -300 and +300 ppm, swept phases and up to 36 words of skew,
       nine frames without a restart or a missed marker.
     - passes
   * - ``faults``
     - Lane 5 noisy until after the first super-block (late lock), then a
       dropped rx word on lane 1.
     - passes
   * - testbench on netlists
     - The same runs on the synthesized and routed netlists.
     - not run yet
   * - ``lane_fec`` unit test
     - Every decoder outcome, random errors and resets at ``RS_PAR`` 1 and
       2, in Verilator and Icarus, with the latency of every block.
     - passes: latency 13 and 11
   * - top unit tests
     - ``port_deskew``, ``rate_buffer``, ``pixel_fifo``, ``timing_gen``,
       ``fsyn_steer`` and ``axi_lite_slave`` alone.
     - passes
   * - four-state reset check
     - No control output unknown after reset, in Icarus, and a run without
       reset that must fail.
     - passes
   * - floorplan check (``scripts/check_floorplan.py``)
     - Utilization, halos, rows and taps, pin sides and tracks, partition
       column, SRAM pairs, channels, layers, grid and scan chains.
     - passes on the partition's placement and on the top's first
       placement (commit 76dd36c)
   * - utilization script
     - Cells plus macros over the core, less the partitions' footprints at
       the top, on the routed and hold-repaired database of each level.
     - partition 53.5% routed (run 013), top 51.7% routed (run 016)
   * - clock script
     - Insertion, skew and hold margin of each clock in each mode and
       corner, on the extracted database.
     - partition passes at SS, TT and FF in both modes (run 013)
   * - hold-buffer script
     - Hold buffers against the 8% and 10% budgets.
     - partition 3.7% (run 013). Top fails on the routed top of run 016
       (13.7%); 7.5% at global route on the new tree (run 019)
   * - flat timing script
     - Clock arrivals at every ``core_clk`` and ``cfg_clk`` register of the
       eight partitions and the top, at SS and FF, with the register-bridge
       hold and the AXI4-Lite port timing against ``cfg_clk_out``.
     - fails on the routed top (run 016) on hold in both modes and on the
       ``cfg_clk`` limits; ``core_clk`` insertion 546.0 ps and 90.3 ps of
       skew through the hierarchy at SS pass
   * - top global route
     - Global route of the top with the macros placed, with no overflow in
       the SRAM access strips.
     - no overflow on any layer (runs 011, 015, 017 and 019)
   * - scan shift simulation
     - A flush of every chain through the stitched netlist.
     - passes on both placed levels, on the routed partition and on the
       routed top: four partition chains of 355 to 570 flops, eight top
       chains of 2,932 and 2,933 flops (runs 013 and 016)

Known weaknesses
================

These were found by reasoning, unit tests or the testbench, and are not
fixed. Each is stated in the specification where it concerns behaviour.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Weakness
     - Status
   * - A reset synchronizer needs its clock. If the PHY stops ``rx_clk`` while
       ``rx_rst_n`` is low, the rx side never sees the reset and the core side
       never reports the lane down.
     - The integration notes (resets) require each reset to be held for four
       cycles of a running clock.
   * - The lane register bus has no timeout, so a lane that never answers
       holds the AXI4-Lite slave.
     - open
   * - At ``RS_PAR`` = 1 only about 11 cycles separate a marker slot leaving
       the lane from the next block reaching the descrambler, against the
       8-cycle ``lane_ssb`` answer and its input register.
     - ``RS_PAR`` = 2 is built, with about 261 cycles
   * - The integral of ``fsyn_steer`` saturates only after about 33 million
       cycles, which no test reaches.
     - untested
   * - Two mutants of the partition are equivalent at its pins. Four
       others, one in the partition and three at the top, are killed only by
       unit tests that sign-off does not run. All six stay survivors of
       sign-off's mutant check (see Mutant survivors).
     - within the check's bars
   * - The partition's skew met its 60 ps share by 0.1 ps at SS (run 013)
       with no change to its tree since run 009, so a rebuild could lose it.
     - the tree stage now balances each clock gate's registers against the
       free ones: 46.6 ps at SS on the partition signed off in run 023
   * - The offset field of ``LANE_STATUS`` changes on the same ``rx_clk``
       edge as the lane goes down, and its synchronizer is one register
       shorter than the status path, so after a loss of lock it can hold the
       offset of the next hunt step (24 for a lock at 23 in the ``hunt``
       run of the partition's pin bench), and in silicon its six bits can be
       caught while they change. It affects only that status field, and the
       crossing's written reason (levels that change only while the lane
       hunts) does not cover this capture.
     - open; the interface states that the held value need not be the
       lock offset
   * - The testbench measures the correction latency on copies of the lane
       placed beside the design under test, since sign-off's design check
       fails a bench that probes inside the design. The start point is the
       copy's ``lane_read`` pin plus the two cycles that the interface
       states, not the SRAM's read port, and a copy restarts a few cycles
       after its port does. The real lanes are held to the measurement only
       through their ``LATENCY_MAX``, compared exactly in the ``latency``
       run.
     - open; a lane that issued its read later than stated would read
       longer, not shorter

Mutant survivors
================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level. Each mutant that survived the top-level
testbench on the frozen RTL or its mends has been given a test that kills it or has
been shown to be equivalent at the pins. The partition bench ``frl_lane_pins_tb`` is run by
sign-off as an extra bench of the partition. The other new tests are unit
tests, and ``make -C tests/unit survivors-mutated`` runs each of them on a copy
of ``rtl/`` with its mutant applied, where it must fail.

The counts below come from ``signoff run --only mutants`` at each level on
the RTL of commit 5481c8c, whose mends changed the draw. The partition was
run before and after the ``window`` run of its pin bench, with the same
draw. The top's run was not repeated then, because its new test is a unit
test, which sign-off does not run. The sixth mend (commit ee46af8) changed
the top's draw again, and the top's run on its RTL left the same three
survivors. At a release the extra bench does not count, and the partition
stays at 28 of 30 and 15 of 20 by the testbench alone, above the bars of 26
and 14.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - partition
     - all modules
     - 28 of 30
     - 28 of 30
     - two equivalent
   * - partition
     - control logic
     - 18 of 20
     - 19 of 20
     - ``u_ltp_count`` saturation
   * - top
     - all modules
     - 28 of 30
     - 28 of 30 (ee46af8)
     - ``MARKER_MISSES`` bit 10, merge without lane 7
   * - top
     - control logic
     - 19 of 20
     - 19 of 20 (ee46af8)
     - ``any_sr`` of ``port_deskew``

.. list-table::
   :header-rows: 1
   :widths: 22 12 46 20

   * - Mutant (level)
     - Verdict
     - Reason
     - Covered by
   * - ``rs_chien_forney.sv:91``, ``quadratic[0]`` stuck at 1 (partition)
     - equivalent
     - The flag only masks the trace test of the verdict. When Lambda2 is 0,
       the product Lambda0 Lambda2 held in the same register stage is 0, so
       the trace operand is 0 and its bit 5 is clear whatever the flag holds.
       Both registers load on the same ``start``. Sign-off's proof cuts out
       the ``gf_mul`` instances, which is why it leaves this mutant
       undecided.
     - mutant check: every run passes with it, and its proof is undecided
   * - ``lane_decode.sv:85``, ``word_start`` stuck at 0 (partition)
     - equivalent
     - ``word_start`` seeds the descrambler on the SSB word at which the lane
       starts. Every start follows a reset of ``lane_fec``, because
       ``fec_rst`` is raised on every flush and every lane reset, and that
       reset already sets the seed. No word enters ``lane_fec`` between the
       reset and the start word (DISCARD reads raise no ``in_valid``), so the
       descrambler still holds the seed when the start word arrives.
     - mutant check: every run passes with it, and its proof is undecided
   * - ``lane_eb_write.sv:52``, write enable stuck at 1 (partition)
     - reachable
     - With reads stopped and the buffer full, each word that arrives is
       written over the oldest unread entry instead of being dropped. The top
       restarts the port on every overflow and the restart discards that
       entry, so the top-level testbench cannot show it. Reads that resume
       without a restart read the damaged entry.
     - ``frl_lane_pins_tb`` ``hold``
   * - ``lane_regs.sv:186``, offset enable inverted (partition)
     - reachable
     - ``LANE_STATUS[13:8]`` follows the hunt instead of holding. The
       interface now states that the field reads 0 until the first lock and
       holds while the lane is down. Note that the value it holds after a
       loss of lock is one hunting step past the lock offset in the RTL (24
       after a lock at 23), because the offset moves on the same ``rx_clk``
       edge as the lane goes down and its synchronizer is one register
       shorter than the path of ``lane_status[0]``. In silicon the six bits
       can also be caught while they change.
     - ``frl_lane_pins_tb`` ``hunt``
   * - ``lane_counter.sv:19``, ``high_full`` of ``u_uncorrectable`` stuck at 1
       (partition)
     - reachable
     - ``UNCORRECTABLE`` stops at 255.
     - ``frl_lane_pins_tb`` ``hold`` (272 expected)
   * - ``lane_counter.sv:32``, saturation condition of ``u_ltp_count`` stuck
       at 0 in the logic of ``high_q`` (partition)
     - reachable, not in a short run at the pins
     - ``LTP_COUNT`` wraps to 0x000000FF instead of saturating. It takes 2^32
       LTP characters, about 6.4 s at 12 Gbps.
     - ``tb_lane_regs``, which sets the counter near the top
   * - ``event_counter.sv:30``, bit 10 of ``u_port1.u_regs.u_marker_misses``
       stuck at 0 (top)
     - reachable, not in a short run at the pins
     - ``MARKER_MISSES`` never sets bit 10. It takes 1,024 missed marker
       slots, one super-block (3.06 us) each, so about 3.1 ms of link.
     - ``event_counter_tb``
   * - ``lane_align.sv:95``, bit 1 of ``window_words_q`` stuck at 1 in the
       branch that takes the lock (partition)
     - reachable
     - The first check window after a lock starts at 2 and holds 30 words,
       so bad headers in words 30 and 31 from the lock count in the next
       window. A window of exactly 16 bad headers with two of them in its
       last two words then keeps the lock. The bad headers in the top-level
       testbench come in long runs, which unlock either way.
     - ``frl_lane_pins_tb`` ``window`` (``LOCK_LOSSES`` 2 expected)
   * - ``port_deskew.sv:146``, ``u_port0.u_deskew.any_sr`` stuck at 0 (top)
     - reachable
     - A rejected SR slot whose other lanes show neither marker word is
       read as a slot of neither kind and restarts the port. The top-level
       testbench rejects only SSB slots, where ``any_ssb`` alone gives the
       same kind.
     - ``port_deskew_tb``, rejected SR slot with lanes 1 and 3 damaged
   * - ``port_merge.sv:19``, ``lane_valid[3]`` stuck at 1 in ``u_port1.u_merge``
       (top)
     - reachable
     - The port merges a word in a cycle in which lanes 4 to 6 are valid and
       lane 7 is not. That takes lane 7 one word behind the rest of port 1
       (one extra word on lane 7, or one word lost on each of lanes 4 to 6).
       The next block then leaves lanes 4 to 6 at least two cycles before
       lane 7, and two such words are merged before the skew check stops the
       port. If that block is uncorrectable on lane 4, 5 or 6,
       ``UNCORRECTABLE_WORDS`` of port 1 counts two words more. The testbench
       loses a word on lane 1 only, in port 0.
     - ``port_merge_tb``. The top-level stimulus is not in the testbench
