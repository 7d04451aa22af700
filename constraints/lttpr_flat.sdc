# partition exceptions under the top's names
# The top's SDCs time each partition through its model, which holds these paths inside. Flat, with the partition
# netlist in all eight places, they need the partition's own exceptions, the same in both modes.

# rx_clk_N and core_clk crossings
# The two clocks are asynchronous. Inside each partition the crossings go through Gray pointers, two-flop
# synchronizers and sideband entries that a synchronized pointer releases, so each is bounded to one period and has
# no hold check. The core side starts from registers only, because scan_en is timed on core_clk in shift and
# reaches the rx clock gates and rx scan flops, which keep both checks.
set core_registers [all_registers -clock core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency 1000 -from $core_registers -to [get_clocks rx_clk_$lane]
  set_false_path -hold -from [get_clocks rx_clk_$lane] -to [get_clocks core_clk]
  set_false_path -hold -from $core_registers -to [get_clocks rx_clk_$lane]
}

# partition resets
# Each partition's core_rst_n is asserted asynchronously and released through its synchronizers, so only its
# arrival within one cycle is bounded and it has no removal check.
set_max_delay -ignore_clock_latency 1000 -through [get_pins u_lane_*/core_rst_n]
set_false_path -hold -through [get_pins u_lane_*/core_rst_n]
