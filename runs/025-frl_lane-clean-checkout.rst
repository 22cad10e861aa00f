025 frl_lane: the partition from an empty build folder to SIGNOFF PASS
=======================================================================

The build folder of runs 023 and 024 went with the machine that held it, so the partition was
built again from its sources on an empty build folder, with the thread count now pinned by stage
(4 threads through placement, 8 from the tree on).

How it ran
----------

``make signoff`` started at commit ``2184252`` on an empty folder. It took the partition
through synthesis, floorplan, placement, tree, global and detailed route and its final report,
and wrote the routed partition's views for the top (``frl_lane-routed-views``). It then started
the partition's ECO and the top's stages side by side, and stopped there: the top's floorplan
stage ran the flow's own make under the parallel make and looked for a file that no rule names
(``No rule to make target 2_1_floorplan.sdc``). The flow's make now runs serially (commit
``79876a4``). The partition's first ECO session had by then stopped too: it had written its
result, but the ECO script was edited while the session ran, and OpenROAD, which reads a script as
it runs it, went on into the new text (review row I-12). The sessions now run a copy of the script
taken when the ECO starts (commit ``6ca7fd2``), and ``make frl_lane-final-views`` ran the ECO,
its last route and the final views again from there. No input of the partition's stages changed
between those commits, so the stages were not run again.

Stage times on 15 cores with the top's stages beside them: synthesis to placement about
12 minutes, detailed route 28.9 minutes (0 markers), the ECO's twelve sessions 50 minutes and
its last route 28.7 minutes (no marker), the whole sign-off run 40 minutes at 4 cores.

ECO
---

The twelve sessions, one mode and one corner each, as in run 021::

    [INFO FLW-0951] before shift fast: setup 6546.9 ps (0 failing), hold -9.1 ps (1 failing), 0 pins over slew or capacitance limits
    [INFO RSZ-0046] Found 227 endpoints with hold violations.
    [INFO FLW-0952] 229 cells new, resized or moved, 453 nets routed again
    [INFO FLW-0951] after shift fast: setup 6539.7 ps (0 failing), hold 8.1 ps (0 failing), 0 pins over slew or capacitance limits
    [INFO FLW-0951] before shift slow: setup 6379.1 ps (0 failing), hold 14.2 ps (0 failing), 44 pins over slew or capacitance limits
    [INFO FLW-0951] before func slow: setup 147.6 ps (0 failing), hold 15.2 ps (0 failing), 15 pins over slew or capacitance limits
    [INFO FLW-0953] no miss in func at slow, the database is passed on unchanged
    [INFO FLW-0963] last route: no router marker at the end
    [INFO FLW-0955] last route took 28.7 min

Three sessions took a second attempt for markers on held nets, as designed. The views were then
written one corner a session, each with its minimum-delay copy (``flow/common/abstract.tcl``,
review row I-11).

.. figure:: 025-frl_lane-routed.png

   The partition after its ECO and last route: the elastic buffer (west) and the block buffer.

Sign-off
--------

``signoff run signoff/frl_lane.toml --record`` on commit ``b2b4e2f``::

    PASS  routing      6 of 6 items passed, 389 s
    PASS  slack        36 of 36 items passed, 447 s
    PASS  clocks       13 of 13 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1932 s
    PASS  gatesim      20 of 20 items passed, 2026 s
    PASS  mutants      2 of 2 items passed, 2363 s
    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 023
     - Run 025
   * - setup at SS, func
     - +180.3 ps
     - +149.1 ps (``scan_in[1]`` to a Berlekamp-Massey register's scan input)
   * - hold at SS / TT / FF, func and shift
     - +14.9 / +14.0 / +9.5 ps (func), +6.7 ps at FF (shift)
     - +14.5 / +13.5 / +8.5 ps in both modes
   * - clock-pin slew at TT
     - 39.8 ps
     - 39.8 ps (limit 60)
   * - port-register skew, core_clk, SS / TT / FF
     - 25.4 / 28.4 / 30.8 ps
     - 25.5 / 28.6 / 30.9 ps (limit 50)
   * - static drop VDD / VSS
     - 0.53% / 0.49%
     - 0.53% / 0.49% (limit 1%)
   * - power at TT, workload
     - 17.75 mW
     - 17.75 mW
   * - utilization (floorplan check)
     - 53.4%
     - 53.5% (limit 54.0%)
   * - hold buffers (own script)
     - 1,450 cells, 105.7 um2, 3.62%
     - 1,443 cells (1,217 BUFx2, 226 HB4xp67), 111.8 um2, 3.82% (budget 8%)
   * - ``core_clk`` insertion / skew at SS, TT, FF (own script)
     - 312.2 / 46.6, 243.7 / 43.5, 206.0 / 46.0 ps
     - 312.6 / 46.6, 243.8 / 43.3, 206.1 / 45.8 ps

The own scripts on the same database pass: ``make frl_lane-closure`` (the clock figures above,
``rx_clk`` skew 8.3 ps at SS, hold in each mode at each corner, SLVT 11.0% of cells, signal
layers M1 to M6), the floorplan check (utilization 53.5%, halos, rows, 171 of 171 pins on their
edge) and the scan shift simulation (four chains, 2,064 scan flops).

The partition differs from run 023 in its figures, since run 023 was routed from run 020's
placement in an earlier flow; its setup at SS reads 31 ps less and its hold 0.5 to 1 ps less,
all met.

Minimum-delay views
-------------------

On the routed partition before its ECO, at FF, the view's clock-to-output arcs lay 3.4 to
25.0 ps above the shortest path of the partition's netlist and parasitics read without the
early derate (``lane_status[0]`` 298.7 ps in the view against 278.2 ps; ``reg_rdata[31]``
216.8 ps at 5 fF against 200.2 ps). Those arcs are what the top reads for hold at a partition
output, which is why flat timing found func hold at the partition boundary worse than sign-off
did on run 024. Each view now has a ``_min`` copy whose output arcs are shifted to the
shortest paths; the top's ECO reads it with ``read_liberty -min`` (run 026).

Not run on this database: flat timing with the top, which waits for the top's ECO (run 026).
