source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source $::env(TECH_DIR)/layers.tcl

if {[info exists partition] && [info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/$partition.lef
}
read_def $::env(DEF)
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]

# Only the touched nets are left as routable nets. Every other net is special metal that the router keeps.
set_routing_layers -signal [join $signal_layers($top) -] -clock [join $trunk_layers($top) -]
set_global_routing_layer_adjustment [join $signal_layers($top) -] $routing_adjustment
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set file [open $out_dir/drc.rpt]
set drc [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$drc > 0} {
  error "metal_eco: $drc detailed route violations, see $out_dir/drc.rpt"
}
write_def $out_dir/routed.def
