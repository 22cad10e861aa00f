Run 040: make signoff on the widened top
========================================

``make signoff`` on commit b9cf55c (reverted after this run), started at 09:05 in the clone and build folder of run 039.
b9cf55c widens the top's east region by 60 sites (3.24 um) and changes nothing else of any flow
stage's inputs since run 039's last commit, 5a816da (the testbench's ``expect_port`` task and
documents changed in between). The clone has the reference copy of the locked limits beside it, so
its lock checks compare. The clone did not move during the run.

Why: run 039's top failed the project's floorplan check on utilization alone::

    FAIL utilization: 53.5% (cells 5842 um2, SRAMs 5618 um2, core less partitions 21405 um2), limit 52.0%

Diagnosis
---------

The five RTL mends grew the top's logic. The flow's synthesis of the RTL before them (commit
75095e5, run beside this one with the partition as a black box on its placed abstract) and of the
mended RTL (this run's own synthesis) read,
from the synthesis statistics::

    before the mends  sequential 7,010 cells 2,038.9 um2, other cells 18,650 1,638.3 um2
    after the mends   sequential 7,620 cells 2,218.9 um2, other cells 21,113 1,864.1 um2

That is 610 flip-flops and 2,463 other cells, 405.8 um2 of the 582.6 um2 by which the routed top's
cells grew from run 036 to run 039. Hold buffers grew by 119.0 um2 (1,754 cells). The rest, about
58 um2, is repair, the clock tree and scan flop sizing, not split further.

``scripts/hold_buffers.py`` on run 039's final top, by cause (run 036's figures are in the README's
table of that run)::

    lane inputs into the elastic buffer           288     29.4       0.52
    core_clk across the partition boundary          0      0.0       0.00
    cfg_clk / core_clk hops                      2366    172.7       3.06
    scan hops between trees in shift               23      1.7       0.03
    others                                       4171    306.2       5.42
    all                                          6848    510.0       9.03

The ``cfg_clk`` / ``core_clk`` hops took 2,366 buffers against 941 in run 036. A walk from each
hold buffer to the first register it feeds (a probe outside the repository, on run 039's final
database) put 269 of them before the core-side copy of the timing registers (``timing_q``, which
loads from the ``cfg_clk`` register file) and 314 before the frequency steering's registers, whose
operands are now taken at the sample cycle. The rest of the rise in that cause was not traced.

The RTL was not reduced: the two copies are what the timing handover is built on, and dropping the
pixel-side copy would change the crossing scheme that run 039's sign-off checked. That change was
not made. The floorplan had been sized on the RTL before the mends, with 20% over the
synthesized cells. The east region is therefore widened, sized on run 039's routed cells:
(5,842 + 5,618) / 0.52 = 22,038 um2 needs 2.01 um more width at the core's 314.82 um height, and 60 sites (3.24 um) were taken. The partition, the column and the pins stay
as they were; each SRAM pair stays centred in the east region, so the gaps beside it grow from
9.059 to 10.679 um, under the 12 um channel limit, and the feed points of the power grid are
unchanged (``scripts/power_sources.py`` on the new floorplan wrote a file identical to the committed one).

Run
---

The partition's stages and views were taken from run 039's build folder by their checksums, since
none of their inputs changed. Its whole sign-off run ran again, now on the testbench of b9cf55c.
The top was built again from synthesis, since its configuration changed.

The partition's whole sign-off run, on b9cf55c's testbench (the ten runs that now use
``expect_port``), ended at 10:30 with the same figures as run 039::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 427 s
    PASS  gatesim      20 of 20 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 828 s
    figures: ... synth_cells=20838 ... cell_area_um2=2933.4 ... power_mw=17.801 period_ns=1 setup_slack_ns=0.14678 hold_slack_ns=0.005662 ...
    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's global route had no overflow (total 0 on every layer), with 5,772 um2 of standard cells
at that stage. Its ECO read, before and after its sessions::

    [INFO FLW-0951] before shift fast: setup 4478.4 ps (0 failing), hold -18.3 ps (337 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after shift fast: setup 4478.5 ps (0 failing), hold 4.9 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before func fast: setup 240.2 ps (0 failing), hold -50.3 ps (54 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after func fast: setup 240.3 ps (0 failing), hold 5.0 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after func slow: setup 51.8 ps (0 failing), hold 6.4 ps (0 failing), 0 pins over slew or capacitance limits

Two sessions (shift at FF and func at FF) left router markers against held nets after four
iterations and passed on their second attempt, as in run 039. The last route stopped twice on a
pin without an access point, as in runs 030 to 039, and routed every net on its third attempt::

    [ERROR DRT-1231] Pin u_port0.u_pixel_fifo.g_entry\[6\].entry_q\[96\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin bus_rdata\[40\]$_DFF_P_/D does not have access point
    [INFO FLW-0967] last route, attempt 3: wires of 38591 nets taken off, 0 nets without guides
    [INFO FLW-0955] last route took 39.0 min

The sessions after it::

    [INFO FLW-0951] before shift fast: setup 4477.3 ps (0 failing), hold 4.4 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after shift slow: setup 4281.3 ps (0 failing), hold 9.6 ps (0 failing), 2 pins over slew or capacitance limits
    [INFO FLW-0951] after func slow: setup 56.7 ps (0 failing), hold 6.1 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before func fast: setup 242.3 ps (0 failing), hold 3.6 ps (0 failing), 0 pins over slew or capacitance limits

The project's floorplan check on the final top passes utilization::

    PASS utilization: 51.2% (cells 5856 um2, SRAMs 5618 um2, core less partitions 22425 um2), limit 52.0%

The top's whole sign-off run ended at 13:45 and failed::

    FAIL  lvs          6 of 7 items passed, 306 s
            fail shorts: 3 shorts: VSS to _18504_ to _20610_ to _20624_, net2393 to net3347, _01668_ to _18863_
    FAIL  routing      4 of 13 items passed, 569 s
            fail rules/Short/M3: 8 in .../signoff/frlrx/routing/violations.txt: VSS and _20610_ at 211.969 174.420 um, ...
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 75469 (at most 75000)
    figures: ... cell_area_um2=5664.3 ... setup_slack_ns=0.057064 hold_slack_ns=0.00444 ...
    SIGNOFF FAIL frlrx (not signed off): 26 passed; failed: routing, lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` stopped there (09:05 to 13:45).

Findings
--------

- The locked goal bounds the top's die at 75,000 um2. At the column's height of 316.82 um that
  leaves at most 1.76 um of widening, and run 039's cells need 2.01 um. Widening the floorplan
  alone therefore cannot meet both the utilization target and the die goal. This attempt is
  reverted (commits after b9cf55c), and the floorplan is run 039's again.
- The routing and LVS failures are shorts and spacing markers on M2 and M3, several of them with
  VSS, all within x = 204 to 215 um and y = 156 to 183 um, in port 0's SRAM access strip and its
  gaps. Their cause was not read; the widened outline moved each SRAM pair 1.62 um east against
  the power grid, whose straps stayed where they were.
- Setup at SS +57.1 ps and hold +4.4 ps (sign-off) on the widened top.

Next: reduce the top's cells, since the die cannot grow by enough. The hold buffers before the
core-side timing copy and the steering's registers (above) are the first place to look.

.. figure:: 040-frlrx-routed.png

   The routed top of run 040 after its ECO, with the east region 3.24 um wider (written by
   ``make frlrx-picture-routed`` from the run's final database).
