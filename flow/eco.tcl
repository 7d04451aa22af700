source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

if {[lsort $corners] ne {FF SS}} {
  error "eco: needs CORNERS=\"SS FF\", not \"$corners\""
}
read_db $::env(IN_DB)
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]
set_global_routing_layer_adjustment [join $signal_layers($top) -] $routing_adjustment

# The kit has one extraction corner, so one SPEF is read into both timing corners.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  global platform out_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $out_dir/$name.spef
  }
}

proc figures {listing} {
  report_check_types -max_slew -max_capacitance -violators > $listing
  return [list \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack] \
    [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack] \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff] \
    [sta::worst_slack -min -scene ss]]
}

proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
  return [list $cells $nets]
}

# before
extract eco_before
set before [figures $out_dir/checks_before.rpt]
report_tns
report_worst_slack -max
report_worst_slack -min

# repair
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental
# Only what the extracted routes violate is repaired. The earlier stages' margins would add cells to a block that
# meets its limits, and every change costs a detailed route of the whole block.
repair_design -slew_margin 0
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0

# Cells that kept their master are locked while the placer legalizes, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
lassign [snapshot] cells_after nets_after
set added 0
set resized 0
set moved 0
set touched {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex $entry 0] ne [lindex [dict get $cells_before $name] 0]} {
    incr resized
  } elseif {$entry ne [dict get $cells_before $name]} {
    incr moved
  } else {
    continue
  }
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
dict for {name terms} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    dict set touched $name 1
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets changed"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# detailed routing
# A new session's router gives every net new tracks from its guide, which short against the net's old wires, so
# every signal net is routed again.
set changed [expr {$added + $resized + $moved + $removed + [dict size $touched]}]
set drc "not run, nothing changed"
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out_dir/drc.rpt -verbose 1
  set file [open $out_dir/drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

# Written before the second extraction, which drops the router's patches. An unchanged block passes on its input.
if {$changed > 0} {
  write_db $out_dir/$top.odb
} else {
  file copy -force $::env(IN_DB) $out_dir/$top.odb
  file mtime $out_dir/$top.odb [clock seconds]
}

# after
extract eco_after
set after [figures $out_dir/checks_after.rpt]
report_tns
report_worst_slack -max
report_worst_slack -min

# report
set report [open $out_dir/eco.rpt w]
puts $report [format "%-34s %12s %12s" figure before after]
set rows {
  "max slew violations" %d
  "worst max slew slack (ps)" %.1f
  "max capacitance violations" %d
  "worst max capacitance slack (fF)" %.2f
  "setup WNS at SS (ps)" %.1f
  "setup TNS at SS (ps)" %.1f
  "hold WNS at FF (ps)" %.1f
  "hold TNS at FF (ps)" %.1f
  "hold WNS at SS (ps)" %.1f
}
foreach {label form} $rows value_before $before value_after $after {
  puts $report [format "%-34s %12s %12s" $label [format $form $value_before] [format $form $value_after]]
}
puts $report ""
puts $report "cells added $added, resized $resized, moved $moved, removed $removed"
puts $report "nets changed [dict size $touched]"
puts $report "detailed route violations $drc"
puts $report "antenna violations $antennas"
foreach {title listing} [list before $out_dir/checks_before.rpt after $out_dir/checks_after.rpt] {
  set file [open $listing]
  set text [string trim [read $file]]
  close $file
  puts $report "\nslew and capacitance violators $title\n[expr {$text eq {} ? {none} : $text}]"
}
close $report
