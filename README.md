# Padang-FRLRX

Padang-FRLRX is the HDMI 2.1 FRL receive link layer of a two-port TV SoC, built in ASAP7 at a 1.0 GHz core
clock. Eight hardened lane partitions (`frl_lane`) align, deskew, decode and Reed-Solomon correct the characters of
eight 12 Gbps lanes, and the top (`frlrx`) merges each port's four lanes, parses super-blocks, buffers active video
in four 256x128 SRAMs and regenerates 4:4:4 timing at four pixels per pixel clock. Registers sit behind AXI4-Lite.
The design is specified in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and chip integration in [doc/integration.rst](doc/integration.rst).

![routed top](runs/044-frlrx-routed.png)

The picture shows the routed top of run 044 after its ECO: the eight partitions in the west column, the
port-buffer strip along the west edge, and the two rate-buffer SRAM pairs in the east region.

**Status.** The RTL was mended after sign-off (seven defects, below). **The design is not signed off on its
current RTL.** Run 044 ([runs/044-seventh-mend.rst](runs/044-seventh-mend.rst)), `make signoff` from an empty
build folder on the seventh mend (1a19be2, moved to 897d4b5, which changes only the bench, before any step read
the files it changes), built both levels. The partition gave SIGNOFF PASS (28 checks) and the top SIGNOFF PASS (29 checks, setup +43.4 ps, hold +3.7 ps). `make signoff`
failed on two project scripts of the top. In `shift` the ECO's margin at the partitions' inputs (013e3d3) put 60
hold buffers in front of partition inputs, 288 of the 290 it found short being port-fed `rx_data` pins, and the
floorplan check of the final database finds 58 cells other than taps and port buffers in the port-buffer strip,
such as `lane_hold_06880`. Flat timing reads `cfg_clk` insertion of 431.4 ps at SS against 420 ps. Flat hold and setup now
pass at every corner in both modes (hold +3.7 ps at FF), so run 043's flat miss is gone. Top utilization is 51.8%.
signoff/pending lists both misses. The last run with every project script passing but one is run 043
([runs/043-clean-signoff.rst](runs/043-clean-signoff.rst)) on d6368f3, the first six mends. Until run 043, flat timing read the stock ICG
models, which leave every register behind a clock gate unclocked in `shift`, so its `shift` figures of earlier
runs left those registers and the `vid*_data` outputs untimed. The route to run 043 is in runs 039 to 042: the
first five mends passed sign-off but missed utilization (53.5%, run 039), a wider top broke the die-area goal
(run 040, reverted), and a BUFx12 tree without dummy loads with HB delay cells for hold repair met utilization
(runs 041 and 042). The layout figures of runs 030 and 036 in the table below are those of the RTL before the
mends, which runs 036 and 037 signed off at both levels.

The hand-off views were written by `make handoff` from run 043's final databases, of the RTL before the seventh mend (23 files with their manifest,
both modes' constraints read back with the sources' figures at every corner). Release
1.0, commit 7c425b5, was cut from the final databases of runs 025 and 026, on which flat timing missed hold in
`shift` inside the partitions (-59.5 ps at FF), hold in `func` at FF and `core_clk` skew.

RTL freeze was declared on the RTL of commit 5fa8db8. Since then `rtl/` has changed only by seven mends, each in
a commit that names the testbench check it answers. The checks stand in the runs `video_registers`, `link_damage`
and `reset_rx_pix` with `+frame_start_wait`, which fail on the RTL before their mends and pass on the mended one: `UNDERFLOWS` after a
pixel reset (the underflow toggle is cleared by the core reset alone), a timing change while the port is stopped
(the timing generator runs each frame on its own copy of the timing registers, handed over from the core side), a
`FSYN_GAIN` write during an update (an update takes all its operands in its sample cycle), an 18-bit slip of a
lane (the lane relocks), a damaged SSB slot (a rejected slot that shows SSB still resets the descramblers), a
frame start that reaches the head of the pixel FIFO long before a stopped frame ends (a rate-buffer overflow
while it waits realigns the port at the next frame start), and a frame start that waits in a blank frame out of
step with the source, short of filling the buffer (the port realigns once the fill passes `RB_START` by 16
entries). The sixth check fails on 3c05dde and passes on ee46af8, the seventh fails on 96e8987 and passes on
1a19be2. Run 039 laid out both levels from the first five mends, runs 042 and 043 from the first six, and run
044 from all seven. No earlier ECO script or patch is left out of the new layout, since the ECO sessions of both
levels are stages of the flow. A later change to `rtl/` needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Figures from the testbench come from the whole sign-off runs 025 and 026 unless a row says otherwise; layout figures name their run in [runs/](runs/runs.csv). Figures at global route rest on
estimated parasitics and are marked as estimates. The top's sign-off figures time each partition by its Liberty view,
and paths that touch a rate-buffer SRAM by its typical-only view, so those paths are estimates too; flat timing reads
both levels' netlists and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane rate | at least 12 Gbps | 12.003 Gbps | testbench `workload` |
| Port pixel rate | at least 1,188 Mpixel/s | 1,188.001 Mpixel/s | testbench `workload` |
| Correction latency | at most 16 core cycles | 12 cycles, measured by the testbench at the pins of a copy of each lane, on the RTL (sign-off's bench check) and on the partition's synthesized and final netlists (sign-off's gatesim, `synth/test=latency` and `final/test=latency`) | testbench `latency`, run 039 (the partition's sign-off) |
| Mutants caught, partition | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 with the partition's pin bench, 28 of 30 and 15 of 20 by the testbench alone | sign-off's mutant check on the mended RTL (commit 5481c8c and the pin bench's `window` run) |
| Mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | sign-off's mutant check on the RTL of commit 1a19be2 with the bench of 897d4b5 (CI) |
| Setup at SS, partition | no negative slack | +146.8 ps (sign-off) | run 039 |
| Hold at SS / TT / FF, partition, func | no negative slack | +17.2 / +14.5 / +7.5 ps (flow's closure report on the final database); sign-off's worst hold over both modes and all corners +7.5 ps | run 030 |
| Hold at SS / TT / FF, partition, shift | no negative slack | +34.6 / +19.4 / +7.5 ps (flow's closure report) | run 030 |
| Setup at SS, top | no negative slack | +0.6 ps in func (sign-off), +0.6 ps by flat timing | run 043 |
| Hold, top | no negative slack | +5.3 ps, the worst over both modes and every corner (sign-off, partitions by their views); flat timing: func +9.4 / +8.0 / **-0.9 ps, missed**, shift +13.6 / +12.3 / **-0.9 ps, missed** at SS / TT / FF (`lane_reg_req_q[3]` into `u_lane3`) | run 043 |
| Hold buffers, partition | at most 8% of cell area | 3.54% (1,332 cells, 103.8 um2) | run 039 |
| Hold buffers, top | at most 10% of cell area | 7.09% (3,689 cells, 376.5 um2, HB4xp67 delay cells but one BUFx2); 9.03% on run 039 | run 043 |
| core_clk skew inside the partition | 60 ps share (80 ps per domain) | 49.0 ps at SS, 46.1 at TT, 48.7 at FF | run 030 |
| core_clk insertion inside the partition | at most 350 ps | 314.8 ps at SS, 246.3 at TT, 208.6 at FF | run 030 |
| Insertion top pin to leaf, skew through the hierarchy | 595 ps, 100 ps | 574.8 ps and 76.0 ps at SS (80.5 at TT, 85.4 at FF), flat timing on sign-off's netlists and SPEF; the top's own registers 76.0 / 63.0 / 55.8 ps against 80 ps | run 043 |
| cfg_clk insertion | at most 420 ps | 410.8 ps at SS (9.2 ps to spare), 331.2 at TT, 289.2 at FF (flat timing) | run 043 |
| SLVT share of cells | at most 28% | 11.5% partition, 4.1% top | run 043 |
| Utilization | 54% partition, 52% top | partition 53.6% (floorplan check on the final database); top 51.9% (floorplan check on the final database, core less the partitions), 53.5% on run 039 | run 043 |
| Top channels | at most 12 um | 12.000 um access strips, 9.059 um gaps, 2.430 um port-buffer strip | run 030 |
| Static IR drop | 1% partition, 2% top | partition 0.53% on VDD and 0.49% on VSS; top 1.81% (sign-off, with the partitions' and SRAMs' power as estimates) | run 025, run 026 |
| Routing layers | partition M1 to M6, top to M7 | partition M2 to M6 signals, M1 to M6 supply; top M2 to M7 signals, supply to M9 | run 030 |

Hold buffers by cause (`scripts/hold_buffers.py`, both levels after their ECO, the partition of run 030 and the top of run 036, whose figures repeat run 032's):

| Cause | Partition | Top |
|---|---|---|
| lane inputs into the elastic buffer | 362 | 280 |
| core_clk across the partition boundary | 221 | 268 |
| cfg_clk / core_clk hops | 0 | 941 |
| scan hops between trees in shift | 10 | 25 |
| data between two trees | 47 | 78 |
| others (scan inputs and data within one tree, SRAM inputs, ports) | 800 | 3,502 |
| all, share of cell area (budget) | 1,440, 3.82% (8%) | 5,094, 7.72% (10%) |

[signoff/pending](signoff/pending) holds two open items of run 044: the top's floorplan check (hold buffers of
the partition-input margin in the port-buffer strip) and flat timing's `cfg_clk` insertion (431.4 ps at SS
against 420 ps). The targets above name run 043 where run 044's figures were not copied in.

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

`make signoff` ran end to end in one go from an empty build folder in 4 hours 11 minutes in run 030 (commit
a510f68, 17:59 to 22:10 on an idle machine), with the partition's sign-off beside the top's ECO and the top's
beside the project's scripts; run 029, with both in series, took about five hours. Stage times in run 030: the
partition from its sources to routed views about 22 minutes (detailed route 12 minutes), its ECO with its last
route 36 minutes beside the top's build; the top through its tree about 15 minutes and its detailed route 33
minutes; the top's ECO 2 hours 18 minutes, of which the alignment sessions took 20 minutes, the last route 35.5
minutes on its third attempt and the two attempts that stopped on a pin without access about 46 minutes; the
top's whole sign-off run 32 minutes at 10 cores. Run 031, from an empty build folder, took 4 hours 23 minutes (the last route
again stopped twice on a pin without access), and run 032, which resumed the top's ECO at its last alignment
session, 39 minutes. Run 036, from an empty build folder on a new machine, took 3 hours 56 minutes (08:03 to 11:59), with the
last route's two stopped attempts (about 43 minutes) and the closing route (18.2 minutes) in it; run 037, which
took every stage and ECO session from it by checksum, 31 minutes. Run 043, from an empty build folder in a new clone, took 4 hours 34
minutes (22:50 to 03:24): the partition to its routed views 32 minutes (22:50 to 23:22), the top's ECO until 03:05 with both
full routes at their first attempt (33.1 and 22.4 minutes), then the top's sign-off beside the project's scripts.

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
