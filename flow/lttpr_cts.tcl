source flow/lttpr.tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl
read_db $::env(IN_DB)
set_dont_use $dont_use
read_constraints $flow_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_wire_rc -clock -layer [lindex $trunk_layers($top) 0]
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]

# buffer at x y (um) for some loads of a net
proc insert_clock_buffer {net loads master x y name} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc sinks {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clock arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index corner transition clock edge
      if {$corner eq "ss" && $clock eq "core_clk" && $edge eq "^" && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "cts: no propagated core_clk arrival at $pin"
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# root buffer beside core_clk
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [center [lindex [$clock_port getBPins] 0]] pin_x pin_y
set root [insert_clock_buffer $clock_net [sinks $clock_net] $root_buffer [expr {$pin_x - 6.0}] $pin_y clock_root]
set root_net [[$root findITerm Y] getNet]

# partition gates and the top's branch
set partition_gates {}
set top_loads {}
foreach term [sinks $root_net] {
  set inst [$term getInst]
  set gated [$inst findITerm GCLK]
  set lane ""
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach load [[$gated getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set lane [$load getInst]
      }
    }
  }
  if {$lane ne ""} {
    lappend partition_gates [list $inst $lane]
  } else {
    lappend top_loads $term
  }
}
if {[llength $partition_gates] != 8} {
  error "cts: [llength $partition_gates] partition gates on the root, not 8"
}
set branch [insert_clock_buffer $root_net $top_loads $trunk_buffer [expr {$pin_x - 8.0}] $pin_y clock_top_delay_0]
set top_net [[$branch findITerm Y] getNet]
puts "cts: [llength $top_loads] top clock loads on the delayed branch"

# partition trunks
# A buffer beside each gate drives its trunk, because the gate is too weak for the first segment. Every trunk gets
# the buffer count of the longest.
set longest 0.0
foreach entry $partition_gates {
  lassign $entry gate lane
  lassign [center $gate] gate_x gate_y
  lassign [center [$lane findITerm core_clk]] lane_x lane_y
  set length [expr {abs($gate_y - $lane_y) + abs($gate_x - $lane_x)}]
  set longest [expr {max($longest, $length)}]
}
set stages [expr {int(ceil($longest / $trunk_segment))}]
foreach entry $partition_gates {
  lassign $entry gate lane
  lassign [center $gate] gate_x gate_y
  lassign [center [$lane findITerm core_clk]] lane_x lane_y
  set lane_x [expr {$lane_x + 1.5}]
  set gate_x [expr {$gate_x - [string index [$lane getName] end] % 4 * $trunk_spacing}]
  set rise [expr {abs($gate_y - $lane_y)}]
  set run [expr {abs($gate_x - $lane_x)}]
  set net [[$gate findITerm GCLK] getNet]
  $net setSigType CLOCK
  set driver [insert_clock_buffer $net [list [$lane findITerm core_clk]] $trunk_buffer [expr {$gate_x - 1.0}] $gate_y \
    [$lane getName]_trunk_0]
  set net [[$driver findITerm Y] getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {($rise + $run) * $stage / $stages}]
    if {$along <= $rise} {
      set x $gate_x
      set y [expr {$gate_y + ($lane_y > $gate_y ? $along : -$along)}]
    } else {
      set x [expr {$gate_x - ($along - $rise)}]
      set y $lane_y
    }
    set buffer [insert_clock_buffer $net [list [$lane findITerm core_clk]] $trunk_buffer $x $y \
      [$lane getName]_trunk_$stage]
    set net [[$buffer findITerm Y] getNet]
  }
}
puts "cts: eight partition trunks of [expr {$stages + 1}] buffers, longest path [format %.1f $longest] um"
detailed_placement

# top tree, below the delayed branch, the link gates and pclk
set tree_nets [list [$top_net getName]]
foreach term [$top_net getITerms] {
  set gated [[$term getInst] findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend tree_nets [[$gated getNet] getName]
  }
}
foreach port {pclk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "cts: trees on $tree_nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_sink_buffer -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# straggling leaf sinks
# The clusterer hands leftover sinks to any leaf with room, however far away. A sink farther than the cluster
# diameter from its leaf buffer moves to the nearest leaf buffer below the same tree net.
proc tree_root {net} {
  global tree_nets
  while {[$net getName] ni $tree_nets} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$net getName]
}
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves [list $inst [tree_root [[$inst findITerm A] getNet]]]
  }
}
set moved 0
foreach entry $leaves {
  lassign $entry buffer root
  foreach sink [sinks [[$buffer findITerm Y] getNet]] {
    set sink_inst [$sink getInst]
    set best [distance $buffer $sink_inst]
    if {$best <= $cts_cluster_diameter} continue
    set target ""
    foreach other $leaves {
      lassign $other candidate candidate_root
      if {$candidate_root ne $root || $candidate eq $buffer} continue
      set length [distance $candidate $sink_inst]
      if {$length < $best} {
        set best $length
        set target $candidate
      }
    }
    if {$target ne ""} {
      $sink disconnect
      $sink connect [[$target findITerm Y] getNet]
      incr moved
    }
  }
}
puts "cts: $moved leaf sinks moved to a nearer leaf buffer"

# A leaf buffer whose sinks have all moved would drive an empty net, so it is removed.
set emptied 0
foreach entry $leaves {
  set buffer [lindex $entry 0]
  set net [[$buffer findITerm Y] getNet]
  if {[llength [sinks $net]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "cts: $emptied leaf buffers left without sinks removed"

# upper tree nets
# The strip is tall and narrow, so a net above the leaf buffers can spread its leaves over 130 um, which gave them up
# to 102 ps of slew. Each such net gets one buffer per group of at most upper_loads leaves along its longer side,
# halfway between the driver and the group. Every net is split, so that every leaf keeps the same depth.
set upper_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
  set net [[$inst findITerm Y] getNet]
  foreach term [sinks $net] {
    if {[string match clkbuf_leaf_* [[$term getInst] getName]]} {
      lappend upper_nets $net
      break
    }
  }
}
set added 0
foreach net $upper_nets {
  set ordered {}
  set xs {}
  set ys {}
  foreach term [sinks $net] {
    lassign [center [$term getInst]] x y
    lappend ordered [list $term $x $y]
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -real -index [expr {$span_x > $span_y ? 1 : 2}] $ordered]
  set groups [expr {int(ceil([llength $ordered] / double($upper_loads)))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
  for {set index 0} {$index < $groups} {incr index} {
    set terms {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
      lassign $entry term x y
      lappend terms $term
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $terms]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $terms]) / 2}]
    insert_clock_buffer $net $terms $upper_buffer $x $y [$net getName]_split_$index
    incr added
  }
}
puts "cts: [llength $upper_nets] upper tree nets split by $added buffers"
detailed_placement
estimate_parasitics -placement

# trunk balance
# The target stays fixed, at the latest trunk or later where the top's own tree is already later, since the top's
# branch can only be delayed. Chasing the latest trunk instead raised all eight by 50 ps.
set file [open $::env(PARTITION_VIEWS)/${partition}_ss.latency]
set partition_insertion [string trim [read $file]]
close $file
sta::worst_slack_cmd max
set top_start [mean_clock_arrival core_clk ss]
set trunk_target ""
for {set round 0} {$round < 6} {incr round} {
  set arrivals {}
  foreach entry $partition_gates {
    lassign $entry gate lane
    dict set arrivals [$lane getName] [clock_arrival [$lane getName]/core_clk]
  }
  puts "cts: partition clock arrivals [dict map {name time} $arrivals { format %.1f $time }]"
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  if {$trunk_target eq ""} {
    set trunk_target [expr {max($latest, $top_start - $partition_insertion)}]
  }
  set inserted_now 0
  foreach entry $partition_gates {
    lassign $entry gate lane
    set count [expr {round(($trunk_target - [dict get $arrivals [$lane getName]]) / $trunk_step)}]
    set net [[$gate findITerm GCLK] getNet]
    lassign [center $gate] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_clock_buffer $net [sinks $net] $delay_buffer [expr {$x - 2.0 - $index * 0.5}] $y \
        [$lane getName]_trunk_delay_${round}_$index
      incr inserted_now
    }
  }
  if {!$inserted_now} break
  detailed_placement
  estimate_parasitics -placement
}
if {$inserted_now} {
  error "cts: the trunks were still being balanced after six rounds"
}

# top branch delay, to the trunk arrival plus the partition's own insertion delay
# Each delay buffer goes beside the branch head where legalization left it. The row at the port is full, and a chain
# placed there drove the branch buffer 37 um away at 72 ps of slew.
set target [expr {$latest + $partition_insertion}]
proc delay_top_branch {count} {
  global branch delay_buffer inserted
  for {set index 0} {$index < $count} {incr index} {
    incr inserted
    set first [$branch findITerm A]
    lassign [center $branch] x y
    set branch [insert_clock_buffer [$first getNet] [list $first] $delay_buffer [expr {$x - 0.5}] $y \
      clock_top_delay_$inserted]
  }
  detailed_placement
  estimate_parasitics -placement
  return [mean_clock_arrival core_clk ss]
}
set inserted 0
set start [mean_clock_arrival core_clk ss]
set top_mean $start
if {$top_mean < $target - $trunk_step} {
  set top_mean [delay_top_branch 4]
  set step [expr {($top_mean - $start) / 4.0}]
  set count [expr {int(floor(($target - $top_mean) / $step))}]
  if {$count > 0} {
    set top_mean [delay_top_branch $count]
  }
}
puts [format "cts: top registers at %.1f ps, partition registers at %.1f ps (trunk %.1f, partition %.1f)" \
  $top_mean $target $latest $partition_insertion]

# timing repair, with the port budgets read again against the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
repair_design -slew_margin $slew_margin {*}$repair_args
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end > $::env(OUT_DIR)/hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(OUT_DIR)/$top.odb
