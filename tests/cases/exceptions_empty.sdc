source constraints/lttpr_lane_func.sdc

# an exception that covers no path, since rx_data reaches only rx_clk registers
set_false_path -hold -from [get_ports {rx_data[0]}] -to [get_clocks core_clk]
