=================================
Padang-FRLRX integration
=================================

``frlrx`` is a hardened block of 234.968 x 316.82 um in ASAP7 that holds eight
``frl_lane`` partitions. It is placed with its west edge facing the PHYs and
its east edge facing the video pipeline. Lanes enter on the west edge beside
their partitions, pixels leave on the east edge, the AXI4-Lite port is on
the north edge, and the core clock, frequency words, status and scan ports
are on the south edge. The port list and register map are in the interface
document, and the behaviour behind the ports in the specification.

The design is not signed off on its current RTL, which mends seven defects
found after sign-off. The RTL before the mends was signed off on run 037,
and the figures below that name runs up to 038 are of that RTL. On the RTL
with the first six mends, run 043 built both levels from an empty build
folder, and both pass their whole sign-off runs with the top's utilization
at 51.9%, but flat timing misses hold at FF by 0.9 ps on one path from the
top into ``u_lane3``. The seventh mend changes logic of the top alone, and
no pin (a late frame start realigns the port). Run 044 laid out both levels
with it. The partition passed its sign-off, and the top misses its
floorplan check and the ``cfg_clk`` insertion limit (431.4 ps at SS against
420 ps). The hand-off views are run 043's, without the seventh mend.
What the figures rest on is listed under known limits below.

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff/``, one folder a
level, with a ``MANIFEST.rst`` that lists each file with its size and
checksum. It reads the final databases, which are the ECO variants
(``build/flow/LEVEL/results/asap7/LEVEL/eco/6_final.*``), and runs a
level's ECO, and the flow before it, only when those files are missing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Corners
     - Content
   * - ``frl_lane/frl_lane.lef``
     -
     - abstract of 166.968 x 38.88 um with the rx pins on M4 west, the
       other pins on M6 east, VDD and VSS on the M6 straps and obstruction
       on M1 to M6
   * - ``frl_lane/frl_lane_{slow,typical,fast}.lib``
     - SS, TT, FF
     - timing model of the routed partition
   * - ``frl_lane/frl_lane_{slow,typical,fast}_min.lib``
     - SS, TT, FF
     - the same timing model with each output's clock-to-output arcs moved
       to its shortest path, for minimum delays (``read_liberty -min``)
   * - ``frl_lane/frl_lane.v``
     -
     - netlist, scan stitched
   * - ``frl_lane/frl_lane_{slow,typical,fast}.spef``
     - SS, TT, FF
     - parasitics, one extraction (see below)
   * - ``frl_lane/frl_lane.gds``
     -
     - layout
   * - ``frlrx/frlrx.gds``
     -
     - layout, with the eight partitions merged
   * - ``frlrx/frlrx.lef``
     -
     - abstract with the pins by edge, VDD and VSS on the M9 straps and
       obstruction on M1 to M9
   * - ``frlrx/frlrx_{slow,typical,fast}.lib``
     - SS, TT, FF
     - timing model, with each partition by its own model
   * - ``frlrx/frlrx.v``
     -
     - netlist, partitions as ``frl_lane`` instances, scan stitched
   * - ``frlrx/frlrx_{slow,typical,fast}.spef``
     - SS, TT, FF
     - parasitics of the top's nets, one extraction
   * - ``frlrx/frlrx.func.sdc``, ``frlrx/frlrx.shift.sdc``
     - all
     - constraints of each mode, flat

Each Liberty view is written in a session with one corner loaded, from the
constraints of both modes with no driving cell on any input. The
timing-model writer otherwise counts the clock port's driving cell into
every arc (about 25 ps in ASAP7), and with several corners loaded every
view gets the slow clock-to-output. The top's views read the partition's
views of the same hand-off.

A timing model gives each output one clock-to-output arc, which follows the
longer paths to it. On the routed partition at FF those arcs lie 3.4 to 25.0
ps above the shortest path of its netlist and parasitics (run 025), so a top
that reads only the views reads hold at the partition's outputs better than
the netlist gives it. Each ``_min`` copy moves every output's arcs, table by
table, so that at the measured load of 5 fF they equal that output's
shortest path read without the early derate (the reader applies its own);
arcs for which no path was found, the scan outputs' arcs from ``scan_clk``,
are left as they are. Read the copies with ``read_liberty -min`` beside the
views: the top's ECO does so for every hold repair.

The constraints of each mode are written flat on the final database with
all three corners loaded. Every command of the sources in ``constraints/``
is written with its objects by name and with the comments that stand above
it, so each exception keeps its reason. Port delays that count from a
clock's mean arrival name the register nearest that mean
(``-reference_pin``). The file is then read back on the hand-off's own
netlist, Liberty, abstracts and SPEF, with none of the project's sources,
and ``make handoff`` fails unless it gives the worst slack and total
negative slack of the sources at every corner and for setup and hold.
``make handoff-broken`` shows the read-back failing on a copy without its
hold exceptions, and the manifest failing on a partition GDS other than the
one merged into the top.

The platform has one extraction rule set for ASAP7, with one density
model, so the three SPEF files of a level hold the same extraction. The
corners share one interconnect, and only the cells vary with the corner.

``make handoff`` on run 043's final databases wrote 23 files and their
manifest, and both modes' constraints read back with the sources' figures
at every corner. On the final databases of run 036, the signed-off ones of
the RTL before the mends, it took 5.5 minutes on 8 threads from an empty
``build/handoff/`` (run 038). Earlier, it was run on the final databases of runs 023 and 024, with
the partition's views built first. It took 20 minutes on 4 threads beside
the top's sign-off run. On run 013's partition and run 019's top, from an
empty ``build/handoff/``, it had taken 15 minutes on 2 threads: 2.4 minutes
for the partition's views, 5.1 for the top's, 3.9 for the two modes'
constraints and 3.5 for their read-back. With every view up to date it
takes a few seconds, the manifest alone. Both modes'
constraints read back with the same worst slack and total negative slack
at every corner, and the top's GDS holds the same ``frl_lane`` as the
partition's. ``make handoff-broken`` failed the read-back on the hold
figures at all three corners, and the manifest on the damaged GDS, as it
must.

Pins
====

.. list-table:: Top pins
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN[35:0]``, each on the
       track of the partition pin that it feeds, with a straight 1 um stub
   * - east
     - M6
     - ``pix_clkN``, ``pix_rst_nN`` and ``vidN_*`` beside port N's SRAM
       pair (port 0 at y = 195.264 to 279.264 um, port 1 at 37.632 to
       121.632 um), with the clock and reset in the middle of the group
   * - north
     - M5
     - ``s_axi_*``, ``cfg_phase`` and ``cfg_clk_out``, from x = 169.026 um
       east
   * - south
     - M5
     - ``core_clk`` within 2 um east of x = 169.026 um, beside the
       partition column, then ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_clk``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``status_*`` and
       ``fsyn*``

The lane nets are kept from buffering and repair, so that the PHY's 60 ps
of input hold is not spent in the top's wire.

A partition has ``rx_clk``, ``rx_rst_n`` and ``rx_data[35:0]`` on its west
edge on M4, with the clock and reset in the middle of the data pins, and
all other pins on its east edge on M6, between its supply straps. The
partitions stack in one column along the west edge, lane 0 at the north,
all R0, at the south edges given in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 11 27 12 34

   * - Clock
     - Period
     - Source
     - Uncertainty (hold, setup)
     - Requirement
   * - ``core_clk``
     - 1.000 ns
     - chip PLL, south pin
     - 10 ps, 30 ps
     - enters beside the partition column
   * - ``cfg_clk``
     - 2.000 ns
     - divide-by-2 of ``core_clk`` in the block
     - 10 ps, 60 ps
     - leaves on ``cfg_clk_out``
   * - ``rx_clk0`` to ``rx_clk7``
     - 3.000 ns
     - PHY, west pins
     - 10 ps, 90 ps
     - asynchronous to every other clock
   * - ``pix_clk0``, ``pix_clk1``
     - 3.367 ns
     - fractional-N synthesizers, east pins
     - 10 ps, 101 ps
     - up to 297 MHz, asynchronous
   * - ``scan_clk``
     - 10.0 ns
     - tester, south pin
     - 10 ps, 300 ps
     - ``shift`` only

``core_clk`` reaches the partitions over a balanced spine and the top's own
registers over a tree that is delayed into the band of the partitions'
leaves. Flat timing on sign-off's netlists and SPEF of runs 025 and 026
measured 552.9 ps of insertion from the pin to the latest ``core_clk`` leaf
at SS (595 ps limit) and 115.5, 107.0 and 103.3 ps of skew through the
hierarchy at SS, TT and FF, over the 100 ps limit, since the top's own
registers arrive early and over 94.8 ps at SS (known limits below). Inside
the partition the insertion is 312.6 ps at SS and the skew 46.6 ps (run
025).

``cfg_clk`` is made in the block by dividing ``core_clk`` by two, and rises
with a ``core_clk`` rising edge. It runs while ``core_rst_n`` is asserted,
and restarts low in the cycle after the release, so one of its low phases
can last a core cycle longer. Its insertion is 393.7 ps at SS against
420 ps, and its registers lead the ``core_clk`` registers by 135.7, 96.5
and 71.0 ps at SS, TT and FF on the means (flat timing, run 026).

Fabric side of the AXI4-Lite port
---------------------------------

``cfg_clk_out`` is ``cfg_clk`` forwarded from the tree beside the AXI
slave's registers, so its edge at the pin follows those registers' clock.
The fabric must clock its side of the AXI4-Lite port from ``cfg_clk_out``.
Both sides then launch and capture on the same ``cfg_clk`` edge, and the
1.1 ns budgets hold at every corner. ``cfg_clk_out`` is loaded with 10 fF in
the constraints.

``cfg_phase`` toggles on every ``cfg_clk`` rising edge. It may be sampled
only with ``cfg_clk_out``, on which it alternates from one cycle to the
next, so the fabric can align a divider of its own to it. It must not be
sampled on ``core_clk``, because it is timed over the 2 ns ``cfg_clk``
cycle, and a ``core_clk`` sample can see a phase that differs by one core
cycle between corners.

The block raises no AXI ready while ``core_rst_n`` is asserted and for a
few ``cfg_clk`` cycles after its release. The fabric must hold its requests
until ready, as AXI4-Lite requires.

Resets
======

``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n7``, ``pix_rst_n0`` and
``pix_rst_n1`` are active low. Each may be asserted asynchronously, alone
or with others, in any order. Each is released through a two-stage
synchronizer in its own domain, so its clock must run while it is asserted,
and it must be held for at least four cycles of that clock. ``core_rst_n``
must be held for at least four cycles of the slowest clock that it resets,
``pix_clk0``, ``pix_clk1`` and every ``rx_clk`` included. ``core_rst`` at
every partition follows ``core_rst_n`` by 4 core cycles. No port accepts a
transfer while the logic behind it is in reset, and a transfer offered in
the first cycle after release is handled normally. The interface document
gives what each reset alone shows at the ports.

Port timing budgets
===================

Budgets are the part of the cycle given to the outside, with the driver and
load that the constraints assume at each port.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 22 20

   * - Ports
     - Clock
     - Budget
     - Counted from
     - Driver, load
   * - ``rx_data*``
     - ``rx_clkN``
     - input valid 1.35 ns after the edge, held 60 ps
     - ``rx_clkN`` at the pin
     - ``BUFx2``, 5 fF
   * - ``vid*``
     - ``pix_clkN``
     - output delay 1.68 ns, receiver hold 40 ps
     - mean clock arrival
     - ``BUFx2``, 5 fF
   * - ``s_axi_*``
     - ``cfg_clk``
     - input and output delay 1.1 ns
     - mean clock arrival
     - ``BUFx2``, 10 fF
   * - ``cfg_phase``
     - ``cfg_clk``
     - output delay 1.1 ns
     - mean clock arrival
     - ``BUFx2``, 10 fF
   * - ``fsyn*``, ``status_*``
     - ``core_clk``
     - output delay 0.4 ns
     - mean clock arrival
     - ``BUFx2``, 5 fF
   * - ``scan_in*``
     - ``core_clk``
     - input delay 0.5 ns in ``func``
     - mean clock arrival
     - ``BUFx2``
   * - every port
     - ``scan_clk``
     - 3 ns of the 10 ns cycle in ``shift``
     - mean clock arrival
     - as in ``func``

The lane inputs are counted from ``rx_clkN`` at the pin, because the PHY
launches on the same clock that it sends to the block. The capture register
sits at the west pins and ``rx_clk`` is kept short inside the partition, so
that the 60 ps hold window and the elastic buffer's own hold window are met
with few hold buffers.

"Mean clock arrival" is the mean arrival of the clock at the block's
registers of that clock. The flat constraints name the register nearest that
mean as the reference pin.

Partition port budgets
----------------------

The partition is timed on its own against budgets at its pins, which the
top's paths to and from those pins must meet. Every port is driven by a
``BUFx2`` and loads 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 10 24 18 24

   * - Ports
     - Mode
     - Budget (max, min)
     - Counted from
     - Reason
   * - ``rx_data``
     - ``func``
     - input 1,400 ps, 60 ps
     - ``rx_clk`` at the pin
     - the top's 1,350 ps and 60 ps, plus up to 50 ps for its wire, with no
       hold credit for the wire
   * - core-clock inputs and outputs
     - ``func``
     - 500 ps, 0 ps
     - mean ``core_clk`` arrival
     - both ends are leaves of the same 595 ps tree, so the period is
       split evenly
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``func``
     - 1,500 ps, 0 ps
     - mean ``rx_clk`` arrival
     - the rx chain, half the ``rx_clk`` period
   * - ``scan_in[3:1]``, ``scan_out[3:1]``
     - ``func``
     - 500 ps, 0 ps
     - mean ``core_clk`` arrival
     - the core chains, split as the other core-clock ports
   * - every port
     - ``shift``
     - 3,000 ps, 0 ps
     - mean ``scan_clk`` arrival
     - 3 ns of the 10 ns cycle on each side of the partition

The lane inputs have no hold credit for the top's wire, so the top's
``rx_clk`` wire to a partition must be no longer, in delay, than its
shortest ``rx_data`` wire to that partition. The top meets this with pins
opposite the partition pins and stubs that repair may not touch.

Timing exceptions
=================

Paths between asynchronous clocks get a maximum delay with clock latency
ignored and no hold check. One core period keeps the bits of a Gray pointer
within one update of each other. ``core_clk`` and ``cfg_clk`` are timed
together and have no exception. Each exception carries its reason as a
comment in the flat constraints as well.

.. list-table:: ``frlrx``
   :header-rows: 1
   :widths: 40 18 42

   * - Path
     - Exception
     - Reason
   * - from ``core_rst_n`` and ``pix_rst_n*``
     - max 1,000 ps, no hold
     - asynchronous, reach only reset synchronizers
   * - to ``u_lane*/rx_rst_n``
     - max 500 ps, no hold
     - wired straight to the partition beside its pin, whose own
       constraints bound the rest
   * - ``core_clk`` to ``pix_clk*`` and back
     - max 1,000 ps, no hold
     - pixel FIFO Gray pointers and entries, the underflow toggle, the
       locked and running levels, and the timing handover (its ready and
       acknowledgement, and the core copy of the timing registers)
   * - ``cfg_clk`` to ``pix_clk*``
     - max 2,000 ps, no hold
     - the only such paths are lockup latches on ``cfg_clk`` that hand a
       scan chain over to a pixel tree, which feed scan inputs alone
   * - ``rx_clk*`` to ``scan_out*``
     - max 2,000 ps, no hold
     - each chain ends on a partition's rx chain and nothing samples
       ``scan_out`` in ``func``
   * - ``core_clk`` to ``u_lane*/scan_in[0]``
     - max 1,000 ps, no hold
     - the last lockup latch of a chain, on ``core_clk``, feeds the
       partition's rx chain with scan data only

.. list-table:: ``frl_lane``
   :header-rows: 1
   :widths: 40 18 42

   * - Path
     - Exception
     - Reason
   * - from ``rx_rst_n``
     - max 1,000 ps, no hold
     - asynchronous, reaches only the rx reset synchronizer
   * - ``rx_clk`` to ``core_clk`` and back
     - max 1,000 ps, no hold
     - Gray pointers, reset and status synchronizers and the counter
       handshake

Case analysis sets ``test_mode`` and ``scan_en`` to 0 in ``func`` and 1 in
``shift``. At the top, ``scan_clk`` is held low in ``func`` because it also
runs straight to the partitions' root muxes, which the partition views do
not show, and the ``rx_clk`` ports are held low in ``shift`` because the
partitions' own root muxes deselect them.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Pin
     - ``func``
     - ``shift``
     - Note
   * - ``test_mode``
     - 0
     - 1
     - static, selects ``scan_clk`` at every clock root
   * - ``scan_en``
     - 0
     - 1
     - also opens every clock gate
   * - ``scan_clk``
     - may stop
     - 100 MHz
     -
   * - ``scan_in[7:0]``
     - ignored
     - chain inputs
     -
   * - ``scan_out[7:0]``
     - unspecified
     - chain outputs
     - tied low in RTL, driven after stitching

The block has eight chains. Chain N runs through an eighth of the top's own
scan flops, grouped by clock, then partition N's three core chains, a
lockup latch on ``core_clk``, and partition N's rx chain to
``scan_out[N]``. Every hop between two clock trees has a ``DLLx1`` lockup
latch. As stitched on the top of run 026 each chain holds 2,932 or 2,933
flops and 3 to 5 lockup latches, 29 in all, and the partition's chains hold
355 (rx), 569, 570 and 570 flops. Only shift is timed. No capture mode is
defined.

Power
=====

The top carries VDD and VSS on M8 and M9 straps, 1.6 um wide at a 10.8 um
pitch, with M9 as its supply pins, and the chip's grid connects to them.
Below them the top has M7 straps of 0.544 um, M6 and M5 straps at a 5.4 um
pitch and M1 and M2 rails. The partitions' supply pins are their M6 straps,
0.288 um wide at a 5.4 um pitch across the full width, which the top joins
from M7. The SRAMs have their supply pins on M4.

The drop analysis of the top assumes that the chip's flip-chip bumps land
on the top's M9 straps, with 16 um pads on a 40 um grid for each rail. The
VDD pads are centred from (20, 20) um of the top's origin, and the VSS pads
are offset by half a pitch in both axes. ``scripts/power_sources.py`` writes these feed
points into ``signoff/frlrx.power.toml``. A chip with a coarser bump grid
must repeat the analysis with its own pads.

.. list-table::
   :header-rows: 1
   :widths: 28 22 28 22

   * - Figure
     - Limit
     - Measured
     - Run
   * - static IR drop, partition
     - 1% (7 mV)
     - 0.53% on VDD (3.7 mV), 0.49% on VSS
     - 025, sign-off
   * - static IR drop, top
     - 2% (14 mV)
     - 1.81% (12.7 mV)
     - 026, sign-off
   * - power at TT on the workload, partition
     -
     - 17.75 mW
     - 025, sign-off
   * - power at TT on the workload, block
     -
     - 187.0 mW, with each partition at its 17.75 mW
     - 026, sign-off

The static drop limit of 3% per rail of the kit's 0.7 V nominal supply is
shared between the levels, because their drops add. A partition has 1% and
the top 2%. The chip's own drop to the top's M9 straps is outside
that budget. IR analysis uses 2 mW for each ``fakeregfile_64x64``, 3 mW for
each ``fakeregfile_128x64`` and 6 mW for each ``fakeram_256x128``, and the
activity of the testbench's sustained workload for the standard cells.

The top's sign-off counts each partition at the power of its own run, since
its timing views carry no power, so the block's 187.0 mW at TT on the
workload adds figures of two runs and is an estimate.

Hold buffers
============

Hold buffers may take 8% of the standard-cell area in a partition and 10%
at the top. ``scripts/hold_buffers.py`` measures the share and splits the
buffers by the cause of the paths they sit on, read from the timing graph
with the functional constraints: the clocks of the data through each
buffer, the start points of its fan-in, the end points of its fan-out and
the tree that each register hangs from. A buffer on paths of several causes
is counted once, under the first of them in the table, and no buffer had
more than one cause on these databases. The table comes from the script
on the signed-off partition of run 025 and the top of run 026, both after
their ECOs.

.. list-table:: Hold buffers by cause, partition (run 025) and top (run 026), after their ECOs
   :header-rows: 1
   :widths: 40 16 14 16 14

   * - Cause
     - ``frl_lane`` cells
     - share of cell area
     - ``frlrx`` cells
     - share of cell area
   * - lane inputs into the elastic buffer
     - 360
     - 0.92%
     - 287
     - 0.58%
   * - ``core_clk`` across the partition boundary
     - 221
     - 0.55%
     - 452
     - 0.65%
   * - ``cfg_clk`` / ``core_clk`` hops
     - 0
     - 0.00%
     - 773
     - 1.12%
   * - scan hops between trees in ``shift``
     - 10
     - 0.03%
     - 27
     - 0.04%
   * - others: scan inputs within one tree
     - 652
     - 1.81%
     - 1,082
     - 1.59%
   * - others: data within one tree
     - 21
     - 0.06%
     - 1,831
     - 2.75%
   * - others: SRAM inputs
     - 117
     - 0.30%
     - 790
     - 1.15%
   * - others: output ports
     - 0
     - 0.00%
     - 394
     - 0.57%
   * - others: input ports
     - 1
     - 0.00%
     - 193
     - 0.31%
   * - others: data between two trees
     - 61
     - 0.15%
     - 70
     - 0.10%
   * - all
     - 1,443 (111.8 um2)
     - 3.82%
     - 5,899 (446.3 um2)
     - 8.85%
   * - budget
     -
     - 8%
     -
     - 10%

In the partition the lane inputs are the ``rx_data`` pins into the capture
register and the elastic buffer's write port, and the scan hops are the
``scan_in`` pins, which the top drives from other trees. At the top the lane
inputs are the ``rx_data`` pins of the partitions in ``shift``, where the
ECO may delay them behind their port buffers, and the scan hops are the
``scan_in`` ports into the first flop of each chain. The top's boundary
buffers sit on the partitions' outputs into its ``core_clk`` registers (lane
data and the register read bus), the ``cfg_clk`` / ``core_clk`` hops are the
register bridge and the frequency steering's settings from the register
file, the input ports are the AXI4-Lite inputs and the output ports the
video outputs. Data between two trees covers paths whose start and end
points hang from different clocks, mostly the crossings between rx and core
clocks in the partition. The top's tree stage repaired hold with BUFx2 only
(5,340 cells), and its ECO added 559 HB4xp67 delay cells, which give about
twice a BUFx2's delay for their area.

Correction latency
==================

The first corrected character of a code word must reach the partition's
east edge within 16 core cycles of the last word of its character block
leaving the elastic buffer. The testbench measures it at the pins of a copy
of each lane in its ``latency`` run and reports the largest value as
``FIGURE rs_latency_cycles``. It is 12 cycles on the RTL and on the
partition's synthesized and final netlists.

Frequency words
===============

``fsynN_word`` is registered on ``core_clk`` and is valid in the cycle that
``fsynN_load`` is high. The synthesizer must raise its frequency as the word
rises. Software sets ``FSYN_NOMINAL`` to the synthesizer's word for the
nominal pixel clock, and the reset value is 0x40000000. The word changes at
most once every 1,024 core cycles while steering, and returns to
``FSYN_NOMINAL`` while the port is down or its pixel reset is asserted.

Known limits and estimates
==========================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Limit
   * - SRAM timing
     - The kit's SRAM models have a typical corner only. Paths through the
       elastic buffer, the block buffer and the rate-buffer SRAMs are timed
       at SS and FF on the typical model with a 10% derate each way, so
       those arcs of every Liberty view, and the top's timing figures on
       such paths, are estimates.
   * - top Liberty view
     - The timing-model writer relates arcs only to clocks defined on
       ports. ``cfg_clk`` is generated inside the block, so the views give
       ``s_axi_*`` and ``cfg_phase`` arcs on ``scan_clk`` only, and
       ``cfg_clk_out`` an arc from itself. Ports that several clocks capture
       (``core_rst_n``, ``pix_rst_n0``, ``scan_en``) get their check against
       one of those clocks, and which one can differ from one run of the
       writer to the next, as two runs on the same database showed. These
       ports must be timed with the flat constraints on the top's netlist
       and SPEF, as sign-off does. The partition's views were the same byte
       for byte in every run.
   * - SPEF
     - One extraction serves every corner, as described above.
   * - SRAM layout
     - The kit's SRAMs have no layout, so their cells in both GDS files are
       empty. The chip must place real macros of the same outline and pins.
   * - flat timing
     - Flat timing of run 026 on sign-off's netlists and SPEF misses hold
       in ``shift`` inside the partitions between their rx and core trees
       (-25.2, -44.4 and -59.5 ps at SS, TT and FF) and in ``func`` at FF
       on a ``scan_out`` path into a lockup latch (-9.1 ps), and reads
       ``core_clk`` skew of 115.5 ps through the hierarchy and 94.8 ps at
       the top's own registers at SS. Sign-off, which times the partitions
       by their views, reads hold of at least +1.2 ps at every corner in
       both modes. Those flat figures were read with the top's parasitics
       in place of the partitions' part of every net across a partition's
       edge. Read correctly, run 028's top after its ECO's repair sessions
       and before its last route passes hold in ``func`` (+1.6 ps at FF)
       and misses hold in ``shift`` at FF (-8.1 ps) and ``core_clk`` skew
       through the hierarchy (126.1 ps at SS). On run 030, built after the
       release with the top's registers moved into the partitions' band,
       flat timing passes every figure but ``shift`` hold at FF, -0.8 ps
       inside ``u_lane0`` between its rx and core trees. On runs 032 and
       036, with the ``scan_clk`` ports aligned again after the ECO's last
       route and hold repaired in ``shift`` after that, flat timing passes
       every figure at every corner, with hold of +6.2 ps in ``shift`` and
       +3.2 ps in ``func`` at FF. Sign-off's reading of the lane inputs into
       ``u_lane1`` in ``shift`` at FF, through the partition's fast view,
       was at least 9.5 ps worse than flat timing's on run 031, and the
       top's repair follows the view.
       Until run 043, flat timing read the stock ICG models and left every
       register behind a clock gate unclocked in ``shift``. On run 043,
       read with them, it passes every figure but hold at FF, -0.9 ps in
       both modes from ``lane_reg_req_q[3]`` into ``u_lane3``, where
       sign-off reads at least +5.3 ps.
   * - output reference in ``shift``
     - In ``shift`` every port delay counts from the ``scan_clk`` register
       nearest the registers' mean arrival. On the top's database with the
       partitions' views that register is a top register, and the
       hand-off constraints name it. Read flat, with the partitions'
       registers among them, the register at the mean arrives 30.0 ps later
       at FF (run 042). The top's ECO keeps 36 ps of hold at every output in
       ``shift`` at FF, so that both readings pass (flat +7.3 ps or more on
       run 043).
   * - partition clock ports in ``shift``
     - The partition is signed off with a BUFx2 driving each clock port,
       under which its ``scan_clk`` edge reaches its first load ahead of
       the ``core_clk`` edge by the lead that its views give in
       ``frl_lane_CORNER.clock_ports`` (14.7, 21.5 and 33.5 ps at FF, TT
       and SS on run 028). Whoever drives the partition must deliver
       ``scan_clk`` with that lead, as the top's alignment aims to, and the
       partition keeps 33, 37 and 45 ps of hold
       between its rx and core trees for the derates of two clock paths
       that share nothing below the chip's ``scan_clk``.
   * - hand-off constraints' timing
     - The read-back of the top's flat constraints loads all three corners
       in one session, where a divided clock's latency mixes the corners,
       and reads ``func`` hold of -18.4 and -4.4 ps at SS and TT on run
       026, and -35.1 and -10.5 ps on run 038 (run 036's databases).
       Sign-off, one corner a session, reads +24.3 and +12.7 ps on run 026
       and +8.1 and +6.6 ps on run 037.
   * - ``cfg_clk`` lead
     - 135.7, 96.5 and 71.0 ps at SS, TT and FF (run 026), 150.8, 108.0
       and 80.3 ps on run 030, and 150.0, 107.4 and 80.0 ps on run 036.
       The lead is what the two trees' limits leave, not a target, and it
       shrinks with the delays. The hops' hold
       passes at every corner in sign-off (runs 026 and 037).
   * - top IR drop and power
     - The top's drop takes the partitions' and SRAMs' power as estimates,
       and the block's total power above adds two runs.
