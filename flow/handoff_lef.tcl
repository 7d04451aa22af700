source flow/$::env(LEVEL).tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set out $::env(OUT)

# abstract of the whole level
write_abstract_lef -bloat_occupied_layers $out

# read back against the die and the ports
read_lef $out
set abstract [[ord::get_db] findMaster $top]
set die [$block getDieArea]
if {$abstract eq "NULL" || [$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
  error "handoff: $out has no macro $top of the die's size"
}
set ports [lsort [lmap port [$block getBTerms] { $port getName }]]
set pins [lsort [lmap pin [$abstract getMTerms] { $pin getName }]]
if {$pins ne $ports} {
  error "handoff: $out has [llength $pins] pins and the block [llength $ports] ports, not the same names"
}
set dbu [$block getDbUnitsPerMicron]
puts "handoff: $top abstract [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um, [llength $pins] pins"
