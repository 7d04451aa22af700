set platform $::env(PLATFORM_DIR)
set out_dir $::env(TECH_DIR)
set macros $::env(MACROS)
file mkdir $out_dir

proc read_view {file} {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $file
  foreach library [get_libs *] {
    if {[get_name $library] ni $before} {
      return $library
    }
  }
  error "longlife: $file adds no library"
}

# kit corners
set corners {}
foreach corner {SS TT FF} {
  set library [read_view [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]]
  set conditions [$library default_operating_conditions]
  dict set corners $corner [list [format %.2f [$conditions voltage]] [format %.0f [$conditions temperature]]]
}
set slow [dict get $corners SS]
set fast [dict get $corners FF]

# time unit of the kit's cells, in which every SDC is written
set picosecond [sta::time_sta_ui 1e-12]
if {abs($picosecond - 1.0) > 1e-6} {
  error "longlife: the kit's cells are not timed in ps"
}

# macros with a typical view only
set typical_only {}
foreach macro $macros {
  set views [glob -nocomplain $platform/lib/NLDM/${macro}.lib $platform/lib/NLDM/${macro}_*.lib*]
  if {![llength $views]} {
    error "longlife: the kit has no Liberty for $macro"
  }
  set seen {}
  foreach view $views {
    set library [read_view $view]
    if {[$library find_liberty_cell $macro] eq "NULL"} {
      error "longlife: $view does not define $macro"
    }
    set conditions [$library default_operating_conditions]
    lappend seen [list [format %.2f [$conditions voltage]] [format %.0f [$conditions temperature]]]
  }
  if {$slow ni $seen || $fast ni $seen} {
    lappend typical_only $macro
    puts "longlife: $macro has views at $seen only, so it takes the SRAM derate"
  }
}

# derates: 5% OCV and 5% aging on cells, 5% on nets, 10% OCV and 5% aging on typical-only views
set ocv 0.05
set aging 0.05
set typical_ocv 0.10
set cell_late [format %.4f [expr {(1 + $ocv) * (1 + $aging)}]]
set cell_early [format %.4f [expr {1 - $ocv}]]
set net_late [format %.4f [expr {1 + $ocv}]]
set net_early [format %.4f [expr {1 - $ocv}]]
set macro_late [format %.4f [expr {(1 + $typical_ocv) * (1 + $aging)}]]
set macro_early [format %.4f [expr {1 - $typical_ocv}]]
set data_transition 120
set clock_transition 60

set sdc [open $out_dir/longlife.sdc w]
puts $sdc "# written by scripts/longlife.tcl from $platform"
puts $sdc ""
puts $sdc "# ocv and aging"
puts $sdc "set_timing_derate -late -cell_delay $cell_late"
puts $sdc "set_timing_derate -early -cell_delay $cell_early"
puts $sdc "set_timing_derate -late -net_delay $net_late"
puts $sdc "set_timing_derate -early -net_delay $net_early"
puts $sdc ""
puts $sdc "# typical-only macros"
puts $sdc "# A level that holds none of these macros (the top) skips them, so that no derate names a missing cell."
puts $sdc "foreach macro {$typical_only} {"
puts $sdc "  set views \[get_lib_cells -quiet */\$macro\]"
puts $sdc "  if {\[llength \$views\]} {"
puts $sdc "    set_timing_derate -late -cell_delay $macro_late \$views"
puts $sdc "    set_timing_derate -early -cell_delay $macro_early \$views"
puts $sdc "  }"
puts $sdc "}"
puts $sdc ""
puts $sdc "# transition limits"
puts $sdc "set_max_transition $data_transition \[current_design\]"
puts $sdc "set_max_transition -clock_path $clock_transition \[all_clocks\]"
close $sdc

# trunk and routing layers
read_lef [glob $platform/lef/asap7_tech_1x_*.lef]
set tech [[ord::get_db] getTech]
# M1 carries only cell pins and rails, so signal routing starts on M2.
set levels {
  lttpr_lane {signal {M2 M6} trunk {M5 M6} supply {M5 M6}}
  lttpr      {signal {M2 M7} trunk {M6 M7} supply {M8 M9}}
}
set layers [open $out_dir/layers.tcl w]
puts $layers "# written by scripts/longlife.tcl from the kit's technology LEF"
dict for {level uses} $levels {
  puts $layers ""
  dict for {use pair} $uses {
    foreach name $pair {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "longlife: $name is no routing layer of the kit"
      }
    }
    lassign $pair low high
    if {$use eq "trunk"} {
      set directions [lmap name $pair { string tolower [[$tech findLayer $name] getDirection] }]
      puts $layers "# $level trunk: $low [lindex $directions 0], $high [lindex $directions 1]"
    }
    puts $layers "set ${use}_layers($level) {$low $high}"
  }
}
close $layers
