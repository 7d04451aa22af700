source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_db $::env(IN_DB)
read_sdc $func_sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "check_floorplan: MISS $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# utilization, outline and macros of the partition
if {$top eq "lttpr_lane"} {
  # utilization of cells and macros, taps and repair buffers included
  set area 0.0
  set macro_insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macro_insts $inst
    }
  }
  set utilization_now [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "check_floorplan: utilization %.1f%%" [expr {100 * $utilization_now}]]
  if {abs($utilization_now - $utilization) > $utilization_tolerance} {
    miss [format "utilization %.1f%% is not within %.0f points of %.0f%%" [expr {100 * $utilization_now}] \
      [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
  }
  if {abs([um [$die dy]] - $outline_rows * 0.27) > 0.001} {
    miss "outline height [um [$die dy]] um is not $outline_rows rows"
  }

  # macros: orientation, edge rule, halo and keep-out
  set halo [expr {round($macro_halo * $dbu)}]
  foreach {master fraction orient} $macro_places {
    set orientation($master) $orient
    set found [lsearch -all -inline -glob [lmap inst $macro_insts { [$inst getMaster] getName }] $master]
    if {[llength $found] != 1} {
      miss "[llength $found] instances of $master"
    }
  }
  foreach inst $macro_insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set wanted $orientation($master)
    if {[$inst getOrient] ne $wanted} {
      miss "$name is [$inst getOrient], not $wanted"
    }
    if {![$inst isFixed]} {
      miss "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      miss "$name is outside the core"
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]] {
      if {$gap != 0 && [um $gap] - $macro_halo < $macro_edge_gap} {
        miss "$name leaves [format %.2f [um $gap]] um to the core edge along the rows"
      }
    }
    set keep_out 0
    foreach blockage [$block getBlockages] {
      set cover [$blockage getBBox]
      if {[$cover xMin] <= [$box xMin] - $halo && [$cover yMin] <= [$box yMin] - $halo &&
          [$cover xMax] >= [$box xMax] + $halo && [$cover yMax] >= [$box yMax] + $halo} {
        set keep_out 1
      }
    }
    if {!$keep_out} {
      miss "$name has no placement blockage over its halo"
    }
    foreach row [$block getRows] {
      set cover [$row getBBox]
      if {[$cover xMax] > [$box xMin] - $halo && [$cover xMin] < [$box xMax] + $halo &&
          [$cover yMax] > [$box yMin] - $halo && [$cover yMin] < [$box yMax] + $halo} {
        miss "$name: row [$row getName] enters its halo"
        break
      }
    }
    foreach pin [[$inst getMaster] getMTerms] {
      if {[$pin getSigType] ne "SIGNAL"} continue
      set pin_box [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
      set pin_x [expr {[$box xMin] + ([$inst getOrient] eq "MY" ? [[$inst getMaster] getWidth] - [$pin_box xMax] : [$pin_box xMin])}]
      set side [expr {$pin_x - [$box xMin] < [$box getDX] / 2 ? "west" : "east"}]
      set facing [expr {$wanted eq "MY" ? "east" : "west"}]
      if {$side ne $facing} {
        miss "$name: pin [$pin getName] is on the $side side"
        break
      }
    }
  }
}

# die aspect, partition stack, channels and strip of the top
if {$top eq "lttpr"} {
  set die_aspect [expr {double([$die dy]) / [$die dx]}]
  puts [format "check_floorplan: die %.3f x %.3f um, 1:%.2f" [um [$die dx]] [um [$die dy]] $die_aspect]
  if {abs($die_aspect - $aspect) > 0.05 * $aspect} {
    miss [format "die aspect 1:%.2f is not within 5%% of 1:%.1f" $die_aspect $aspect]
  }
  set lane_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      dict set lane_boxes [$inst getName] [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        miss "[$inst getName] is [$inst getOrient], not R0"
      }
      if {![$inst isFixed]} {
        miss "[$inst getName] is not fixed"
      }
    }
  }
  if {[dict size $lane_boxes] != 8} {
    miss "[dict size $lane_boxes] partitions, not 8"
  }
  set strip_west 0
  for {set lane 0} {$lane < 8 && [dict size $lane_boxes] == 8} {incr lane} {
    set box [dict get $lane_boxes u_lane_$lane]
    set strip_west [expr {max($strip_west, [$box xMax])}]
    if {[$box xMin] != [[dict get $lane_boxes u_lane_0] xMin]} {
      miss "u_lane_$lane is not in the column of u_lane_0"
    }
    if {$lane > 0} {
      set above [dict get $lane_boxes u_lane_[expr {$lane - 1}]]
      set channel_now [um [expr {[$above yMin] - [$box yMax]}]]
      if {$channel_now <= 0 || $channel_now > $channel_limit} {
        miss [format "channel between u_lane_%d and u_lane_%d is %.2f um" [expr {$lane - 1}] $lane $channel_now]
      }
    }

    # each lane's rx and tx pins within its partition's height
    foreach term [$block getBTerms] {
      if {![regexp "^(rx_clk|rx_data|tx_data)_$lane\\y" [$term getName]]} continue
      foreach pin [$term getBPins] {
        foreach pin_box [$pin getBoxes] {
          if {[$pin_box yMin] < [$box yMin] || [$pin_box yMax] > [$box yMax]} {
            miss "port [$term getName] lies outside the height of u_lane_$lane"
          }
        }
      }
    }
  }
  set strip_now [um [expr {[$core xMax] - $strip_west}]]
  puts [format "check_floorplan: top strip %.2f um wide east of the partitions" $strip_now]
  if {$strip_now < $strip_target} {
    miss [format "top strip is %.2f um wide, under %.1f um" $strip_now $strip_target]
  }
}

# pins, by the edge that the floorplan gives each port
proc pin_edge {name} {
  foreach {pattern edge} $::pin_edges {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {![llength $pins]} {
    miss "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [pin_edge $name]
  set on_edge [dict get [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}]] $edge]
  if {!$on_edge} {
    miss "port $name is not on the $edge edge"
  }
  if {$layer ne [dict get $pin_layers $edge]} {
    miss "port $name is on $layer, not [dict get $pin_layers $edge]"
  }
  if {$name eq "core_clk" && abs([um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yCenter]}]]) > 1.0} {
    miss "core_clk is not at the middle of the east edge"
  }
}

# well taps
# Every row segment holds a tap cell, and no two taps of a row lie more than twice the tap distance apart, since
# tapcell staggers them between neighbouring rows.
set tap_spacing [expr {round(2 * $tap_distance * $dbu)}]
set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  if {![llength $xs]} {
    incr bare
    if {$bare <= 5} {
      miss "row [$row getName] from [um [$box xMin]] to [um [$box xMax]] um at y [um [$box yMin]] holds no tap"
    }
    continue
  }
  set edges [concat [expr {[$box xMin] - $tap_width}] $xs [expr {[$box xMax]}]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    if {[lindex $edges $index] - [lindex $edges $index-1] - $tap_width > $tap_spacing} {
      miss "row [$row getName] at y [um [$box yMin]] has [um [expr {[lindex $edges $index] - [lindex $edges $index-1]}]] um between taps"
      break
    }
  }
}
if {$bare} {
  miss "$bare row segments hold no tap"
}
puts "check_floorplan: [llength [$block getRows]] row segments, [expr {[llength [$block getRows]] - $bare}] with taps"

# routing layers
set signal_low [[$tech findLayer [lindex $signal_layers($top) 0]] getRoutingLevel]
set signal_high [[$tech findLayer [lindex $signal_layers($top) 1]] getRoutingLevel]
set clock_low [[$tech findLayer [lindex $trunk_layers($top) 0]] getRoutingLevel]
set clock_high [[$tech findLayer [lindex $trunk_layers($top) 1]] getRoutingLevel]
if {[$block getMinRoutingLayer] != $signal_low || [$block getMaxRoutingLayer] != $signal_high} {
  miss "signal routing layers are levels [$block getMinRoutingLayer]-[$block getMaxRoutingLayer], not $signal_layers($top)"
}
if {[$block getMinLayerForClock] != $clock_low || [$block getMaxLayerForClock] != $clock_high} {
  miss "clock routing layers are levels [$block getMinLayerForClock]-[$block getMaxLayerForClock], not $trunk_layers($top)"
}
set supply_high [[$tech findLayer [lindex $supply_layers($top) 1]] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_high} {
        miss "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# scan flops and chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  }
}
if {$plain} {
  miss "$plain flops are not scan flops"
}
if {![dict size $scan_flops]} {
  miss "no scan flops"
}
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# the net ahead of any buffers, and the instance that drives it
proc upstream {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [upstream [[[$term getInst] findITerm A] getNet]]
    }
  }
  return $net
}

proc driver {net} {
  foreach term [[upstream $net] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set on_chain 0
foreach term [$block getBTerms] {
  if {![string match scan_out* [$term getName]]} continue
  set chain [$term getName]
  set net [$term getNet]
  set inst [expr {$net eq "NULL" ? "" : [driver $net]}]
  if {$inst ne "" && [[$inst getMaster] isBlock]} {
    puts "check_floorplan: $chain comes from partition [$inst getName]"
    continue
  }
  if {$inst eq "" || ![dict exists $scan_flops [$inst getName]]} {
    miss "$chain is not driven by a scan flop"
    continue
  }
  if {[regexp {sync/stage1} [$inst getName]]} {
    miss "$chain ends on the first stage of a synchronizer"
  }
  set clocks {}
  set length 0
  while {$inst ne "" && [dict exists $scan_flops [$inst getName]]} {
    incr length
    dict set clocks [dict get $domain [$inst getName]] 1
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      set inst ""
      break
    }
    set inst [driver $net]
    if {$length > [dict size $scan_flops]} break
  }
  set ports [expr {$net eq "NULL" ? {} : [lmap port [[upstream $net] getBTerms] { $port getName }]}]
  if {![string match scan_in* [lindex $ports 0]]} {
    miss "$chain does not start at a scan_in port"
  }
  if {[dict size $clocks] != 1} {
    miss "$chain crosses clocks [dict keys $clocks]"
  }
  puts "check_floorplan: $chain holds $length flops on [dict keys $clocks]"
  incr on_chain $length
}
if {$on_chain != [dict size $scan_flops]} {
  miss "$on_chain of [dict size $scan_flops] scan flops are on a chain"
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses in $::env(IN_DB)"
  exit 1
}
puts "check_floorplan: $::env(IN_DB) meets the floorplan and scan targets"
