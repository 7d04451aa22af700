source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set out_dir $::env(OUT_DIR)
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]

# global routing
# Signals use every layer of the level, and the clock trunks the planned pair. Leaf clock nets route as signals.
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]
set_global_routing_layer_adjustment [join $signal_layers($top) -] $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
global_route -start_incremental
repair_design -slew_margin $slew_margin {*}$repair_args
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# antennas
# The kit has no diode cell, so repair_antennas can only report; check_antennas runs on the detailed routes.
check_placement -verbose
write_db $out_dir/$top.odb

