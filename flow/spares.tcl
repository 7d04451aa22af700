source flow/$::env(LEVEL).tcl
source flow/kit.tcl

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas that hold groups
# The core, or at the top the RX column west of the partitions and the strip east of them.
set core [$block getCoreArea]
set areas [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lttpr_lane"} {
    lappend partitions [$inst getBBox]
  }
}
if {[llength $partitions]} {
  set west [tcl::mathfunc::min {*}[lmap box $partitions { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $partitions { $box xMax }]]
  set halo [expr {round($lane_halo_x * $dbu)}]
  dict set areas rx [list [$core xMin] [$core yMin] [expr {$west - $halo}] [$core yMax]]
  dict set areas strip [list [expr {$east + $halo}] [$core yMin] [$core xMax] [$core yMax]]
}

# keep-outs of macros and their halos
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# group centres
# Each area is cut into columns x rows tiles with a group at each centre. A centre that falls in a keep-out moves
# to the nearer side of it in x. An area without flops holds no clock leaf within their reach.
set centres {}
foreach {area columns rows weight flops} $spare_areas {
  lassign [dict get $areas $area] x0 y0 x1 y1
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y1 - ($row + 0.5) * ($y1 - $y0) / $rows}]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
          set x [expr {$x - $kx0 < $kx1 - $x ? $kx0 : $kx1}]
        }
      }
      lappend centres [list [expr {round($x)}] [expr {round($y)}] $weight $flops]
    }
  }
}

# tie nets
# A tie cell drives at most spare_tie_fanout inputs, to stay inside its capacitance limit. Its net takes another name
# than the cell, since a Verilog netlist cannot hold a wire and a cell of one name.
proc tie_net {group value} {
  global db block spare_tie_fanout tie_load tie_count
  set key $group,$value
  if {![info exists tie_load($key)] || $tie_load($key) >= $spare_tie_fanout} {
    set index [incr tie_count($group)]
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie_$index]
    set net [odb::dbNet_create $block spare_${group}_tie_net_$index]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    set ::tie_net($key) $net
    lappend ::tie_nets $net
    set tie_load($key) 0
    lappend ::group_insts($group) $inst
  }
  incr tie_load($key)
  return $::tie_net($key)
}

# spares
# Inputs are tied low, except the flops' asynchronous set and reset, which are tied high so that the flops stay
# inactive. Clock pins are tied low. Outputs stay open.
set high_pins {SETN RESETN}
set tie_nets {}
set group 0
set created 0
foreach centre $centres {
  lassign $centre x y weight flops
  set group_insts($group) {}
  foreach {kind master count} $spare_mix {
    if {!$flops && [regexp {^(SDF|DFF)} $master]} continue
    for {set index 0} {$index < $count * $weight} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] spare_${group}_${kind}_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect [tie_net $group [expr {[[$term getMTerm] getName] in $high_pins}]]
        }
      }
      lappend group_insts($group) $inst
      incr created
    }
  }
  foreach inst $group_insts($group) {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "spares: group %d at %.2f %.2f, %d cells" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [llength $group_insts($group)]]
  incr group
}
puts "spares: $created spare cells in $group groups"

# supplies, then dont_touch
# A dont_touch net takes no new pin, and global_connect skips a dont_touch cell, so both are marked last.
global_connect
foreach group [array names group_insts] {
  foreach inst $group_insts($group) {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# legal placement
detailed_placement
check_placement -verbose
write_db $::env(OUT_DIR)/$top.odb
write_def $::env(OUT_DIR)/$top.def
