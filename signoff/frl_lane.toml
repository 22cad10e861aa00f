include = "signoff/frl_lane.limits.toml"
design = "designs/frl_lane.json"

[files]
synth = "build/flow/frl_lane/results/asap7/frl_lane/base/1_2_yosys.v"
odb = "build/flow/frl_lane/results/asap7/frl_lane/eco/6_final.odb"
gds = "build/flow/frl_lane/results/asap7/frl_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frl_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the testbench stands at the top, whose rate buffer needs this model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register bus carries byte addresses of 32-bit registers, and the lane ignores the two low bits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# port budgets of the partition, derived in the integration notes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.06, 1.4]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_eb_read.u_write_sync.meta_q", "u_eb_write.u_read_sync.meta_q"]
reason = "elastic buffer Gray pointers"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_eb_read.u_up_sync.meta_q", "u_regs.u_offset_sync.meta_q"]
reason = "lock status and alignment offset, levels that change only while the lane hunts for alignment"

[[crossing]]
scheme = "synchroniser"
from = ["u_count_cross.request_q", "u_count_cross.request_seen_q", "u_overflow_sync.src_toggle_q"]
reason = "toggles of the counter handshake and of the overflow pulse"

[[crossing]]
scheme = "qualified"
from = ["u_count_cross.send_q"]
reason = "counter batch, held from its request toggle until the acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "outside rx reset, released through the rx reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["*"]
to = ["u_reset.u_core_to_rx.meta_q", "u_reset.u_rx_to_core.meta_q"]
modes = ["func"]
reason = "each side of the lane also holds the other side's reset, through a two-stage synchronizer"

# a bench at the partition's pins for what the top's bench does not reach: reads that resume after
# an overflow without a restart, LANE_STATUS while the lane hunts, UNCORRECTABLE past 255, and the
# end of the first check window after a lock
[[extra_bench]]
top = "frl_lane_pins_tb"
files = ["tests/unit/frl_lane/frl_lane_pins_tb.sv"]
plusargs = ["+test=hold", "+test=hunt", "+test=window"]
timescale = "1ns/1ps"
