source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_db $::env(IN_DB)
read_constraints $func_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]
estimate_parasitics -placement
set report $::env(OUT_DIR)/timing.rpt

# summary
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# worst endpoint of each unit
# An endpoint belongs to the unit that holds its register, or to the port for outputs.
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set unit [expr {[string first / $name] < 0 ? "ports" : [lindex [split $name /] 0]}]
  set slack [get_property $path slack]
  dict incr failing $unit [expr {$slack < 0}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name [get_full_name [get_property $path startpoint]] $pin]
  }
}
set file [open $report a]
puts $file "\nworst setup path by unit (func, SS, ideal clocks)"
puts $file [format "%-18s %9s %9s  %s" unit failing "slack ps" "worst path"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack end start
  puts $file [format "%-18s %9d %9.1f  %s -> %s" $unit [dict get $failing $unit] $slack $start $end]
}
close $file
foreach unit [lsort [dict keys $worst]] {
  report_checks -path_delay max -to [lindex [dict get $worst $unit] 3] -fields {fanout slew cap} -format full >> $report
}
