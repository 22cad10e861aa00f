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

The closing route was running, and the top's sign-off had not started, when this record was
written.

Not mended, and not checked
---------------------------

- The run stands for no single commit, as above. A ``make signoff`` from an empty build folder
  on the final commit has not been run.
- The partition's sign-off ran on the testbench of a301fd9. The testbench of c634be8 was run on
  the RTL by sign-off's design and bench checks and by CI's function checks, but not on the
  partition's netlists.
- The last routes of both levels still stop on DRT-1231 at pins of nets that they did not touch.
