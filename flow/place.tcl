source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_db $::env(IN_DB)
set_dont_use $dont_use
read_constraints $flow_sdc
set block [ord::get_db_block]

# parasitics estimate
source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]

# global placement
global_placement -timing_driven -density $place_density

# scan chains
# Each domain's chains share its flops by horizontal band. A chain runs west along the upper half of its band
# and back east along the lower half, so that both ends are near the scan ports on the east edge.
proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $term connect $net
  }
  return [$term getNet]
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$port getNet]
}

set core_box [$block getCoreArea]
set chain_index 0
foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set band_height [expr {double([$core_box dy]) / $chains}]
  set stitched 0
  for {set band 0} {$band < $chains} {incr band} {
    set top_edge [expr {[$core_box yMax] - $band * $band_height}]
    set middle [expr {$top_edge - $band_height / 2}]
    set upper {}
    set lower {}
    foreach inst $flops {
      set y [center_y $inst]
      if {$y > $top_edge || $y <= $top_edge - $band_height} continue
      lappend [expr {$y > $middle ? "upper" : "lower"}] [list [center_x $inst] $inst]
    }
    set order [concat [lsort -integer -decreasing -index 0 $upper] [lsort -integer -index 0 $lower]]
    set chain [lmap entry $order { lindex $entry 1 }]

    # A chain must not end on the first stage of a synchronizer.
    if {[regexp {sync/stage1} [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }

    set previous [port_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous
    puts "place: chain $chain_index on $clock holds [llength $chain] flops"
    incr stitched [llength $chain]
    incr chain_index
  }
  if {$stitched != [llength $flops]} {
    error "place: $stitched of [llength $flops] scan flops on $clock are stitched"
  }
}

# port buffers and electrical repair
buffer_ports
repair_design

# legal placement
# Legalizing moves some drivers far enough to break the slew limit, so repair runs again on the legal placement.
detailed_placement
repair_design
detailed_placement
check_placement -verbose

# every endpoint constrained
# check_setup passes an output that has only a -min delay, so unconstrained setup paths are looked for as
# well. Hold is left out, since the crossings have no hold check by intent.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set problems [utl::teeStringEnd]
sta::redirect_string_begin
report_checks -path_delay max -unconstrained -to [concat [all_outputs] [all_registers -data_pins]] \
  -path_group unconstrained -group_path_count 10 -format end
set unconstrained [string trim [sta::redirect_string_end]]
if {![string match "No paths found*" $unconstrained]} {
  append problems $unconstrained
}
if {[string trim $problems] ne ""} {
  puts $problems
  error "place: the constraints leave endpoints unconstrained"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT_DIR)/$top.odb
write_def $::env(OUT_DIR)/$top.def
