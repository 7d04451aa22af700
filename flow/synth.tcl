yosys -import
source flow/$::env(LEVEL).tcl
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

# libraries
set cell_libs {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]
}
set seq_lib [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib -overwrite $platform/lib/NLDM/$macro.lib
}

# design
foreach file $rtl_files {
  read_verilog -defer $file
}
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 {*}$kept_modules
synth -top $top -flatten -noabc
splitnets
yosys rename -wire t:*DFF*

# flops and logic
# DFFHQx4 has no scan twin, and SDF*, ICG* and the small xp cells are the platform's own dont_use list.
set dont_use {DFFHQx4_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFL*}
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# only the reset synchronizers may hold flops with an asynchronous reset
select -assert-none t:DFFASRHQNx1_ASAP7_75t_L reset_sync %d

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
set liberty_args [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]
abc -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and netlist
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
opt_clean -purge
check -assert
set stat_args $liberty_args
foreach macro $macros {
  lappend stat_args -liberty $platform/lib/NLDM/$macro.lib
}
tee -o $out_dir/area.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
