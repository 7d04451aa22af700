source flow/lttpr.tcl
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
# Placement stops at a higher overflow than the default, because the cells outside the regions spread no further
# around the region fences and the placer diverges beyond it. Detailed placement legalizes the rest.
global_placement -timing_driven -density $place_density -overflow $place_overflow

# scan chains
# The top's chains take the scan ports that no partition uses. Each chain covers a band of the strip, running
# south along its east half and back north along its west half, so that both ends are near the north edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $term connect $net
  }
  return [$term getNet]
}

set scan_ports {}
foreach index [lsort -integer [lmap port [get_ports scan_in*] { regsub {.*\[([0-9]+)\]} [get_name $port] {\1} }]] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend scan_ports $index
  }
}
set chain_count [expr [join [dict values $scan_chains] +]]
if {[llength $scan_ports] != $chain_count} {
  error "place: [llength $scan_ports] free scan ports for $chain_count chains"
}

foreach {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [concat [center $inst] $inst]
    }
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set band_size [expr {int(ceil(double([llength $flops]) / $chains))}]
  for {set band 0} {$band < $chains} {incr band} {
    set members [lrange $flops [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set middle [lindex [lsort -integer [lmap entry $members { lindex $entry 0 }]] [expr {[llength $members] / 2}]]
    set east {}
    set west {}
    foreach entry $members {
      lappend [expr {[lindex $entry 0] >= $middle ? "east" : "west"}] $entry
    }
    set order [concat [lsort -integer -decreasing -index 1 $east] [lsort -integer -index 1 $west]]
    set chain [lmap entry $order { lindex $entry 2 }]

    # A chain must not end on the first stage of a synchronizer.
    if {[string match */stage1* [[lindex $chain end] getName]]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }

    set index [lindex $scan_ports 0]
    set scan_ports [lrange $scan_ports 1 end]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
      $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    $scan_out connect $previous
    puts "place: chain $index on $clock holds [llength $chain] flops"
  }
}

# port buffers and electrical repair
# Repair keeps 10% of the slew limit in hand, because legalization still moves cells by a few microns.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 10 {*}$repair_args

# legal placement
# The regions only guide global placement. They are removed before legalization, so that port and repair buffers,
# which join no group, settle beside them, while the units stay where global placement put them.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
detailed_placement
check_placement -verbose

# every endpoint constrained
# check_setup passes an output that has only a -min delay, so unconstrained setup paths are looked for as well.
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

# placed timing at SS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(OUT_DIR)/hold.rpt
write_db $::env(OUT_DIR)/$top.odb
write_def $::env(OUT_DIR)/$top.def
