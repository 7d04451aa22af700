# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source build/tech/longlife.sdc

# drivers and loads
# Every input is driven by a repeater of the top close to the partition edge, and every output sees one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# core_clk port budgets
# The top keeps 650 ps in and 700 ps out for about 100 um of strip wiring to the farthest link unit, which leaves
# 320 ps in and 270 ps out at this block's edge.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_mode config_* deskew_release deskew_skip comp_command[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {tx_data[*] event_* deskew_held comp_slot comp_slot_cb comp_next_cb fill_level[*] status_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 650 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# rx_clk port budgets
# They count from the clock at this block's rx registers, not from its rx_clk pin. The top's 400 ps at its west
# pin and its port buffer give 430 ps, and the top holds rx_data for the rx insertion delay, since the
# minimum of 0 here assumes no change before the registers' clock.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 430 [get_ports rx_data[*]]
set_input_delay {*}$rx_outside -min 0 [get_ports rx_data[*]]
set_input_delay {*}$rx_outside -max 650 [get_ports scan_in[3]]
set_input_delay {*}$rx_outside -min 0 [get_ports scan_in[3]]
set_output_delay {*}$rx_outside -max 700 [get_ports scan_out[3]]
set_output_delay {*}$rx_outside -min 0 [get_ports scan_out[3]]

# core_rst_n
# The reset is asserted asynchronously and released through a synchronizer in each domain, so it has no
# budget and only its arrival within one cycle is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# rx_clk and core_clk crossings
# The two clocks are asynchronous (up to 300 ppm apart). Crossings go through two-flop synchronizers on Gray
# pointers and levels, or read skew-buffer sideband entries that a synchronized pointer has released, so each
# is bounded to one period of the faster clock and has no hold check. The core side starts from registers only,
# so that the scan controls, which are timed on core_clk, keep their hold checks into the rx domain.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [all_registers -clock core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk]

# scan_en and scan_mode
# They are left free so that repair sees the shift hold paths through the clock gates. Shift gives them 4.5 ns
# of its 10 ns cycle outside this block and they are static in function, so their setup is bounded at 5.5 ns
# into either domain.
set_max_delay 5500 -from [get_ports {scan_en scan_mode}]
