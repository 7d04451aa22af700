source constraints/lttpr_lane_func.sdc

# an option that the count does not read
set_false_path -hold -rise -from [get_clocks rx_clk] -to [get_clocks core_clk]
