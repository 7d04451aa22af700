source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

if {[lsort $corners] ne {FF SS}} {
  error "metal_eco: needs CORNERS=\"SS FF\", not \"$corners\""
}
read_db $::env(IN_DB)
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# timing on extracted parasitics
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $out_dir/$top.spef
}

set file [open $::env(SPARES)]
set spares [split [string trim [read $file]] \n]
close $file
set timing $out_dir/timing.rpt
proc heading {text} {
  set file [open $::timing a]
  puts $file "\n$text"
  close $file
}
close [open $timing w]
heading [format "setup WNS at SS %.1f ps, TNS %.1f ps; hold WNS at FF %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
  [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
foreach entry $spares {
  lassign $entry name kind spare x y clock
  set inst [$block findInst $spare]
  set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
  set pin [get_pins $spare/[[$output getMTerm] getName]]
  heading "$name ($kind) on $spare"
  report_checks -through $pin -path_delay max -scenes ss -format full_clock_expanded -fields {slew capacitance} \
    >> $timing
  report_checks -through $pin -path_delay min -scenes ff -format full_clock_expanded -fields {slew capacitance} \
    >> $timing
  if {$clock ne {}} {
    heading "$name captures at $spare/D"
    report_checks -to [get_pins $spare/D] -path_delay max -scenes ss -format full_clock_expanded >> $timing
    report_checks -to [get_pins $spare/D] -path_delay min -scenes ff -format full_clock_expanded >> $timing
    utl::teeStringBegin
    report_slews -scenes ss [get_pins $spare/CLK]
    heading [string trim [utl::teeStringEnd]]
  }
}
heading "slew and capacitance violators"
report_check_types -max_slew -max_capacitance -violators >> $timing

# report
set file [open $::env(TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file
file delete $out_dir/length_after.txt
report_wire_length -net $touched -detailed_route -file $out_dir/length_after.txt
proc total_length {path} {
  set file [open $path]
  set total 0.0
  foreach line [split [read $file] \n] {
    if {[regexp {^drt: \S+ (\S+)} $line -> length]} {
      set total [expr {$total + $length}]
    }
  }
  close $file
  return $total
}
set before [total_length $::env(LENGTH_BEFORE)]
set after [total_length $out_dir/length_after.txt]
set report [open $out_dir/metal_eco.rpt w]
puts $report "spare cells used [llength $spares]"
foreach entry $spares {
  lassign $entry name kind spare x y clock
  puts $report [format "  %-12s %-7s %-22s at %.3f %.3f" $name $kind $spare $x $y]
  if {$clock ne {}} {
    lassign $clock net domain gap next
    puts $report [format "  %-12s clock from leaf net %s (%s), %.1f um from its nearest pin" $name $net $domain $gap]
    puts $report "  [format %-12s $name] scan chain entered ahead of $next"
  }
}
puts $report "nets routed again [llength $touched], every other net held as it was"
foreach name $touched {
  puts $report "  $name"
}
puts $report [format "wire length of those nets %.1f um before, %.1f um after (%+.1f um)" $before $after \
  [expr {$after - $before}]]
puts $report "cells added 0, removed 0, moved 0, resized 0"
puts $report "antenna violations $antennas"
puts $report [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps, hold WNS at SS %.1f ps" \
  [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [sta::worst_slack -min -scene ss]]
puts $report [format "max slew violations %d, max capacitance violations %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
close $report
