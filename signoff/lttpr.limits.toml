kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "tx_data_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.500]

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_latency_cycles"
max = 220

[[goal]]
figure = "bench_tx_words_per_kcycle"
min = 1000

# outline fixed at RTL freeze: partitions at 53% starting utilization, 1:2.39 die, 7.02 um channels
[[goal]]
figure = "die_area_um2"
max = 76965
