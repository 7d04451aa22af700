include = "signoff/lttpr_lane.limits.toml"
design = "designs/lttpr_lane.json"
patience = 4

[files]
synth = "build/lttpr_lane/synth/lttpr_lane.v"
odb = "build/lttpr_lane/final/lttpr_lane.odb"
gds = "build/lttpr_lane/final/lttpr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lttpr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lttpr_lane_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# partition port budgets, from the top's floorplan (derived in constraints/lttpr_lane_func.sdc)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "deskew_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "event_*"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "fill_level*"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_control.rx_clock_enable", "u_rx_align.block_lock", "u_rx_align.frame_lock", "u_rx_align.lock_loss_toggle",
  "u_skew_buffer.overflow_toggle", "u_skew_buffer.read_pointer_gray", "u_skew_buffer.read_pointer_shown[5]",
  "u_skew_buffer.write_pointer_gray"]
reason = "Gray pointers of the skew buffer, lock levels, event toggles and the rx gate enable, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the lane reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_control.u_core_reset_sync.stage1", "u_control.u_core_reset_sync.stage2", "u_control.u_rx_reset_early.stage1",
  "u_control.u_rx_reset_early.stage2"]
modes = ["shift"]
reason = "core_rst_n is held high through shift, and scan_mode masks the synchronizers' outputs, so their stages take no reset in that mode"

[[crossing]]
scheme = "reset"
from = ["u_control.u_rx_reset_sync.stage2"]
modes = ["func"]
reason = "the rx side's synchronized reset, which holds the skew buffer's core side in reset until the rx side has left it"

[[crossing]]
scheme = "qualified"
from = ["u_skew_buffer.sideband"]
reason = "header and tag entries written on rx_clk are read on core_clk only below the synchronized write pointer"
