source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
read_constraints $flow_sdc
set block [ord::get_db_block]

# parasitics estimate
# Trunks are estimated on their lower planned layer, and global routing keeps them on the planned pair.
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]

# clock gates
# A gate drives either its macro's clock pin alone, which the tree builder leaves as it is, or the root of a gated
# tree, and the kit's smallest gate gave the rx tree's root 74 ps of slew. Every gate is sized up for the clock
# slew limit.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
    puts "cts: [$inst getName] becomes $clock_gate_cell"
  }
}
detailed_placement

# clock tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_sink_buffer
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

# trunk cells clear of the M6 straps
# A VDD and VSS strap pair on M6 is wider than a gcell, so the gcell row under it can have no free M6 track. A trunk
# edge along that row lets the global router widen the net's layer range, and the whole net then falls to M4. Each
# cell on a trunk net moves to the nearest row clear of the pairs, held FIRM while the legalizer makes room.
set upper [[ord::get_db_tech] findLayer [lindex $trunk_layers($top) end]]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $upper && [$wire getDX] > [$wire getDY]} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}
set strap_pairs {}
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap low high
  if {[llength $strap_pairs] && $low - [lindex $strap_pairs end 1] <= 2 * [$upper getPitch]} {
    lset strap_pairs end 1 [expr {max($high, [lindex $strap_pairs end 1])}]
  } else {
    lappend strap_pairs $strap
  }
}

proc under_straps {low high} {
  foreach pair $::strap_pairs {
    if {$high > [lindex $pair 0] && $low < [lindex $pair 1]} {
      return 1
    }
  }
  return 0
}

# cells on clock nets that clock no register or macro directly, as the global router sees them
proc trunk_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$term getMTerm] getName]] 0]
      if {[$master isBlock] || ($lib_pin ne "" && [get_property $lib_pin is_register_clock])} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      foreach term [$net getITerms] {
        lappend cells [$term getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" || [string match spare_* [$inst getName]]} {
    lappend occupied [$inst getBBox]
  }
}
set moving {}
foreach inst [trunk_cells] {
  set box [$inst getBBox]
  if {[under_straps [$box yMin] [$box yMax]]} {
    lappend moving $inst
  } else {
    lappend occupied $box
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $moving {
  set box [$inst getBBox]
  set width [$box getDX]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {![under_straps [$row_box yMin] [$row_box yMax]]} {
      lappend candidates [list [expr {abs([$row_box yMin] - [$box yMin])}] $row]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set row_box [$row getBBox]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set x [expr {[$row_box xMin] + (([$box xMin] - [$row_box xMin]) / $site_width + $step) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set clash 0
      foreach other $occupied {
        if {$x < [$other xMax] && $x + $width > [$other xMin] && [$row_box yMin] < [$other yMax] && [$row_box yMax] > [$other yMin]} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend occupied [$inst getBBox]
      set placed 1
      break
    }
    if {$placed} break
  }
}
detailed_placement
foreach inst $moving {
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $moving] trunk cells moved clear of [llength $strap_pairs] M6 strap pairs"

estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# The port budgets count from the tree's mean arrival, so the constraints are read again now that it is built.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# timing repair
# Setup is repaired at the slow corner and hold at the fast one, in one pass each.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_clock_skew

# clock slew at the registers and the macros
set worst_slew 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: worst clock slew %.1f ps at %s" $worst_slew $worst_pin]

set stranded 0
foreach inst [trunk_cells] {
  set box [$inst getBBox]
  incr stranded [under_straps [$box yMin] [$box yMax]]
}
puts "cts: $stranded trunk cells under the M6 straps"
write_db $::env(OUT_DIR)/$top.odb
