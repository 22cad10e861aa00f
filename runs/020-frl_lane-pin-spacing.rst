020 frl_lane: the partition with its pins clear of the wide-strap spacing
========================================================================

The eight M6 markers that the top's router could not clear (runs 015 and 016) lay between the
partition's ``lane_data[23]`` pin and its own VSS strap, 0.065 um apart where the M6 spacing
table asks 0.072 um beside a strap wider than 0.033 um. The pin placer in
``flow/common/pins.tcl`` now keeps each pin the spacing that the table gives the strap's own
width (commit ``db0eaf4``). This run rebuilt the partition from its floorplan with it, in a
separate checkout, on 4 threads.

.. list-table::
   :header-rows: 1

   * - Measure
     - Run 013
     - Run 020
   * - closest M6 signal pin to an M6 strap
     - 0.065 um (``lane_data[23]``)
     - 0.079 um (``reg_rdata[18]``)
   * - detailed route markers after each pass
     - 0 at the end
     - 5118, 593, 337, 11, 0
   * - setup / hold at SS, before the ECO (flow's final report)
     - not compared
     - +180.5 / +11.1 ps
   * - hold at FF, before the ECO
     - not compared
     - +0.4 ps
   * - hold buffers, utilization (routed, before the ECO)
     - 3.7%, 53.5% (after the ECO)
     - 3.2%, 53.2%

The floorplan check passes (171 pins on their edges). The ECO started: its first shift round
left hold at -0.0 ps at FF and a second round began, but the run was stopped there to give the
machine to the top, so this partition has no ECO, no hand-off views and no sign-off run. The
top's runs of this session still read run 013's views, with the old pins.
