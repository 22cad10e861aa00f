include = ["signoff/frlrx.limits.toml", "signoff/frlrx.power.toml"]
design = "designs/frlrx.json"
patience = 4

# the routed partition's hand-off views, CI's early run gives the placed ones with -D, and the
# routed top before its ECO is the flow variant base
[vars]
partition = "build/flow/frl_lane/views"
variant = "eco"

[files]
synth = "build/flow/frlrx/results/asap7/frlrx/base/1_2_yosys.v"
odb = "build/flow/frlrx/results/asap7/frlrx/$variant/6_final.odb"
gds = "build/flow/frlrx/results/asap7/frlrx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frlrx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frlrx.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "frl_lane"
lef = "$partition/frl_lane.lef"
gds = "$partition/frl_lane.gds"
lib = { slow = "$partition/frl_lane_slow.lib", typical = "$partition/frl_lane_typical.lib", fast = "$partition/frl_lane_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access is answered OKAY, an unmapped address too (it reads 0 and ignores writes), so both responses are tied to 2'b00"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out and the partitions' scan_in low, and those pins reach only the partitions' scan inputs, which scan_en low deselects"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan inputs in func, on core_clk as at the partitions' core chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "cfg_clk_out"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_pixel_fifo.u_write_sync.meta_q", "u_port*.u_pixel_fifo.u_read_sync.meta_q"]
reason = "pixel fifo Gray pointers"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_underflow_sync.u_sync.meta_q", "u_port*.u_locked_sync.meta_q"]
reason = "underflow pulse as a toggle, and the video locked level read as status"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_running_sync.meta_q"]
reason = "port running level, which makes the pixel side drain its fifo while the port is stopped or its rate buffer realigns"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_start_held_sync.meta_q"]
reason = "level set while the timing generator keeps a frame start waiting outside a shown frame, which lets a rate-buffer overflow realign the port"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_start_late_sync.meta_q", "u_port*.u_fill_late_sync.meta_q"]
reason = "realignment of a late frame start: the rate buffer's fill past RB_START and its margin to the pixel side, and the generator's request back to the core side, both levels held until the pixel side has drained"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_pixel_fifo.g_entry[*].entry_q"]
to = ["u_port*.u_pixel_fifo.read_entry"]
reason = "fifo entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_lane*.scan_in"]
reason = "scan path into each partition's rx chain, which its flops take only with scan_en high in shift, where both sides run on scan_clk behind the lockup latch"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_port*.u_timing_ready_sync.meta_q", "u_port*.u_timing_ack_sync.meta_q"]
reason = "timing handover: ready to the pixel side, and its acknowledgement back to the core side"

[[crossing]]
scheme = "qualified"
from = ["u_port*.timing_q"]
to = ["u_port*.u_timing.h_active_q", "u_port*.u_timing.h_total_q", "u_port*.u_timing.h_sync_start_q", "u_port*.u_timing.h_sync_width_q", "u_port*.u_timing.v_active_q", "u_port*.u_timing.v_total_q", "u_port*.u_timing.v_sync_start_q", "u_port*.u_timing.v_sync_width_q", "u_port*.u_timing.sync_polarity_q"]
reason = "core copy of the video timing registers, taken on the pixel side only while the synchronized timing ready is high, and the core side changes it only once the acknowledgement shows that the pixel side has seen ready low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n*"]
modes = ["func"]
reason = "outside resets, released through a reset synchronizer in each domain they reach"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
modes = ["func"]
reason = "outside rx resets, wired straight to the partitions, whose own reset synchronizers release them"
