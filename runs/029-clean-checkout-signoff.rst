Run 029: `make signoff` end to end from an empty build folder
===========================================================

One ``make signoff`` from an empty build folder on commit 49cb724, the build folder on a newly
laid machine: both levels from their sources to GDS with every ECO, both whole sign-off runs and
the project's own scripts, in one go, in about five hours (started 09:12, the flat timing at its
end finished about 14:20). The run is not recorded in ``runs/signoff.csv``: the ``signoff`` target
calls ``signoff run`` without ``--record``. The top's alignment sessions read the ports through
``flow/frlrx/clock_pins.tcl`` as changed in the working tree during the run (the shared flat
reading of commit 81eebf7, which gives the same lines); every other stage ran the files of
49cb724. The top's ECO ran the three alignment sessions at TT of that commit, not the core_clk
band session of commits 674feb2 and e49b55b, which landed after its start and has not run.

The tree stage's lines repeat run 028's (same code): ``leaf balance: 530 leaves from 418.5 to
509.8 ps, target 481.3 ps, 1166 buffers``; ``core_clk_spine: 2 delay buffers, registers' mean
arrival 314.1 ps for a target of 310.6 ps``; ``core_clk_tree: 2 delay buffers``;
``scan_clk_spine: 4 delay buffers``.

Verdicts (from the make log)::

    SIGNOFF PASS frl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL frlrx (not signed off): 28 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, faults
    fail hold/func/FF: -0.000328 ns (at least 0), u_reg_file.fsyn_nominal[56]$_SDFFE_PP0P_/QN to u_port1.u_fsyn.fsyn_word[24]$_SDFFE_PP0P_/D; 1 of 15133 endpoints miss
    fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net3154 and net8123 at 175.817 81.099 um
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net2709 and net8123 at 175.671 81.060 um

Partition: setup +188.0 ps at SS, hold +7.5 ps, 17.76 mW, hold buffers 3.82% (1,440 cells),
utilization 49.7% by sign-off's count. Top: setup +23.4 ps, hold -0.3 ps at FF in func on one
endpoint, 187.2 mW, hold buffers 7.19% (4,815 cells), two corner-spacing markers at one place
(M2 and M3, 175.8 / 81.1 um). The project's scripts pass on both final databases (floorplan,
strip, scan chains and their shift simulation, lockups, layers, VT mix, hold buffers) except
flat timing.

Top's ECO: alignment session 1 took one buffer off the scan_clk spine's chain and put 19 in front
of the ports; after session 2 every port's core_clk less scan_clk read 16.5 to 21.6 ps by the views
against its 21.6 ps lead at TT (flat timing's reading of the ports after the sessions is in the logs and was
not read for this record). The last route took 30.4 min; the two ECO rounds whose times were read took 3.0
(func at SS after the last route) and 3.6 min (alignment at TT).

Flat timing on the final databases (``make frlrx-flat``, sign-off's netlists and SPEF, the top's
parasitics first):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - hold in ``shift``
     - +8.2 ps
     - +16.0 ps
     - +0.1 ps (``u_lane7`` rx tree to core tree)
   * - hold in ``func``
     - +11.3 ps
     - +5.7 ps
     - -0.3 ps (the endpoint sign-off names)
   * - setup in ``func``
     - -21.8 ps (``scan_in[3]`` to ``bus_rdata[34]``'s scan input)
     - not judged
     - not judged
   * - ``core_clk`` skew through the hierarchy (limit 100 ps)
     - 121.3 ps (469.6 to 590.9)
     - 114.6 ps (357.0 to 471.6)
     - 112.0 ps (292.3 to 404.4)
   * - ``core_clk`` skew at the top's own registers (limit 80 ps)
     - 75.5 ps
     - 70.1 ps
     - 67.7 ps
   * - ``core_clk`` insertion (limit 595 ps)
     - 590.9 ps
     - 471.6 ps
     - 404.4 ps
   * - ``cfg_clk`` lead (planned 100 to 150 ps)
     - 161.1 ps
     - 115.7 ps
     - 86.7 ps

The ``shift`` hold inside the partitions, -59.5 ps at FF on run 026, now passes at every corner,
with +0.1 ps at FF. The ``func`` setup miss at SS from ``scan_in[3]`` was not read on run 028
(whose flat figures came from the ECO database before its last route) and its cause has not been
read yet.

.. figure:: 029-frlrx-routed.png

   The routed top of run 029 after its ECO and last route.

Next
----

The top's ECO again from its routed database with the core_clk band session first (commits
674feb2 and e49b55b): it reads both bands flat at SS, TT and FF, takes buffers off the partitions'
spine while their latest register is within 10 ps of the insertion limit at SS, and puts delay
buffers in front of the top's own tree chain. The session's code has not run; its first run
decides whether it works. Then the top's whole sign-off run and flat timing again.
