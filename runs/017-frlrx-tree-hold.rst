017 frlrx: a tree that needs half the hold buffers
=================================================

Run 015 ended its hold repair at the resizer's buffer limit with 9,912 hold buffers (13.7% of
cell area, against 10%). This run rebuilt the top from its floorplan on the same partition views
(run 013's, ``frlrx_partition=build/flow/frl_lane/views``) with four changes to the tree and the
chains, each aimed at a group of misses read from the tree of run 015 before repair.

Diagnosis
---------

The deficits were read on the saved tree before repair (``4_0_tree.odb``) with sign-off's own
constraints of each mode, at FF with placement parasitics, grouped by the modules at either end:

.. list-table::
   :header-rows: 1

   * - Group (tree of run 015)
     - Endpoints
     - Deficit (ns)
     - Worst (ps)
   * - rate-buffer SRAM write data, port 0 and port 1 (func)
     - 244 and 243
     - 19.0 and 6.5
     - -85 and -45
   * - pixel FIFO scan inputs, port 1 and port 0 (func)
     - 608 and 627
     - 7.2 and 6.8
     - -41 and -32
   * - ``cfg_clk`` registers to other trees and to ports (shift)
     - 326
     - 34.7
     - -178
   * - all, func and shift
     - 3,073 and 474
     - 63.5 and 37.8
     -

The SRAMs' clock buffer hung from a leaf 96 ps after the write-data registers, which sit on an
early gated branch, against the SRAM's 50 ps hold window. The pixel FIFO's eight entries are
gated branches whose flops are interleaved, and the chains, in plain strip order, hopped between
branches 34 ps apart at almost every flop. In shift, ``scan_clk`` reached the ``cfg_clk`` mux
without the divider's delay, and the pixel muxes and the partitions' ``scan_clk`` pins over a
chain of 15 small buffers that the clock net repair had made, so the trees were up to 200 ps
apart, and every functional path between two trees is timed in shift::

    u_reg_file  n=499 mean 204.7   u_bridge n=97 mean 380.4   (shift, FF, ps)
    u_lane7/scan_clk 21.6          u_lane0/scan_clk 219.2     u_lane*/core_clk 183

Fixes
-----

#. ``tree_repair.tcl``: each rate-buffer SRAM's clock buffer climbs the tree until the SRAM's
   clock is no more than 10 ps after its earliest input register (port 0 one level, port 1
   none).
#. ``tree_repair.tcl``: the scan input of the ``cfg_clk`` and pixel muxes, and each
   partition's ``scan_clk`` pin, get a delay chain sized with ``test_mode`` at 1 until their
   registers or pin arrive with the core tree.
#. ``scan_stitch.tcl``: within a band and a clock, the chain visits each gated branch whole,
   the nearest next.
#. ``tree_repair.tcl``: the shift repair holds the rx clocks low, as sign-off's shift
   constraints do.

Results
-------

From the tree report and the chain sizing (SS, placement parasitics)::

    [INFO FLW-0968] u_port0.u_rate_buffer.u_bank0.u_macro: clock buffer 1 levels up, arrival 509.3 ps, earliest input register 509.8 ps
    [INFO FLW-0964] cfg_clk_scan_leg: 9 delay buffers, registers' mean arrival 556.1 ps for a target of 557.6 ps
    [INFO FLW-0964] pix_clk0_scan_leg: 0 delay buffers, registers' mean arrival 714.5 ps for a target of 557.6 ps
    [INFO FLW-0964] u_lane0_scan_clk: 0 delay buffers, registers' mean arrival 441.5 ps for a target of 305.4 ps
    [INFO FLW-0964] u_lane7_scan_clk: 9 delay buffers, registers' mean arrival 307.7 ps for a target of 305.6 ps
    [INFO FLW-0945] core_clk registers        5788 sinks, arrival   36.3 to  596.8 ps, mean  544.8 ps
    [INFO FLW-0945] cfg_clk registers          596 sinks, arrival  438.3 to  486.2 ps, mean  456.9 ps

The pixel mux of port 0 and the partition pins of lanes 0 to 2 stayed later than their targets,
since a chain can only add delay: the long ``scan_clk`` chain still reaches them 356 ps and 280
to 330 ps after the pin.

.. list-table::
   :header-rows: 1

   * - Measure (sign-off constraints, FF)
     - Run 015
     - Run 017
   * - func misses before repair
     - 3,073 (63.5 ns)
     - 1,304 (27.4 ns)
   * - shift misses before repair
     - 474 (37.8 ns)
     - 241 (5.0 ns)
   * - hold buffers inserted, func and shift
     - 6,344 (stopped, RSZ-0060) and 3,568
     - 4,095 (+10 ps) and 448
   * - hold buffers at global route
     - 9,912 cells, 13.7%
     - 4,543 cells, 331 um2, 6.8%
   * - func misses after global route
     - not measured
     - 223 (5.6 ns), worst -36 ps
   * - shift misses after global route
     - not measured
     - 7 (0.1 ns), worst -45 ps

The remaining functional misses are ``cfg_clk`` to ``core_clk`` hops (the register file into
the frequency steering, the AXI slave into the bridge) that the flow's repair had closed on its
merged constraints; sign-off's functional constraints see them 35 ps short. The shift repair
still stopped on the partitions' ``rx_data`` pins (RSZ-0064, -393 ps), which neither sign-off's
shift constraints nor the same constraints read again on the globally routed database time:
that difference was not traced.

Global route found no overflow (291,814 um). On the flow's merged constraints, setup stood at
-282 ps (TNS -754 ps), on one path type: ``scan_in[1]`` into the first flop of chain 1, a
``pix_clk0`` flop, which makes it a ``core_clk`` to ``pix_clk0`` crossing with a 1 ns bound
that the port's own 500 ps input delay on the core tree's mean arrival already nearly uses. 21
pins exceed the 320 ps slew limit, led by the divider's scan input (425 ps); the ECO repairs
slew. Own checks on the globally routed database: hold buffers 6.8% (PASS against 10%), SLVT
4.4% (PASS), floorplan and chains PASS (2,932 to 2,933 flops a chain).

Next: chains start on ``core_clk`` (the ``scan_in`` crossing), and ``scan_clk`` gets a trunk of
strong repeaters, so that port 0's pixel mux and the northern partitions are no longer later
than the core tree in shift.
