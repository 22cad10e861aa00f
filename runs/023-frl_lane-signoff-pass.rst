023 frl_lane: last route after the ECO, whole sign-off run, SIGNOFF PASS
=========================================================================

.. note::

   The commits that this record names (``36c4a25, b329bac``) were made on a machine that was replaced
   before they landed. Their changes, with those made after them, landed in commits ``269be63``
   to ``6f5477a``; the databases of this run went with the machine, and the run is made again
   from a clean checkout as run 025.


Run 021's ECO left sign-off's routing check with 15 corner-spacing markers on M2, 49 on M3 and
one short. Each ECO session routes only the nets that it changed and holds every other net as
special wiring, and the router checks no corner spacing between its own new wires and special
wiring. The ECO now ends with one more session that routes the whole block as it stands. Every
net then has its wires, so the router's first passes only find and repair the markers::

    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0963] last route: no router marker at the end
    [INFO FLW-0955] last route took 24.7 min

The route session ran on run 021's ECO database (commit ``36c4a25``, 8 threads). The twelve
repair sessions before it were run again first, and each found no miss and passed the database on
unchanged, so no cell was added. A trial of the same last route on run 020's partition had
taken 55 minutes, and its second hold pass (then to 16 ps, started by a -0.1 ps miss) had added
596 buffers and taken utilization to 54.2%. The second pass now repairs to 6 ps, so that a late
miss mends the endpoints near it rather than every endpoint between 12 and 16 ps.

The hand-off views were written again from the routed database (Liberty at SS, FF and TT, one
corner a session, LEF, netlist, SPEF, GDS). The whole sign-off run followed (``signoff run
signoff/frl_lane.toml --record``), first with the routing row still in signoff/pending, which
sign-off fails because nothing failed under it. The row was removed (commit ``b329bac``) and the
run made again::

    PASS  routing      6 of 6 items passed, 331 s
    PASS  slack        36 of 36 items passed, 83 s
    PASS  drc          3 of 3 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1396 s
    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. figure:: 023-frl_lane-routed.png

   The partition after its ECO and last route: the elastic buffer (west) and the block buffer.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Run 021 (after its ECO)
     - Run 023
   * - routing markers
     - 15 + 49 corner spacing, 1 short
     - none
   * - setup at SS, func
     - +182.8 ps (ECO session)
     - +180.3 ps
   * - hold at SS / TT / FF, func
     - +15.4 / +14.3 / +11.5 ps
     - +14.9 / +14.0 / +9.5 ps
   * - hold at SS / TT / FF, shift
     - +15.4 / +14.3 / +6.5 ps
     - +14.9 / +14.0 / +6.7 ps
   * - clock-pin slew at TT
     - 
     - 39.8 ps (limit 60)
   * - port-register skew, core_clk, SS / TT / FF
     - 
     - 25.4 / 28.4 / 30.8 ps (limit 50)
   * - static drop VDD / VSS
     - 
     - 0.53% / 0.49% (limit 1%)
   * - power at TT, workload
     - 
     - 17.75 mW
   * - utilization
     - 53.4%
     - 53.4%
   * - hold buffers (own script)
     - 1,450 cells, 3.62%
     - 1,450 cells, 105.7 um2, 3.62% (budget 8%)
   * - ``core_clk`` insertion / skew at SS, TT, FF (own script)
     - 312.5 / 46.7, 243.9 / 44.3, 206.3 / 46.7 ps
     - 312.2 / 46.6, 243.7 / 43.5, 206.0 / 46.0 ps

The own scripts on the same database (``make frl_lane-closure``) pass: SLVT 11.1% of cells,
signal layers M1 to M6, ``rx_clk`` skew 8.2 ps at SS, and hold in each mode at each corner.
The scan shift simulation (``scripts/scan_shift.py``) found all 2,064 scan flops on a chain.

Not run on this database: flat timing with the top, which waits for the top's sign-off run.
