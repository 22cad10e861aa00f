# frlrx testbench and vectors

`tb/frlrx_tb.sv` is the self-checking top-level testbench of `frlrx`. It
feeds the eight PHY lanes from generated lane streams, applies bit offsets,
clock phases, ppm offsets, lane skew, dropped words, noise and marker bit
errors itself, and checks every pixel clock of both video outputs against
the expected frames and the programmed timing. Status outputs, frequency
words, the AXI4-Lite protocol and reset behaviour are checked in every cycle,
and every counter is read back at the end of a run. A run passes when its
last line is `BENCH PASS`.

## Vectors

The reference model in `model/` writes the cases in `tests/cases/`:

    python3 -m model.frlgen --out tests/cases
    python3 -m model.selftest

Each case holds `lanes.hex` (one line per word, the eight 36-bit lane words
with lane 7 in the high bits), `pixels0.hex` and `pixels1.hex` (the entries
that each port must show for the frame whose first line is in each
super-block), `expect.hex` (timing, training counts and the counters
expected from each super-block) and `injected.txt` (what was damaged). A
lane stream is 192 idle data words, 160 LTP words, one SR SR word, 136 LTP
words and then the super-blocks. After the last super-block the bench
loops back to the loop start given in `expect.hex`. The first LTP run is
long enough for a lane that starts hunting at its first word to lock before
the SR. The second gives 272 counted LTP characters, so every `LTP_COUNT`
passes 256.

| Case | Super-blocks | Frames | Contents |
|---|---|---|---|
| workload | SR, SSB, SR, SSB, SR, SSB | from data word 300, start at 224 entries | clean video, one LTP error on lane 3 |
| errors | SSB, SR, SSB, SR, SSB, SR | from data word 300, start at 224 entries | correctable patterns in every code word of every lane, uncorrectable patterns, code violations, two bad packet types, and two LINE packets lost in flagged blocks (the last line of port 0's frame of super-block 1 and line 2 of port 1's frame of super-block 3) |
| sweep | SSB, SSB | from data word 0, start at 128 entries | clean video, every marker an SSB |
| latency | SSB, SR, SSB, SR, SSB, SR | from data word 300, start at 224 entries | two symbol errors in every code word of every lane in super-blocks 1, 3 and 4 (the first symbol and one of the last eight), four in the parity symbols of every code word in super-block 2 |

A frame is 22 active of 26 pixel clocks per line and 32 active of 35 lines,
so one frame takes 3,063.97 ns at 297 MHz against 3,063 ns for a
super-block at 12 Gbps, and the rate buffer fills slowly.

## Runs

Each run is selected with `+test=NAME`, and `+period_ns` sets the core clock period.

| Run | Case | What it covers |
|---|---|---|
| workload | workload | all lanes at +266 ppm with skew, first marker SR (the port must start on the SSB), an SR bit error on lane 2 and an SSB bit error on lane 5, and the three figures |
| errors | errors | 1 and 2 symbol errors in data and parity, 3 and 4 errors near the start of code words and the syndromes (0,1,1,1) and (1,0,0,0), with the pixels of flagged blocks as received, exact RS and packet counters, the underflow at each line whose LINE packet was lost, and the next frame shown whole after each |
| reset_core | sweep | core reset in mid-traffic, outputs during reset, an AXI request in the first cycle after release, reset values, recovery, then capture mode and recovery after a second core reset |
| reset_rx_pix | sweep | rx reset of lane 2, then pixel reset of port 1, each alone in mid-traffic. With `+frame_start_wait`, as the top's sign-off runs it, `RB_START` is 256 and twelve waits follow, of the new data's first frame start at the pixel FIFO's head before a stopped frame ends, from 0 to 1,671 ns in equal steps (1.5 times the time that 256 entries take at the source's mean rate of 704 entries a super-block), six on each port. For each wait the port leaves a pixel reset with a `V_TOTAL` of 35 to 54 lines, is disabled at line 1 of its first frame and is enabled 180 ns later with the case's timing. The frame that waited may be lost, but the frame after it must be shown whole, every pixel shown with DE high must match, and `PACKET_ERRORS` may grow by one at most in each wait |
| registers | sweep | reset values, byte strobes, field widths, read-only and unmapped addresses, unmapped lane offsets 0x24 to 0xFC on lanes 0 and 6, lane registers, write and read in one cycle, counters cleared by a write (`LATENCY_MAX` cleared between two blocks must read 0), a disable |
| offsets_low | sweep | bit offsets 0 to 35 on every lane, first half of the trials, with lanes 3 and 7 held in rx reset until their first LTP word |
| offsets_high | sweep | second half of the offset trials |
| skew | workload | lanes at +-300 ppm, swept phases and up to 36 words of skew, nine frames without a restart or a missed marker, and lane 0 damaged in super-blocks 1 to 9 |
| faults | sweep | lanes 2 and 5 noisy until after the first super-block (late lock), the elastic buffer's capacity on the six unread lanes, a dropped rx word on lane 1, two rejected SSB slots on port 1 |
| latency | latency | the correction latency of every block on every lane, with corrected code words back to back in all four interleaves, code words with four errors at their end, and a restart of both ports (lanes 1 and 6 each miss two marker slots in a row) whose first block has a correction in every code word |
| video_registers | sweep | port 1 disabled and enabled again in mid-frame (one underflow), then pixel resets of 15 ns and 300 ns after one underflow and of 15 ns after two, after each of which `UNDERFLOWS` must still equal the underflows shown on the video outputs. Meanwhile port 0 starts on 36 clocks a line, is disabled at line 1 and given 26 clocks and 40 lines, and is then disabled at line 10 and given the case's timing, each time while its stopped frame is beyond the new total. The stopped frame must end in blanking with its own timing, and a frame of the new timing must be shown within 8 us of the enable. Port 0 then restarts with `RB_START` 500 and `FSYN_TARGET` 512, its lanes stop after the first block (a still fill), and `FSYN_GAIN` 0x0014F16F and then 0x000EDA2D are written 31 core cycles after a sample. That update must follow the PI law with the old gains and the next one with the new gains. Port 1 then leaves a pixel reset with 57 lines a frame, is disabled at line 1 of its first frame and is enabled 180 ns later with 35 lines, so the new data's first frame start reaches the pixel FIFO about 2 us before the stopped frame ends. Frames whose marker slot comes before that end may be lost. The first frame after it and the two that follow must be shown whole, with pixels matching throughout, `UNDERFLOWS` equal to the underflows shown and `PACKET_ERRORS` unchanged over the last two |
| link_damage | workload | one bit wrong on lanes 0 and 2 in the SSB slot of position 3, which is rejected. Port 0 must not restart and must show frames 1 to 5 as sent, with one marker miss and exact packet counters. Once port 1 has shown frame 5 and its counters are read, lane 7 sends one character twice in the super-block before an SSB, so its words arrive half a word late with valid headers. Port 1 must show a good frame within 20 us with lane 7 running, after at most three restarts and none in the two frames that follow, and port 0 must not restart |

Some checks rest on stimulus that the bench applies itself:

| Run | Stimulus | Check |
|---|---|---|
| reset_core | rx clocks stopped high, zeros on `rx_data`, `test_mode` high with `scan_en` low | `cfg_clk_out` is `scan_clk` (the cfg mux follows the divider), lanes 0 and 5 lose lock (`LANE_STATUS[0]` low, `LOCK_LOSSES` one higher), the status outputs are low; after `test_mode` falls and a core reset both ports show a frame again |
| faults | the rx clocks of the six unread lanes stopped after words 0 to 63 behind their parked SSBs, then run one cycle at a time | no overflow in `LANE_STATUS`, since the buffer holds 64 words; then the overflow of word 64 shows after the same number of cycles on every lane (seven on the RTL) |
| faults | dropped word on lane 1, rejected slots on port 1 | wrong pixels are allowed only until five `pix_clk` cycles after `status_link_up` falls (three to cross, one output register, a half to the checker's edge) |
| skew | lane 0, in every block of super-blocks 1 to 9: one bit flipped in each byte of words 17 and 200, and bad or control headers in words 5, 37, ... 229 | `CORRECTED_SYMBOLS` 288 and `CODE_VIOLATIONS` 360 exactly, with every pixel correct |

In video_registers the bench takes the AXI4-Lite port shortly before each timed write of port 0
(the disable in mid-frame, the timing registers and the second `FSYN_GAIN` write) and holds it until
that write ends, so that an access for port 1 cannot delay it.

In the waits of reset_rx_pix the frame starts of the stopped frame and of the new
data's first frame reach the head equally long after their markers, since
both follow a start of the rate buffer with `RB_START` entries. The stopped frame is the first
after a pixel reset, so the wait is its length less one super-block
(3,063 ns), rounded to whole lines of 87.5 ns. The timing registers are
written only during the pixel reset and while the port is disabled. Every
frame of the cases has 32 active lines, so a source frame longer than the
programmed timing is not tested.

A stopped rx clock stays high. Once it runs freely again its lane skips the
words it missed, so it stays in step with the other lanes of its port. A
control header is never put on a character whose low byte is 8'hFF, which
would make it an LTP character.

`lane_gbps` and `port_mpixel_s` come from the workload run. `lane_gbps` is
the rate of the slowest lane over the longest run of super-blocks whose
frames were all shown correctly on both ports. `port_mpixel_s` is four
pixels per pixel clock over the longest run of whole lines without an error
or an underflow, for the slower port. `rs_latency_cycles` comes from the
latency run and is described below.

## Correction latency

The elastic buffer's read port is inside the partition, and no bench may
reach inside the design under test. The partition's pins carry the
request for that read instead. A lane takes `lane_read` into its input
register and issues the read one cycle later, so the read of the word
requested in cycle t is issued in cycle t + 2. The correction latency of a
block is therefore measured at the pins as the cycle in which its word 0
is on `lane_data` with `lane_valid`, less the cycle of the `lane_read` for
its word 254, less two. Every word holds one symbol of each of the four
code words, so word 254 ends and word 0 starts all four, and each block
counts as four code words.

`tb/latency_lane.sv` holds one `frl_lane` driven only at its pins. The bench
places eight of them beside the design under test, and copy n takes the
same `rx_clkN`, `rx_rst_nN` and `rx_dataN` as lane n. Each copy reads as a
port does (a credit per word, reads at least two cycles apart, a
`lane_ssb` answer to each SSB slot), starts when its lane is up and
restarts when its port's `status_link_up` falls. Reads after a start are
counted from the SSB slot, so word 254 of block b of a super-block is read
number 255 (b + 1) within it. The copies run for the whole latency run. In
the other runs their clocks stop after 300 ns, once the bench's clock
probes have seen them. On a netlist the copies are netlists too, since
they are instances of `frl_lane`.

| Check | Fails when |
|---|---|
| bound | a block's latency is above 16 cycles |
| framing | a block's first word leaves before its word 254 is read or in another block's place, or a marker slot follows other than 1,004 data words |
| copy's `LATENCY_MAX` | after each marker slot, the register differs from the largest latency measured since it was last cleared, less one. It is then cleared. No block starts to leave within some hundred cycles of a marker slot, so no block can fall on either side of the read. |
| lanes' `LATENCY_MAX` | in the latency run, lane n of the design under test reads other than copy n's largest latency less one. Other runs check only the range 1 to 15. |
| coverage | a copy measured fewer than two first blocks after a start, four blocks with four errors at the end, eight blocks with corrections, or no `LATENCY_MAX` comparison |

A block counts as corrected when the copy's `CORRECTED_SYMBOLS`, read and
cleared with `LATENCY_MAX`, is non-zero. On the RTL the latency run gives:

| Blocks | Count (8 lanes) | Latency (cycles) |
|---|---|---|
| all | 296 (1,184 code words) | 12 |
| first after a start | 16 | 12 |
| with corrections | 160 | 12 |
| with four errors at the end | 32 | 12 |

`LATENCY_MAX` was compared 72 times on the copies and read 11 (12 cycles
less one) on every lane of the design under test.

`+latency_delay=N` delays the copies' sampling of the east edge by N
cycles, which stands for a late probe. With the bench built as below and
N = 5, every block breaks the bound and every register comparison fails:

    build/tb/obj/Vfrlrx_tb +test=latency +period_ns=1.0 +latency_delay=5

     2278.000 ns MISMATCH latency lane 0: super-block 0 block 0: correction latency 17 cycles, above the bound of 16
    33162.500 ns MISMATCH lane 6 LATENCY_MAX against a measured latency of 17 cycles (0xe20) read 0x0000000b, expected 0x00000010
    376 checks failed
    BENCH FAIL

With N = 1 the bound holds and only the register comparisons fail (80 of
them, 72 on the copies and 8 on the lanes):

     4823.500 ns MISMATCH latency lane 0: LATENCY_MAX read 11, expected 12 from a measured latency of 13 cycles

Sign-off's gate-level simulation takes the level's netlist for every
instance of `frl_lane`, the copies included, so at the partition's level
both ends of the measurement are netlist pins. On the partition's
synthesized netlist and routed ECO database, as `signoff/frl_lane.toml`
names them, the latency run alone (sign-off's gatesim check on a copy of
the configuration that lists only this run) passes from three random
starts and from all ones and measures 12 cycles in every block, with the
same counts as on the RTL. The top stands its partitions as RTL, so its
gate-level runs measure RTL lanes.

## Running

The bench is built with `verilator --binary --timing`. The four files
`tb/*_ASAP7_75t_R.sv` are behavioural models of the kit cells that the
wrappers instantiate, for builds without the kit's own models.

    verilator --binary --timing --timescale 1ns/1ps --top-module frlrx_tb --Mdir build/tb/obj \
      rtl/lib/*.sv rtl/lane/*.sv rtl/top/*.sv sim/*.v tb/*.sv
    build/tb/obj/Vfrlrx_tb +test=workload +period_ns=1.0

## Scan shift simulation

`scripts/scan_shift.py` shifts a pattern through every scan chain of a
placed or routed level. It writes the level's netlist from its database
with OpenROAD and traces each chain from `scan_in[N]` through SI pins,
buffers, inverters, lockup latches and partition instances to
`scan_out[N]`. An SDFH flop has only a QN output, so each flop inverts,
and a chain's output is inverted when it holds an odd number of flops and
inverters. The top's netlist takes the partition's netlist for all eight
`frl_lane` instances. The cell models are generated into the build folder
by Yosys from the kit's typical Liberty files, except the clock gates,
whose latch Yosys cannot read and which the script models itself.

The netlist is simulated in Verilator in shift mode: `test_mode` and
`scan_en` high, resets inactive, every other input low and every clock
held low except `scan_clk` at 100 MHz. The partition's `core_clk` pin also
gets `scan_clk`, as it does at the top through the core clock mux. A
pseudo-random pattern of three times the longest chain plus 64 bits is
shifted into all chains at once, and each `scan_out` must show exactly the
pattern, with the chain's polarity, after as many cycles as the chain has
flops. Verilator is two-state, so the simulation runs twice, with every
flop, latch and undriven net starting at 0 and then at 1. A bit that
differs between the two runs is counted as unknown.

The check fails on a wrong or unknown bit, a chain that cannot be traced
or ends at another `scan_out`, a scan flop on no chain, a missing
database, a tool error, or a run longer than 15 minutes. Note that the
simulation has no delays. It shows connectivity, scan enables, clock paths
and polarity, and leaves hold across the lockups to static timing.

    make -f scan_shift.mk frl_lane-scan-shift
    make -f scan_shift.mk frlrx-scan-shift
    make -f scan_shift.mk frl_lane-scan-shift-broken

The placed databases are read by default. `frl_lane_scan_odb`,
`frlrx_scan_odb` and `frlrx_scan_lane_odb` name others, and the results
are kept in `build/scan_shift/`. The broken case,
`tests/cases/scan_shift/frl_lane_broken.py`, moves the SE pin of the 40th
flop of chain 2 onto a tie-low cell in memory. Its target passes only when
chain 2 fails in simulation and the other three chains pass.

| Database | Chain | Flops | Inverted | Lockups | Result |
|---|---|---|---|---|---|
| `frl_lane` `base/3_place.odb` and `base/6_final.odb` | 0 (rx) | 355 | yes | 0 | pass, 1,419 bits |
| | 1 | 569 | yes | 0 | pass, 1,205 bits |
| | 2 | 570 | no | 0 | pass, 1,204 bits |
| | 3 | 570 | no | 0 | pass, 1,204 bits |
| `frl_lane` `base/3_place.odb`, broken case | 2 | 570 | no | 0 | fails, 498 wrong and 180 unknown of 1,204 bits |
| `frlrx` `base/3_place.odb` with the partition's `base/3_place.odb` | 0 | 2,932 | no | 4 | pass, 5,931 bits |
| | 1 | 2,932 | no | 3 | pass, 5,931 bits |
| | 2 | 2,932 | no | 4 | pass, 5,931 bits |
| | 3 | 2,932 | no | 5 | pass, 5,931 bits |
| | 4 | 2,932 | no | 4 | pass, 5,931 bits |
| | 5 | 2,933 | yes | 3 | pass, 5,930 bits |
| | 6 | 2,933 | yes | 3 | pass, 5,930 bits |
| | 7 | 2,933 | yes | 3 | pass, 5,930 bits |

All 2,064 scan flops of the partition and all 6,947 of the top are on a
chain. Each top chain holds 868 or 869 of the top's flops and the 2,064 of
one partition. The partition's run takes about 50 s and the top's about
4 minutes, almost all of it in Verilator's build.
