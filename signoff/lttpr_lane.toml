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
