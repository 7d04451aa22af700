source flow/lttpr.tcl

# RTL of the trial, a patched copy of rtl/
set rtl_files [lmap file $rtl_files {
  expr {[string match rtl/* $file] ? "build/lttpr_trial/$file" : $file}
}]
