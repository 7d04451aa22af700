source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

read_verilog $::env(NETLIST)
link_design $top
set_dont_use $dont_use
read_constraints $flow_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

replace_scan_flops

# outline
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set height [expr {$outline_rows * $row_height}]
set core_bottom [expr {$core_inset_rows * $row_height}]
set core_top [expr {$height - $core_bottom}]
set core_height [expr {$core_top - $core_bottom}]
set width $outline_width
puts [format "floorplan: %.1f um2 of cells and macros, outline %.3f x %.3f um, core %.1f%% full" \
  $cell_area $width $height [expr {100 * $cell_area / ($width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] -site $site_name
source $platform/openRoad/make_tracks.tcl

# macros
# A macro's y is a multiple of the M4 pitch and the row height, so that its pins sit on tracks.
set macro_grid 2.16
set placed_boxes {}
foreach {master fraction orient} $macro_places {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq $master} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "floorplan: no instance of $master"
  }
  set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {round($fraction * $width / $site_width) * $site_width}]
  set y [expr {round(($height - $macro_height) / 2 / $macro_grid) * $macro_grid}]
  if {$x < 0 || $x + $macro_width > $width} {
    error "floorplan: $master at x $x lies outside the core"
  }
  foreach box $placed_boxes {
    lassign $box left right
    if {$x < $right + 2 * $macro_halo && $x + $macro_width + 2 * $macro_halo > $left} {
      error "floorplan: $master at x $x overlaps another macro or its halo"
    }
  }
  lappend placed_boxes [list $x [expr {$x + $macro_width}]]
  set gap_west [expr {$x - $macro_halo}]
  set gap_east [expr {$width - $x - $macro_width - $macro_halo}]
  foreach gap [list $gap_west $gap_east] {
    if {$gap > 0 && $gap < $macro_edge_gap} {
      error "floorplan: $master leaves a $gap um row segment at the core edge"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # keep-out over the macro and its halo
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts "floorplan: [$inst getName] ($master) at $x $y $orient"
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# rx_clk and rx_data enter on the west edge. The rest leave on the east edge, with core_clk at its middle.
set west_pins {}
set east_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name eq "core_clk"} continue
  if {$name eq "rx_clk" || [string match rx_data* $name]} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}
place_pin -pin_name core_clk -layer $pin_layer -location [list $width [expr {$height / 2}]] -force_to_die_boundary \
  -pin_size {0.072 0.024}
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 0.192

write_db $::env(OUT_DIR)/$top.odb
