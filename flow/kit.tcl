set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# views
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
foreach vt {L SL R} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# The cells are read first so that the session's units are the cells' ps and fF.
foreach family {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the platform's dont_use list, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_L}

# read_sdc only warns when a name matches nothing, and the flow stops on it instead
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no valid)} $text line]} {
    error "constraints: $file: $line"
  }
}
