source constraints/lttpr_lane_func.sdc

# a clock name that matches nothing
set_false_path -hold -from [get_clocks rx_clock] -to [get_clocks core_clk]
