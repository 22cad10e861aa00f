# Padang-FRLRX

Padang-FRLRX is the HDMI 2.1 FRL receive link layer of a two-port TV SoC, built in ASAP7 at a 1.0 GHz core
clock. Eight hardened lane partitions (`frl_lane`) align, deskew, decode and Reed-Solomon correct the characters of
eight 12 Gbps lanes, and the top (`frlrx`) merges each port's four lanes, parses super-blocks, buffers active video
in four 256x128 SRAMs and regenerates 4:4:4 timing at four pixels per pixel clock. Registers sit behind AXI4-Lite.
The design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and chip integration in [doc/integration.rst](doc/integration.rst).

![routed top](runs/029-frlrx-routed.png)

The picture shows the routed top of run 029 after its ECO: the eight partitions in the west column, the
port-buffer strip along the west edge, and the two rate-buffer SRAM pairs in the east region.

**Release 1.0 is not signed off.** Both levels pass their whole sign-off runs: the partition, rebuilt from its
sources on an empty build folder, is SIGNOFF PASS in run 025 (setup +149.1 ps at SS, hold +8.5 ps at FF), and the
top, built on the routed partition's views and taken through its ECO and a last plain route, is SIGNOFF PASS in run
026 (sign-off on commit 3d6e1d1; setup +36.5 ps at SS, hold +1.2 ps at FF, no routing or DRC marker, hold buffers 8.85% of cell area). The project's own scripts pass at both levels except flat timing across the hierarchy, which
misses three targets on run 026: hold in `shift` inside the partitions (-25.2 / -44.4 / -59.5 ps at SS / TT / FF,
between a partition's rx and core trees), hold in func at FF (-9.1 ps, a `scan_out` path into a lockup latch), and
`core_clk` skew (115.5 ps through the hierarchy against 100 ps, 94.8 ps at the top's own registers against 80 ps,
at SS). The causes are found: the partition is signed off with sign-off's BUFx2 driving its `scan_clk` port into a
150 um wire, the top's twin clock spines route tens of picoseconds apart after being aligned by estimate, and the
top's own tree leaves its north leaves latest. The planned `cfg_clk` lead of 100 to 150 ps holds at SS only. Each
item is in [signoff/pending](signoff/pending) with its figure, cause and attempts. Release 1.0's stages ran by
their own targets, over two sessions for runs 025 and 026; `make signoff` has since run end to end (run 029).

Release 1.0 is commit 7c425b5 (tag `release-1.0`), cut from the final databases of runs 025 and 026, from which
`make handoff` writes its views.

Run 029 is one `make signoff` from an empty build folder on commit 49cb724, end to end in about five hours
([runs/029-clean-checkout-signoff.rst](runs/029-clean-checkout-signoff.rst)). The partition is SIGNOFF PASS
(setup +188.0 ps, hold +7.5 ps). The top is SIGNOFF FAIL on two items: hold -0.3 ps at FF in `func` on one
endpoint, and two corner-spacing markers at one place on M2 and M3; setup +23.4 ps, hold buffers 7.19%. Flat
timing on its final databases passes `shift` hold at every corner (+0.1 ps at FF, from -59.5 ps on run 026) and
misses `core_clk` skew through the hierarchy (121.3 ps at SS against 100 ps), `func` setup at SS from
`scan_in[3]` (-21.8 ps, cause not yet read) and `func` hold at FF (-0.3 ps). The top's ECO now opens with a
session at SS that reads both `core_clk` bands flat and moves the top's own registers into the partitions' band
(commits 674feb2 and e49b55b); it has not run yet. Each miss is in [signoff/pending](signoff/pending).

Run 028 rebuilds both levels for the `shift` misses of flat timing. The partition keeps 33 / 37 / 45 ps of hold
(FF / TT / SS) between its rx and core trees, for the derates of two clock spines at the top that share no path
below the `scan_clk` pin, and is SIGNOFF PASS again (whole sign-off run with the repository at commit d33ea44:
setup +187.8 ps, hold +7.5 ps, hold buffers 3.81%). The top's ECO now opens with three sessions that bring each
partition's `scan_clk` port to the lead over its `core_clk` port that the partition's sign-off gives it, and then
repaired the top to +98.2 ps of setup at SS and +5.6 ps of hold at FF, partitions by their views. Run 028 also found
that flat timing had read the top's parasitics after the partitions', so that the top's replaced the partitions'
part of every net across a partition's edge. Every flat figure before it rests on that reading, run 026's above
included, and so did the alignment. Read correctly, the top's ECO database before its last route passes hold in
`func` (+11.7 / +8.8 / +1.6 ps at SS / TT / FF) and setup (+63.6 ps at SS), but misses hold in `shift` at FF by
8.1 ps (the `scan_clk` ports 12 to 19 ps too early at TT) and `core_clk` skew through the hierarchy (126.1 ps at
SS, the top's registers at the early end of the partitions' band). Started again with the mended reading, the ECO's
first two alignment sessions left every `scan_clk` port within 2.9 ps of its lead, and flat timing on that database
reads hold inside the partitions of +2.7 / +19.4 / +32.6 ps at FF / TT / SS before the top's hold repair. That ECO
had not ended when this was written, so the release figures above stand for the top
([runs/028-clock-port-alignment.rst](runs/028-clock-port-alignment.rst)).

RTL freeze is declared on the RTL of commit 5fa8db8, which `rtl/` has kept since. The whole sign-off runs of both
levels called for no change to the RTL: every miss since has been one of layout, clock structure, hold repair or
sign-off configuration. The top's logic checks on its final netlist (structure, crossings, equivalence, the
comparison with the RTL, gate-level simulation, coverage and mutants) pass in its whole run 026. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Figures from the testbench come from the whole sign-off runs 025 and 026; layout figures name their run in [runs/](runs/runs.csv). Figures at global route rest on
estimated parasitics and are marked as estimates. The top's sign-off figures time each partition by its Liberty view,
and paths that touch a rate-buffer SRAM by its typical-only view, so those paths are estimates too; flat timing reads
both levels' netlists and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane rate | at least 12 Gbps | 12.003 Gbps | testbench `workload` |
| Port pixel rate | at least 1,188 Mpixel/s | 1,188.001 Mpixel/s | testbench `workload` |
| Correction latency | at most 16 core cycles | 12 cycles, measured by the testbench at the pins of a copy of each lane, on the RTL (sign-off's bench check) and on the partition's synthesized and final netlists (sign-off's gatesim, `synth/test=latency` and `final/test=latency`) | testbench `latency`, run 025 (sign-off on commit b2b4e2f) |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 with the partition's pin bench | run 025 |
| Mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | run 026 |
| Setup at SS, partition | no negative slack | +187.8 ps (sign-off) | run 028 |
| Hold at SS / TT / FF, partition, func | no negative slack | +18.1 / +15.2 / +7.5 ps (flow's closure report on the final database); sign-off's worst hold over both modes and all corners +7.5 ps | run 028 |
| Hold at SS / TT / FF, partition, shift | no negative slack | +34.6 / +19.4 / +7.5 ps (flow's closure report); between its rx and core trees +35.2 ps at FF, at least +57.9 ps at TT | run 028 |
| Setup at SS, top | no negative slack | +36.5 ps in func (sign-off), +3.3 ps by flat timing | run 026 |
| Hold, top | no negative slack | func +24.3 / +12.7 / +1.2 ps, shift +17.1 / +10.3 / +1.2 ps at SS / TT / FF (sign-off, partitions by their views); flat timing: func +20.1 / +3.5 / -9.1 ps, shift -25.2 / -44.4 / -59.5 ps inside the partitions | run 026 |
| Hold buffers, partition | at most 8% of cell area | 3.81% (1,440 cells, 111.9 um2) | run 028 |
| Hold buffers, top | at most 10% of cell area | 8.85% (5,899 cells, 446.3 um2: 5,340 BUFx2 from the tree stage and 559 HB4xp67 delay cells from the ECO) | run 026 |
| core_clk skew inside the partition | 60 ps share (80 ps per domain) | 50.3 ps at SS, 46.8 at TT, 49.7 at FF | run 028 |
| core_clk insertion inside the partition | at most 350 ps | 316.9 ps at SS, 247.9 at TT, 209.8 at FF | run 028 |
| Insertion top pin to leaf, skew through the hierarchy | 595 ps, 100 ps | 552.9 ps and 115.5 ps at SS (107.0 at TT, 103.3 at FF), flat timing on sign-off's netlists and SPEF; the top's own registers 94.8 / 88.0 / 85.2 ps against 80 ps. Run 026's figures were read with the partitions' edge nets cut short. Run 028 before the top's last route, read correctly: 593.1 ps and 126.1 / 119.0 / 116.2 ps, the top's own registers 74.7 / 69.5 / 67.2 ps | run 026, run 028 |
| cfg_clk insertion | at most 420 ps, leading core_clk by 100 to 150 ps as planned | 393.7 ps at SS (26.3 ps to spare), leading by 135.7 / 96.5 / 71.0 ps at SS / TT / FF on the means (flat timing); the hops' hold passes at every corner (sign-off) | run 026 |
| SLVT share of cells | at most 28% | 11.0% partition, 4.3% top | run 028, run 026 |
| Utilization | 54% partition, 52% top | partition 53.6% (floorplan check), top 50.7% (floorplan check, core less the partitions) | run 028, run 026 |
| Top channels | at most 12 um | 12.000 um access strips, 9.059 um gaps, 2.430 um port-buffer strip | run 026 |
| Static IR drop | 1% partition, 2% top | partition 0.53% on VDD and 0.49% on VSS; top 1.81% (sign-off, with the partitions' and SRAMs' power as estimates) | run 025, run 026 |
| Routing layers | partition M1 to M6, top to M7 | partition M2 to M6 signals, M1 to M6 supply; top M2 to M7 signals, supply to M9 | run 025, run 026 |

Hold buffers by cause (`scripts/hold_buffers.py`; partition after its ECO, run 028; top after its ECO, run 026):

| Cause | Partition | Top |
|---|---|---|
| lane inputs into the elastic buffer | 362 | 287 |
| core_clk across the partition boundary | 221 | 452 |
| cfg_clk / core_clk hops | 0 | 773 |
| scan hops between trees in shift | 10 | 27 |
| data between two trees | 47 | 70 |
| others (scan inputs and data within one tree, SRAM inputs, ports) | 800 | 4,290 |
| all, share of cell area (budget) | 1,440, 3.81% (8%) | 5,899, 8.85% (10%) |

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

`make signoff` ran end to end in one go from an empty build folder in about five hours in run 029 (commit
49cb724, 09:12 to about 14:20 on an idle machine); run 025's start had stopped at the top's floorplan on a
parallel-make fault that is mended. On this machine, with the partition's ECO and the top's stages side by side (runs 025 and 026): the
partition from its sources to routed views about 1 hour (detailed route 29 minutes), its ECO 50 minutes and last
route 29 minutes, its whole sign-off run 40 minutes at 4 cores; the top through its tree with hold repair about 45
minutes, its detailed route 89 minutes, its ECO's twelve sessions about 55 minutes, its last route 91 minutes and
the session after it 6 minutes, its whole sign-off run 65 minutes at 6 cores and `make handoff` 16 minutes, each
beside other runs. The whole chain takes about 8 hours.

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
