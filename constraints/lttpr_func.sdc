# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 1000 [get_ports rx_clk_$lane]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional operation holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source build/tech/longlife.sdc

# drivers and loads
# The SerDes, the AUX controller and the reset sources drive through a buffer of at most drive 4, and every
# output sees about 4 fF of receiver pin and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SerDes
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_outside [at_mean_arrival rx_clk_$lane]
  set_input_delay {*}$rx_outside -max 400 [get_ports rx_data_$lane\[*\]]
  set_input_delay {*}$rx_outside -min 0 [get_ports rx_data_$lane\[*\]]
}
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 450 [get_ports tx_data_*]
set_output_delay {*}$core_outside -min 0 [get_ports tx_data_*]

# status
set_output_delay {*}$core_outside -max 500 [get_ports status_*]
set_output_delay {*}$core_outside -min 0 [get_ports status_*]

# APB and interrupt
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 500 [get_ports irq]
set_output_delay {*}$apb_outside -min 0 [get_ports irq]

# scan ports, on their chain's clock
# Chain 4k+c is chain c of lane k (3 on rx_clk_k), 32 and 33 are on core_clk and 34 on pclk. The tester holds
# them in functional operation. A fifth of the period outside leaves the flight to the southmost partition within
# its own scan_in budget, and a twentieth on the outputs leaves the flight back from it.
for {set chain 0} {$chain < 35} {incr chain} {
  if {$chain == 34} {
    set clock pclk
  } elseif {$chain < 32 && $chain % 4 == 3} {
    set clock rx_clk_[expr {$chain / 4}]
  } else {
    set clock core_clk
  }
  set outside [at_mean_arrival $clock]
  set period [get_property [get_clocks $clock] period]
  set_input_delay {*}$outside -max [expr {$period / 5}] [get_ports scan_in\[$chain\]]
  set_input_delay {*}$outside -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$outside -max [expr {$period / 20}] [get_ports scan_out\[$chain\]]
  set_output_delay {*}$outside -min 0 [get_ports scan_out\[$chain\]]
}

# core_rst_n and presetn
# Both resets are asserted asynchronously and released through a synchronizer in each domain, so they have no
# budget and only their arrival within one core cycle is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# pclk and core_clk crossings
# The APB clock is asynchronous to the core. Crossings go through two-flop synchronizers and request and
# acknowledge handshakes whose data is held until acknowledged, so each is bounded to one core period and has
# no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
