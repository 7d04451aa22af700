source flow/lttpr.tcl
source flow/kit.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# The pattern's last VDD strap lies 10 um inside the east core edge, so the edge gets one more.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_edge_pitch -offset $m7_edge_offset -nets VDD
# The VSS strap beside the partition halos gets no via stack on 136 rails, so a second one feeds them.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_edge_pitch -offset $m7_west_offset -nets VSS
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
# pdngen's own V6 and V8 arrays break the deck's cut spacing, so the cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# partitions
# Their supply pins are M6 straps across the whole outline, which the M7 straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
  -halo [list $lane_halo_x $lane_halo_y $lane_halo_x $lane_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# every supply pin on its net, and each net whole
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $open]} {
  error "pdn: [llength $open] supply pins are unconnected, first [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(OUT_DIR)/$net.grid.rpt
}

# bump feed points
# Each rail has a bump every 50 um, VSS offset by half a pitch in both directions, and a bump feeds the grid at
# every M9 strap of its net under its 16 um pad. The points are written for the IR analysis.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $::env(OUT_DIR)/sources.toml w]
puts $sources "# written by flow/lttpr_pdn.tcl: the bump feed points of the top's supply grid"
puts $sources "\[power\]"
foreach net {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  set points {}
  for {set y [expr {$bump_pitch / 2 + $offset}]} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch / 2 + $offset}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
      foreach strap $straps {
        set center [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $dbu}]
        if {abs($center - $x) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $center $y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "pdn: $net fed at [llength $points] points"
}
close $sources

write_db $::env(OUT_DIR)/$top.odb
