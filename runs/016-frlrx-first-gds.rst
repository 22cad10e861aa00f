016 frlrx: the first routed top, its GDS and its first whole sign-off run
=========================================================================

This run took the globally routed top of run 015 (same commit inputs, partition views of run
013) through detailed routing, fill and GDS on ``3b9bf5e``, whose only change to the flow is
that detailed routing stops after ten passes. It then ran the whole sign-off and the project's
own checks on the result, before any ECO.

The eight M6 markers
--------------------

Run 015's router had kept eight M6 spacing markers through every stubborn pass. Its report
after pass 5 names them::

    violation type: Metal Spacing
        srcs: net:lane_data_pin\[23\] net:VSS
        bbox = (167.8980, 287.9680) - (167.9940, 288.0330) on Layer M6

one for each partition, all on the same pin. In the partition's abstract, ``lane_data[23]``
sits at y = 11.072 to 11.104 um and the partition's own VSS strap starts at 11.169 um: 0.065 um
apart, where the M6 spacing table asks 0.072 um beside a shape wider than 0.033 um. Both shapes
belong to the partition, so the top's router could never move either. The pin placer cleared
straps by the layer's minimum spacing only. ``flow/common/pins.tcl`` now keeps each pin the
table's spacing for the strap's own width away; the partition is being rebuilt with it, and
this run still has the old pins.

Detailed route and finish
-------------------------

Detailed routing took 1 h 47 min on 8 threads. Markers after each pass::

    9445  936  562  18  9  9  8  8  8  8

and it stopped after its tenth pass with the eight M6 markers above. Wire length 228,091 um,
no antenna violation. Fill and GDS followed. The first sign-off attempt stopped in Yosys::

    ERROR: Cannot add cell `\cfg_clk_root_buffer' because a signal with the same name was already created

since ``tree_repair.tcl`` gave each added buffer's output net the buffer's own name. The finish
stage now renames such nets before it writes the netlist (``flow/frlrx/net_names.tcl``, 15
nets here, on ``95047ef``), and the tree names them apart since ``af17696``.

The flow's final report (extracted, the flow's constraints of both modes together)::

    slow  setup worst  -221.8 ps, TNS   -872.6 ps, 20 failing endpoints
    slow  hold  worst  -127.8 ps, TNS -14200.3 ps, 152 failing endpoints
    fast  hold  worst   -85.8 ps, TNS -16942.6 ps, 1151 failing endpoints

Whole sign-off run
------------------

``signoff run signoff/frlrx.toml -D variant=base --record`` on this database, the flow
variant before any ECO, in a separate checkout, so ``lock`` had no locked folder to compare and
reported N/A (it passes in CI). It took 80 minutes on 6 cores, most of it in DRC::

    SIGNOFF FAIL frlrx (not signed off): 19 passed; failed: equiv, rtl, structure, crossings, routing, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Passed: placement, size, grid, design, parasitics, corners, macros, exceptions, constrained,
sdc, lvs, bench, power (44.8 mW), ir (1.38% on VDD, 1.53% on VSS), coverage, gatesim, mutants
(two survivors, as on the RTL), drc (154 of the die's 768 windows, drawn by the tool; 93,082
markers in 20 rules that stock blocks also break, which it does not judge) and goals. Failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Miss
   * - structure
     - ``s_axi_bresp`` and ``s_axi_rresp`` are constant and were not listed
   * - crossings
     - the pixel FIFO's entries were listed by their RTL array name, which the netlist does
       not keep, and the lockup latches into each partition's ``rx`` chain were not listed
   * - equiv
     - 32 partition inputs (``u_lane*/scan_in[*]``) differ from the synthesized netlist, which
       ties them low
   * - rtl
     - the same 32 inputs against the RTL, and 3 of 7,289 registers whose next state the tool
       left undecided (``u_port0.u_timing.vid_vsync``, ``u_port1.u_timing.vid_hsync`` and
       ``vid_vsync``)
   * - electrical
     - 27 pins over 320 ps of slew at SS (370 ps at worst), 309 ports that meet a partition pin
       with no buffer
   * - slack
     - setup -227 ps at SS in func (``scan_in[1]`` into a ``pix_clk0`` flop); hold -8, -20,
       -33 ps in func and -228, -164, -131 ps in shift at SS, TT, FF; output hold in shift
       -34 to -41 ps
   * - clocks
     - 98 ps of clock-pin slew at TT on ``cfg_phase``'s flop, against 60 ps
   * - routing
     - the eight M6 spacing markers
   * - levels
     - the separate checkout held no sign-off run of the partition; with run 013's report of
       the same GDS in place, ``--only levels`` passed

The configuration then listed the constant responses, named the FIFO entries as the netlist
has them (``g_entry[*].entry_q``), listed the lockup-to-``rx``-chain hops as scan paths, and
holds the partitions' ``scan_in`` pins low in the comparison, as the RTL does: inside each
partition they reach only scan inputs, which ``scan_en`` low deselects. With it,
``--only structure,crossings,equiv`` on the same database passed all three, and ``--only rtl``
passed all six of its items: the three registers were decided once the 32 inputs agreed.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold buffers
     - FAIL: 9,912 cells, 722.6 um2, 13.7% against 10%
   * - Vt mix
     - PASS: SLVT 3.7%
   * - routing layers
     - PASS: signals M2 to M7, supply to M9
   * - floorplan and chains
     - PASS: utilization 51.7%, channels 12.000 um, 2,932 to 2,933 flops a chain
   * - lockups
     - PASS: 29 latches, each reaching only scan inputs
   * - scan shift simulation
     - PASS: all eight chains flush, 2,933 flops and 3 to 5 lockups each, 8,863 cycles
   * - flat timing, SS / TT / FF
     - FAIL: setup -236.1 ps at SS in func (the ``scan_in[1]`` crossing); hold -8.3 / -20.1 /
       -33.4 ps in func and -239.5 / -214.1 / -199.8 ps in shift; ``cfg_clk`` insertion
       427.2 ps at SS (420 ps limit); ``cfg_clk`` leading by 93.1 / 76.8 / 67.0 ps (planned 100
       to 150). PASS: ``core_clk`` insertion 546.0 / 439.8 / 380.3 ps, skew through the
       hierarchy 90.3 / 91.5 / 93.5 ps, at the top's own registers 76.2 / 73.6 / 72.9 ps, pixel
       clocks 15 to 25 ps

The flat run, on sign-off's own netlists and SPEF of both levels, is the first measure of the
clocks through the hierarchy on routed parasitics, and it is better than the tree report's
estimate: 546.0 ps of ``core_clk`` insertion (595 ps limit) and 90.3 ps of skew through the
hierarchy (100 ps) at SS. It also shows the shift miss that the alignment of run 017 was made
for, inside a partition::

    FAIL flat shift slow: hold worst slack -239.5 ps (u_lane7/u_align.offset[0]$_SDFFE_PP0P_/QN to u_lane7/u_regs.u_offset_sync.meta_q[0]$_DFF_P_/D)

``016-frlrx-routed.png`` is the routed top at 360 pixels.

Not run on this database: the ECO. A round of the top's ECO takes its wires off and routes
every net again, close to two hours a round on this machine, and none fitted the session.
