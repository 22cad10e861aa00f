Run 039: make signoff on the mended RTL, from an empty build folder
===================================================================

``make signoff`` from an empty build folder, started at 03:25 on commit 5481c8c, which holds the
five RTL mends (underflow toggle reset, timing handover, steering operands, 18-bit slip, rejected
SSB slots) and their documents. The clone it ran in has the reference copy of the locked limits
beside it, so its lock checks compare.

The clone was moved forward four times while the run went on, and the run therefore stands for no
single commit:

- At 04:21, before either level's sign-off run began, to a301fd9, and at 05:31, after the
  partition's sign-off run and before the top's, to c634be8. These add the testbench checks of the
  mends and the tests of the two new mutant survivors, and change no input of a flow stage (the
  stages' stamps name files under ``rtl/``, ``constraints/`` and ``flow/`` and the built views).
- At 05:53, during the top ECO's second ``func`` round, to e49f3ae, and at 06:50, during its last
  route, to 5a816da. Both change ``constraints/frlrx.func.sdc`` (below). The top's stages up to its
  routed database were built with the earlier file. The ECO sessions from ``func`` at SS in the
  second round on read e49f3ae's, those that started after 06:50 and the top's sign-off 5a816da's.

Partition
---------

The partition was built, routed and put through its ECO from the mended RTL alone, whose inputs
did not change after 5481c8c. Its last route stopped once on a pin without an access point and
routed every net on its second attempt::

    [ERROR DRT-1231] Pin u_fec.u_correct.high_data\[2\]$_DFF_P_/SI does not have access point
    [ERROR FLW-0962] last route stopped: DRT-1231

Its whole sign-off run, on the testbench of a301fd9 (the partition's ten runs), ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  gatesim      20 of 20 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1040 s
    figures: ... synth_cells=20838 ... cell_area_um2=2933.4 ... power_mw=17.801 period_ns=1 setup_slack_ns=0.14678 hold_slack_ns=0.005662 ...
    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``scripts/hold_buffers.py`` on its final database: 1,332 hold buffers, 103.8 um2 of 2,933.4 um2
of cells (3.54%, budget 8%).

Top: a scan hop that lost its bound
-----------------------------------

The top's ECO read setup misses in ``func`` at every corner on four scan inputs of pixel-domain
registers::

    [INFO FLW-0951] before func fast: setup -344.7 ps (4 failing), hold -6.2 ps (2 failing), 0 pins over slew or capacitance limits
    [WARNING RSZ-0062] Unable to repair all setup violations.

A probe on the session's database gave the path::

    Startpoint: scan_lockup_0_1 (negative level-sensitive latch clocked by cfg_clk)
    Endpoint: u_port0.u_pixel_fifo.read_entry[107]$_DFF_P_
              (rising edge-triggered flip-flop clocked by pix_clk0)
    ...
                   -207.73   slack (VIOLATED)

Each is a lockup latch on ``cfg_clk`` that hands a scan chain over to a pixel tree. These hops had
been bounded by the ``cfg_clk`` to ``pix_clk*`` exception of the timing registers, which the
timing handover removed. The flow's own constraints cut every functional path through the
lockups, but the ECO sessions and sign-off read the ``func`` constraints alone. The fix gives
these hops the same 2 ns bound and no hold check, first written through the lockups' outputs
(commit e49f3ae), and the probe then reads no setup violation. Sign-off's exception check, early
on CI's placed top, found that form to match no path, although OpenSTA applies it, so the bound is
now written from ``cfg_clk`` to ``pix_clk*`` (commit 5a816da), the lockup hops being the only such
paths. The early check then passes (exceptions 3 of 3). The ECO's next sessions read::

    [INFO FLW-0951] before func fast: setup 223.6 ps (0 failing), hold 6.0 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before func slow: setup 28.9 ps (0 failing), hold 3.5 ps (0 failing), 0 pins over slew or capacitance limits

The top's last route stopped twice on a pin without an access point, as in runs 030 to 036, and
its third attempt took every net's wires off::

    [ERROR DRT-1231] Pin bus_rdata\[210\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_port0.u_rate_buffer.write_data_q\[56\]$_DFF_P_/SI does not have access point
    [INFO FLW-0967] last route, attempt 3: wires of 38383 nets taken off, 0 nets without guides

The last route took 38.1 minutes on its third attempt. The sessions after it read, at the ECO's
own extraction (partitions by their views)::

    [INFO FLW-0951] before shift fast: setup 4518.2 ps (0 failing), hold -1.6 ps (13 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after shift fast: setup 4518.2 ps (0 failing), hold 6.1 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] after shift slow: setup 4304.2 ps (0 failing), hold 5.5 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before func slow: setup 45.1 ps (0 failing), hold 4.0 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before func fast: setup 238.2 ps (0 failing), hold 5.3 ps (0 failing), 0 pins over slew or capacitance limits

Setup in ``func`` at SS is +45.1 ps against +84.6 ps at the same point of run 032, on the RTL
before the mends. Which path sets it was not read.

The closing route took 21.3 minutes, and the hold sessions after it found no miss::

    [INFO FLW-0955] last route took 21.3 min
    [INFO FLW-0953] no miss in shift at fast, the database is passed on unchanged
    [INFO FLW-0951] before func fast: setup 237.9 ps (0 failing), hold 5.4 ps (0 failing), 0 pins over slew or capacitance limits

The project's scripts on the final databases::

    PASS hold buffers: 6848 cells, 510.0 um2 of 5650.1 um2 of cells (9.03%), budget 10.0% (6477 BUFx2_ASAP7_75t_R, 371 HB4xp67_ASAP7_75t_R)
    PASS vt mix: LVT 11614 (30.9%), RVT 24448 (65.0%), SLVT 1531 (4.1%) of 37593 cells; SLVT limit 28.0%
    frlrx: floorplan check FAIL
    FAIL utilization: 53.5% (cells 5842 um2, SRAMs 5618 um2, core less partitions 21405 um2), limit 52.0%
    PASS lockups: 29 in 6_final.odb
    XCHECK PASS

The scan shift simulation passes on every chain of both levels, and every other floorplan item of
the top passes. The top's cells grew from 5,067.5 um2 (run 036) to 5,650.1 um2, of which hold
buffers from 391.0 to 510.0 um2 (1,754 more cells). The rest, 463.6 um2, was not split out by
cell. The miss stands in signoff/pending.

The top's whole sign-off run, on 5a816da's constraints and c634be8's testbench::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  gatesim      24 of 24 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1114 s
    figures: ... synth_cells=28733 ... cell_area_um2=5650.1 ... power_mw=188.72 period_ns=1 setup_slack_ns=0.045252 hold_slack_ns=0.00396 ...
    SIGNOFF PASS frlrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on both levels' final netlists and parasitics passes every figure at every corner::

    PASS flat func slow: hold worst slack 4.0 ps (u_reg_file.control_q[0]$_SDFFE_PP0P_/QN to u_port0.u_deskew.restart_event$_SDFF_PP0_/D)
    PASS flat func slow: setup worst slack 18.0 ps (scan_in[3] to bus_rdata[153]$_DFF_P_/SI)
    PASS flat func slow: core_clk insertion 559.3 ps at the latest register, limit 595 ps
    PASS flat func slow: core_clk skew through the hierarchy 79.7 ps (479.7 to 559.3 ps), limit 100 ps
    PASS flat func slow: cfg_clk insertion 401.8 ps over 596 registers, limit 420 ps
    PASS flat shift slow: hold worst slack 5.5 ps (...)
    PASS flat shift fast: hold worst slack 4.4 ps (...)

``make signoff`` ended at 08:26 (301.6 minutes) and failed on the top's floorplan check alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036 (RTL before the mends)
     - Run 039 (mended RTL)
   * - top verdict
     - SIGNOFF FAIL on two open rows; run 037: SIGNOFF PASS
     - SIGNOFF PASS
   * - top setup at SS (sign-off)
     - +88.0 ps
     - +45.3 ps
   * - top hold, worst (sign-off)
     - +3.2 ps
     - +4.0 ps
   * - top hold buffers (budget 10%)
     - 7.72%, 5,094 cells
     - 9.03%, 6,848 cells
   * - top utilization (limit 52%)
     - 50.7% (run 030)
     - 53.5%, missed
   * - flat setup at SS
     - +73.4 ps
     - +18.0 ps
   * - partition setup / hold (sign-off)
     - +188.0 / +7.5 ps
     - +146.8 / +5.7 ps
   * - partition hold buffers
     - 3.82%
     - 3.54%

.. figure:: 039-frlrx-routed.png

   The routed top of run 039 after its ECO.

Not mended, and not checked
---------------------------

- The run stands for no single commit, as above. A ``make signoff`` from an empty build folder
  on the final commit has not been run.
- The partition's sign-off ran on the testbench of a301fd9. The testbench of c634be8 was run on
  the RTL by sign-off's design and bench checks and by CI's function checks, but not on the
  partition's netlists.
- The last routes of both levels still stop on DRT-1231 at pins of nets that they did not touch.
