# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift holds scan mode high, which also holds the synchronous resets inactive
# Scan enable is left free and timed like the other inputs. Held at 1, it makes sta disable the kit clock gate's
# unconditional CLK to GCLK arc, the only one with a rising edge, and every register behind a gate loses its clock.
set_case_analysis 1 [get_ports scan_mode]

source build/tech/longlife.sdc

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets at 100 MHz
# The tester takes 4 ns of the 10 ns period at the top's pins, and the top's route from its north edge over up
# to 430 um of strip takes up to 0.5 ns more, so 4.5 ns each way are outside this block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en config_* deskew_release deskew_skip comp_command[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {tx_data[*] event_* deskew_held comp_slot comp_slot_cb comp_next_cb fill_level[*] status_* scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_outside -max 4500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 4500 [get_ports {rx_data[*] scan_in[3]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {rx_data[*] scan_in[3]}]
set_output_delay {*}$rx_outside -max 4500 [get_ports scan_out[3]]
set_output_delay {*}$rx_outside -min 0 [get_ports scan_out[3]]

# core_rst_n
# The reset is asserted asynchronously and released through a synchronizer in each domain, so it has no
# budget and only its arrival within one cycle is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# rx_clk and core_clk crossings
# The tester may run the two clocks apart, and the functional crossings keep their synchronizers, so they
# are bounded as in functional operation and have no hold check. The core side starts from registers only,
# because scan_en is timed on core_clk and reaches the rx clock gate and rx scan flops, which keep both checks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [all_registers -clock core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks rx_clk]
