source flow/lttpr.tcl
source flow/kit.tcl
set views $::env(PARTITION_VIEWS)

read_lef $views/$partition.lef
read_verilog $::env(NETLIST)
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

replace_scan_flops

# partition outline and row grid
set master [$db findMaster $partition]
set lane_width [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]
set site [[$db findMaster $tap_cell] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set lane_rows [expr {round($lane_height / $row_height)}]
if {abs($lane_rows * $row_height - $lane_height) > 1e-3} {
  error "floorplan: $partition is $lane_height um high, not a whole number of rows"
}
set lanes [lsort -dictionary [get_cells -filter "ref_name == $partition"]]
if {[llength $lanes] != 8} {
  error "floorplan: [llength $lanes] instances of $partition, not 8"
}

# channel height
# Partition origins are kept on a multiple of 2.16 um (8 rows, 45 M4 tracks), so that the partitions' rows and edge
# pins fall on the top's rows and tracks. The channel is the first whole-row height above the target that allows it.
set channel_rows [expr {int(ceil($channel_target / $row_height))}]
while {($lane_rows + $channel_rows) % $grid_rows} {
  incr channel_rows
}
set channel [expr {$channel_rows * $row_height}]
if {$channel > $channel_limit} {
  error "floorplan: channel of $channel um is over the $channel_limit um limit"
}
set lane_pitch [expr {$lane_height + $channel}]

# die and core
set core_height [expr {8 * $lane_height + 7 * $channel}]
set die_height [expr {$core_height + 2 * $core_margin}]

# The width follows the aspect target, and grows where a wide partition would leave the strip narrower than its
# target. It is kept to whole steps of 0.432 um, a whole number of sites and M5 tracks.
set lane_x [expr {$core_margin + $rx_column}]
set strip_x [expr {$lane_x + $lane_width + $lane_halo_x}]
set grid_x [expr {8 * $site_width}]
set die_width [expr {max($die_height / $aspect, $strip_x + $strip_target + $core_margin)}]
set die_width [expr {ceil($die_width / $grid_x - 1e-6) * $grid_x}]
set strip_width [expr {$die_width - $core_margin - $strip_x}]
if {abs($die_height / $die_width - $aspect) > 0.05 * $aspect} {
  error [format "floorplan: aspect 1:%.2f is not within 5%% of 1:%.1f, because the partition is %.1f um wide" \
    [expr {$die_height / $die_width}] $aspect $lane_width]
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions, lane 0 at the north
foreach lane $lanes {
  set index [string range [get_name $lane] end end]
  set y [expr {$core_margin + (7 - $index) * $lane_pitch}]
  place_macro -macro_name [get_name $lane] -location [list $lane_x $y] -orientation R0
}
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.2f um, strip %.2f um" \
  $die_width $die_height $lane_width $lane_height $channel $strip_width]

# rows and taps
# The channels are for wiring only, so each row that crosses one is split into its RX column and strip parts.
set channel_x0 [expr {round(($lane_x - $lane_halo_x) * $dbu)}]
set channel_x1 [expr {round($strip_x * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  set offset [expr {fmod($y - $core_margin + $row_height / 2, $lane_pitch)}]
  if {$offset < $lane_height || [$box xMin] >= $channel_x0 || [$box xMax] <= $channel_x1} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $x0 $origin_y $orient HORIZONTAL \
    [expr {($channel_x0 - $x0) / $step}] $step
  odb::dbRow_create $block ${name}_east $site $channel_x1 $origin_y $orient HORIZONTAL \
    [expr {($x1 - $channel_x1) / $step}] $step
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo_x -halo_width_y $lane_halo_y

# unit regions in the strip
proc strip_region {name instances x0 y0 x1 y1} {
  global dbu
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "floorplan: region %s at %.2f %.2f %.2f %.2f holds %d cells" $name $x0 $y0 $x1 $y1 [llength $instances]]
}
proc unit_cells {patterns} {
  set instances {}
  foreach pattern $patterns {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend instances $inst
      }
    }
  }
  return $instances
}
proc unit_area {instances} {
  global dbu
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Each link's units are centered on the channel in the middle of its four partitions.
set strip_x1 [expr {$die_width - $core_margin}]
foreach link {a b} first {0 4} {
  set cells [unit_cells [lmap unit $link_units { string cat $unit _$link /* }]]
  set height [expr {[unit_area $cells] / $region_density / $strip_width}]
  set middle [expr {$core_margin + (5 - $first) * $lane_pitch + $lane_height + $channel / 2}]
  strip_region link_$link $cells $strip_x [expr {$middle - $height / 2}] $strip_x1 [expr {$middle + $height / 2}]
}

# The register file sits at the north end of the strip, under the APB pins, with the pclk registers of the reset
# crossings.
set cells [unit_cells $apb_units]
set height [expr {max([unit_area $cells] / $region_density / $strip_width, $region_minimum)}]
set strip_y1 [expr {$die_height - $core_margin}]
strip_region apb $cells $strip_x [expr {$strip_y1 - $height}] $strip_x1 $strip_y1
set apb_y0 [expr {$strip_y1 - $height}]

# status registers under the north pins
# The status outputs have half a cycle outside the block, and link B's region lies 300 um from their pins. Their
# registers, with the inverter or buffer before each port, leave their link's region for one below the register file,
# so that the flight falls on the full-cycle paths into them.
set cells {}
foreach port [get_ports status_*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "floorplan: no register drives [get_name $port]"
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      break
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      error "floorplan: [get_name $port] is driven through [$inst getName], not a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}
set cells [lsort -unique $cells]
foreach inst $cells {
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
}
set side [expr {max(sqrt([unit_area $cells] / $region_density), $region_minimum)}]
strip_region status $cells $strip_x [expr {$apb_y0 - $side}] [expr {$strip_x + $side}] $apb_y0

# The clock-gate bank sits beside core_clk, at mid-height on the east edge. The core reset synchronizer and the core
# end of its crossing to pclk sit with it, because the bank passes the core reset on to every link unit. Left free,
# they went to the north edge beside the register file, 200 um from the bank. The crossing's pclk registers, and the
# gates fed by one of them or by the register file, stay with the register file, because the pclk tree has no other
# sinks at mid-height. A gate whose inputs only share a net with such a register stays here. The core end's held
# reset is one: its hold input also feeds the pclk synchronizer, and placed north it added 400 um to the core reset.
set pclk_net [[$block findBTerm pclk] getNet]
proc on_pclk {inst} {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL" || ![$term isInputSignal]} continue
    foreach other [[$term getNet] getITerms] {
      if {![$other isOutputSignal]} continue
      set clock [[$other getInst] findITerm CLK]
      set group [[$other getInst] getGroup]
      if {($clock ne "NULL" && [$clock getNet] eq $::pclk_net) || ($group ne "NULL" && [$group getName] eq "apb")} {
        return 1
      }
    }
  }
  return 0
}
set cells {}
foreach inst [unit_cells $gate_units] {
  set clock [$inst findITerm CLK]
  if {[$inst getGroup] ne "NULL"} continue
  if {$clock ne "NULL" ? [$clock getNet] eq $pclk_net : [on_pclk $inst]} continue
  lappend cells $inst
}
set side [expr {max(sqrt([unit_area $cells] / $region_density), $region_minimum)}]
set middle [expr {$die_height / 2}]
strip_region gates $cells [expr {$strip_x1 - $side}] [expr {$middle - $side / 2}] $strip_x1 [expr {$middle + $side / 2}]

# pins
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}
proc lane_span {index} {
  global core_margin lane_pitch lane_height
  set y0 [expr {$core_margin + (7 - $index) * $lane_pitch}]
  return [format "%.3f-%.3f" $y0 [expr {$y0 + $lane_height}]]
}
for {set index 0} {$index < 8} {incr index} {
  set_io_pin_constraint -pin_names [port_names "rx_clk_$index rx_data_$index*"] -region left:[lane_span $index]
  set_io_pin_constraint -pin_names [port_names tx_data_$index*] -region right:[lane_span $index]
}
# The north pins stay over the strip, because no rows lie along the north edge of partition 0 for their buffers.
set_io_pin_constraint -pin_names [port_names {pclk presetn apb_* irq status_* scan_*}] \
  -region [format "top:%.3f-%.3f" $strip_x $strip_x1]
place_pin -pin_name core_clk -layer $pin_layer_east -location [list $die_width $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names core_rst_n -region [format "right:%.3f-%.3f" [expr {$middle - 4}] [expr {$middle + 4}]]
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_north

write_db $::env(OUT_DIR)/$top.odb
