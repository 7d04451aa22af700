kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"


# outline fixed at RTL freeze: 137.808 x 46.980 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6474.3
