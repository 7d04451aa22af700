include = ["signoff/lttpr.limits.toml", "signoff/lttpr_sources.toml"]
design = "designs/lttpr_trial.json"
patience = 8

[files]
synth = "build/lttpr_trial/synth/lttpr.v"
odb = "build/lttpr_trial/final/lttpr.odb"
gds = "build/lttpr_trial/final/lttpr.gds"

# The trial connects spare cells on the top's final database with new wires and vias. The router may take wires of
# neighbouring nets on any routing layer, so only the supply layers above M7 are held.
[frozen]
start = "build/lttpr/final/lttpr.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: M1 to M7 and the vias V1 to V6 may change, every cell keeps its master and place"

[[mode]]
name = "func"
sdc = ["constraints/lttpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lttpr_shift.sdc"]

[[macro]]
name = "lttpr_lane"
lef = "build/lttpr_lane/views/lttpr_lane.lef"
gds = "build/lttpr_lane/final/lttpr_lane.gds"
lib = { slow = "build/lttpr_lane/views/lttpr_lane_ss.lib", fast = "build/lttpr_lane/views/lttpr_lane_ff.lib", typical = "build/lttpr_lane/views/lttpr_lane_tt.lib" }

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

# drivers and loads of every port, and the budgets that the specification leaves to the design (scan and shift)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.05]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The bump feed points are written by the power-grid stage and committed, so the committed list must equal the
# one just built.
[[rebuilt]]
committed = "signoff/lttpr_sources.toml"
built = "build/lttpr/pdn/sources.toml"

# ports that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]",
  "apb_prdata[31]"]
reason = "no register has a field or a set identification bit in these positions, so they always read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores address bits 1:0 and pprot, and no writable field lies in bits 31:16"

# clock-domain crossings
# The synchronizers of the handshakes and of the reset carriers are cleared by the resets of both main domains,
# which the carriers bring across, so those resets are listed as what gates them.
[[crossing]]
scheme = "synchroniser"
from = ["u_link_control_a.status_block_lock", "u_link_control_a.status_frame_lock", "u_link_control_a.status_link_up",
  "u_link_control_b.status_block_lock", "u_link_control_b.status_frame_lock", "u_link_control_b.status_link_up",
  "u_command_handshake.request_toggle", "u_command_handshake.acknowledge_toggle",
  "u_irq_event_pulse.u_handshake.request_toggle", "u_irq_event_pulse.u_handshake.acknowledge_toggle",
  "u_apb_reset_core.applied", "u_apb_reset_core.hold", "u_core_reset_pclk.applied", "u_core_reset_pclk.hold"]
gated_by = ["u_core_reset_sync.stage2", "u_apb_reset_sync.stage2", "u_core_reset_pclk.hold", "u_apb_reset_core.hold",
  "u_core_reset_pclk.u_hold_sync.stage2", "u_apb_reset_core.u_hold_sync.stage2"]
reason = "link status levels into pclk, handshake toggles both ways, and the reset carriers' hold and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_handshake.request_hold", "u_command_handshake.response_hold", "u_irq_event_pulse.u_handshake.request_hold"]
reason = "handshake words, held from the request toggle until its acknowledge and taken only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "u_clock_control.lane_release"]
to = ["u_lane_*.core_rst_n"]
reason = "each lane's reset is the core reset ANDed with the link sequencer's release register, and the partition synchronizes it into both of its domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["shift"]
reason = "core_rst_n is held high through shift, and scan_mode masks the synchronizer's output, so its stages take no reset in that mode"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes = ["shift"]
reason = "presetn is held high through shift, and scan_mode masks the synchronizer's output, so its stages take no reset in that mode"
