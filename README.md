# Padang-FRLRX

Padang-FRLRX is the HDMI 2.1 FRL receive link layer of a two-port TV SoC, built in ASAP7 at a 1.0 GHz core
clock. Eight hardened lane partitions (`frl_lane`) align, deskew, decode and Reed-Solomon correct the characters of
eight 12 Gbps lanes, and the top (`frlrx`) merges each port's four lanes, parses super-blocks, buffers active video
in four 256x128 SRAMs and regenerates 4:4:4 timing at four pixels per pixel clock. Registers sit behind AXI4-Lite.
The design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and chip integration in [doc/integration.rst](doc/integration.rst).

![routed top](runs/024-frlrx-routed.png)

The picture shows the routed top of run 024 after its ECO: the eight partitions in the west column, the
port-buffer strip along the west edge, and the two rate-buffer SRAM pairs in the east region.

**The design is not signed off.** The partition is signed off: rebuilt from its sources on an empty build
folder, through its ECO and last route, its whole sign-off run is SIGNOFF PASS (run 025, sign-off on
commit b2b4e2f; setup +149.1 ps at SS, hold +8.5 ps at FF), and its own scripts pass (skew 46.6 ps of its 60 ps
share at SS, insertion 312.6 ps of 350 ps, hold buffers 3.82%, scan shift of its four chains). The top was rebuilt
on the routed partition's views with its `scan_clk` pins on a spine of their own (run 026): routed with no marker,
setup +122.7 ps at SS in the flow's report before its ECO, its ECO running when this was written. Flat timing on
its fourth ECO session met func hold at SS and TT (+21.7 / +8.3 ps) and missed it at FF by 2.8 ps, missed shift hold
inside the partitions by 31.9 to 65.9 ps (the views lump a partition's `scan_clk` pin wire into 28.45 fF, so pins
aligned by the views are 60 ps apart in the netlist), and read `core_clk` skew through the hierarchy at 122.2 ps
against 100 ps (the top's pixel FIFO entries early). The top's
sign-off figures below are those of run 024, whose databases went with the machine that held them: 26 of
sign-off's checks passed, and the whole run was SIGNOFF FAIL on 137 corner-spacing markers that the ECO's routing
against held wires left, since the last plain route stopped on a pin without access (DRT-1231); 7 clock pins had
62.9 ps of slew at TT against 60 ps. Flat timing across the hierarchy on run 024 missed hold in `shift` inside a
partition (up to 108 ps, where the top delivered a partition's `scan_clk` and `core_clk` pins apart; run 026's
tree puts them within 1.2 ps at its tree stage) and in func at the partition boundary at TT and FF (the partition's
views read its outputs' shortest paths 3 to 25 ps long; the top's ECO now reads minimum-delay views for hold).
`make signoff` was started on an empty build folder (commit 2184252) and stopped at the top's floorplan on a
parallel-make fault that is now mended; its stages were then run on by their own targets (runs 025 and 026). The
open items, each with its figure and cause, are in [signoff/pending](signoff/pending).

RTL freeze is declared on the RTL of commit 5fa8db8, which `rtl/` has kept since. The whole sign-off runs of both
levels called for no change to the RTL: every miss since has been one of layout, clock structure, hold repair or
sign-off configuration. The top's logic checks on its final netlist (structure, crossings, equivalence, the
comparison with the RTL, gate-level simulation, coverage and mutants) pass in its whole run 024. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Figures from the testbench come from the whole sign-off runs 023 and 024; layout figures name their run in [runs/](runs/runs.csv). Figures at global route rest on
estimated parasitics and are marked as estimates. The top's sign-off figures time each partition by its Liberty view,
and paths that touch a rate-buffer SRAM by its typical-only view, so those paths are estimates too; flat timing reads
both levels' netlists and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane rate | at least 12 Gbps | 12.003 Gbps | testbench `workload` |
| Port pixel rate | at least 1,188 Mpixel/s | 1,188.001 Mpixel/s | testbench `workload` |
| Correction latency | at most 16 core cycles | 12 cycles, measured by the testbench at the pins of a copy of each lane, on the RTL (sign-off's bench check) and on the partition's synthesized and final netlists (sign-off's gatesim, `synth/test=latency` and `final/test=latency`) | testbench `latency`, run 025 (sign-off on commit b2b4e2f) |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 with the partition's pin bench | run 025 |
| Mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | run 024 |
| Setup at SS, partition | no negative slack | +149.1 ps (sign-off) | run 025 |
| Hold at SS / TT / FF, partition, func | no negative slack | +14.5 / +13.5 / +8.5 ps (sign-off) | run 025 |
| Hold at SS / TT / FF, partition, shift | no negative slack | +14.5 / +13.5 / +8.5 ps (sign-off) | run 025 |
| Setup at SS, top | no negative slack | +26.1 ps in func (sign-off), +33.0 ps by flat timing | run 024 |
| Hold, top | no negative slack | func +17.7 / +8.4 / +1.3 ps, shift +14.0 / +13.1 / +1.3 ps at SS / TT / FF (sign-off, partitions by their views); flat timing: func +2.0 / -7.8 / -23.3 ps, shift -80.5 / -98.0 / -108.0 ps inside `u_lane4` | run 024 |
| Hold buffers, partition | at most 8% of cell area | 3.82% (1,443 cells, 111.8 um2) | run 025 |
| Hold buffers, top | at most 10% of cell area | 9.90% (6,527 cells, 504.1 um2: 5,556 BUFx2 before the ECO and 971 HB4xp67 delay cells in it) | run 024 |
| core_clk skew inside the partition | 60 ps share (80 ps per domain) | 46.6 ps at SS, 43.3 at TT, 45.8 at FF | run 025 |
| core_clk insertion inside the partition | at most 350 ps | 312.6 ps at SS, 243.8 at TT, 206.1 at FF | run 025 |
| Insertion top pin to leaf, skew through the hierarchy | 595 ps, 100 ps | 545.9 ps and 74.8 ps at SS (73.8 at TT, 75.3 at FF), flat timing on sign-off's netlists and SPEF | run 024 |
| cfg_clk insertion | at most 420 ps, leading core_clk by 100 to 150 ps as planned | 385.9 ps at SS (34.1 ps to spare), leading by 134.1 / 94.0 / 67.8 ps at SS / TT / FF on the means (flat timing); the hops' hold passes at every corner (sign-off) | run 024 |
| SLVT share of cells | at most 28% | 11.0% partition, 4.2% top | run 025, run 024 |
| Utilization | 54% partition, 52% top | partition 53.5% (floorplan check), top 50.9% (floorplan check, core less the partitions) | run 025, run 024 |
| Top channels | at most 12 um | 12.000 um access strips, 9.059 um gaps, 2.430 um port-buffer strip | run 024 |
| Static IR drop | 1% partition, 2% top | partition 0.53% on VDD and 0.49% on VSS; top 1.81% (sign-off, with the partitions' and SRAMs' power as estimates) | run 025, run 024 |
| Routing layers | partition M1 to M6, top to M7 | partition M2 to M6 signals, M1 to M6 supply; top M2 to M7 signals, supply to M9 | run 025, run 024 |

Hold buffers by cause (`scripts/hold_buffers.py`; partition after its ECO, run 025; top after its ECO, run 024):

| Cause | Partition | Top |
|---|---|---|
| lane inputs into the elastic buffer | 360 | 36 |
| core_clk across the partition boundary | 221 | 915 |
| cfg_clk / core_clk hops | 0 | 925 |
| scan hops between trees in shift | 10 | 31 |
| data between two trees (mostly the pixel FIFOs' entries in shift at the top) | 61 | 885 |
| others (scan inputs and data within one tree, SRAM inputs, ports) | 791 | 3,735 |
| all, share of cell area (budget) | 1,443, 3.82% (8%) | 6,527, 9.90% (10%) |

Open items, each with its figure and cause, are in [signoff/pending](signoff/pending).

## Using the repository

Tools: the `signoff` command (the project's sign-off, installed on the machine), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11.
Only the ASAP7 platform of OpenROAD-flow-scripts is used.

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both levels and the unit tests of the mutant
survivors, takes both levels through global placement and holds them to the floorplan and scan targets, runs
sign-off's early constraint checks on both placed levels, and runs the project's own checks, each once on a bad
input that must fail. The steps run side by side (`make -j 6`), each with its log in `build/ci/`, and a summary at
the end fails the run on any step that failed or did not run. A clean clone with an empty HOME passed in 23 minutes
on commit 2184252 and in 34 minutes on commit 6ad5542, each beside the flow's runs on the same machine (load
average about 10), against 75 minutes for the serial CI before it.

| Command | Result |
|---|---|
| `make frl_lane-place`, `make frlrx-place` | a level through global placement, under `build/flow/` |
| `make frl_lane-finish` | the partition to GDS |
| `make frl_lane-views` | the partition after its ECO, and its hand-off views (Liberty per corner, LEF, netlist, SPEF, GDS) |
| `make frlrx-eco frlrx_partition=build/flow/frl_lane/views` | the top on the partition's hand-off views, to GDS with its ECO |
| `make frl_lane-scan-shift`, `make frlrx-scan-shift` | the scan shift simulation of a level's chains |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the project's scripts |
| `make handoff` | the hand-off views of both levels from their final databases, with a manifest (`make handoff-broken` shows its checks failing) |
| `make -C tests/unit survivors survivors-mutated` | the unit tests that kill the mutant survivors, on the RTL and on each mutated copy |

`make signoff` has not yet run end to end: started on an empty build folder (run 025), it stopped at the top's
floorplan on a parallel-make fault that is mended, and its stages were run on by their own targets. On this
machine, with the partition's ECO and the top's stages side by side (runs 025 and 026): the partition from its
sources to routed views about 1 hour (detailed route 29 minutes), its ECO 50 minutes and last route 29 minutes,
its whole sign-off run 40 minutes at 4 cores; the top through its tree with hold repair about 45 minutes, its
detailed route 89 minutes, its ECO's twelve sessions about 55 minutes; the top's last route and whole sign-off run
(50 minutes on run 024) and `make handoff` (20 minutes on run 024) had not run on this build.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `lane/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and vector generator |
| `tests/` | generated vectors (`cases/`), unit tests, the four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow on OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the design review |
