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

# Budgets of the core_clk ports, from the top floorplan. A lane sits on a 51 um pitch (45.09 um rows and a 6 um
# channel), and the link logic sits in the 30 um strip at the middle of its four lanes, so the farthest pin is
# about 1.5 pitches and half the strip away, or 100 um of buffered wire (about 100 ps at SS). With the top's
# setup, clock-to-output and 30 ps of skew between its registers and this block's model, the top needs about
# 200 ps each way. It is given 650 ps in and 700 ps out because the strip carries the riskier paths, which
# leaves 320 ps in and 270 ps out for the registers at this block's edge.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en scan_mode config_* deskew_release deskew_skip comp_command[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {tx_data[*] event_* deskew_held comp_slot comp_slot_cb fill_level[*] status_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 650 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 700 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Budgets of the rx_clk ports. The top's rx_data budget is 400 ps at its west pin, and its port buffer in the
# 3 um column beside this block adds about 30 ps.
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 430 [get_ports {rx_data[*] scan_in[3]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {rx_data[*] scan_in[3]}]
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
# They are left free so that repair sees the shift hold paths through the clock gates. They settle within a
# 10 ns shift cycle and are static in function, so their setup is bounded at 10 ns into either domain.
set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
