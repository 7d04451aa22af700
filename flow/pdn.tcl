source flow/$::env(LEVEL).tcl
source flow/kit.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the block's supply pins, which the top's M7 straps pick up.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the macro, picked up by the M5 straps that pass over it.
foreach macro $macros {
  define_pdn_grid -name $macro -voltage_domains CORE -macro -cells $macro -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid $macro -layers {M4 M5}
}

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

write_db $::env(OUT_DIR)/$top.odb
