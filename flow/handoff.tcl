source flow/$::env(LEVEL).tcl
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# corners of the sign-off run
# Where the kit holds two releases of a library, the older one is read, as for the partition's views.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT SLVT RVT} {
      set releases [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_[string toupper $corner]_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $releases 0]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists partition]} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/${partition}_$corner.lib
  }
}
read_db $::env(IN_DB)

# parasitics of the final layout
read_spef $::env(SPEF)

# constraints
# Port budgets count from the register nearest the mean clock arrival, which at_mean_arrival finds on the built
# tree. A name that matches nothing stops the session, because read_sdc only warns of it.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no valid)} $messages line]} {
  error "handoff: $::env(SDC): $line"
}
set_propagated_clock [all_clocks]

# worst slack at each corner
set slacks {}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
    set slack [expr {$path ne "" ? [format %.2f [get_property $path slack]] : "none"}]
    lappend slacks [list $corner $check $slack]
    puts "handoff: $top [file tail $::env(SDC)] $corner $check slack $slack"
  }
}

# The constraints are written as the session holds them, with the long-life fragment in line and each port
# budget's reference pin named, so that they stand without the project's files.
if {[info exists ::env(WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(WRITE_SDC)
  set file [open $::env(SLACK) w]
  puts $file [join $slacks \n]
  close $file

  # insertion delay of each clock, the mean arrival at its registers with the SDC's driving cell at the pin
  # A clock that reaches only a partition has no register at this level and reads 0.
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set delays [lmap corner $corners { format %.1f [mean_clock_arrival $name $corner] }]
    puts "handoff: $top [file tail $::env(SDC)] $name insertion delay [join $delays { }] ps at $corners"
  }
}

# A written SDC must give the slack of the project's own to a tenth of a picosecond.
if {[info exists ::env(EXPECT)]} {
  set file [open $::env(EXPECT)]
  set expected [split [string trim [read $file]] \n]
  close $file
  foreach want $expected have $slacks {
    set before [lindex $want 2]
    set after [lindex $have 2]
    if {"none" in [list $before $after] ? $before ne $after : abs($before - $after) > 0.1} {
      error "handoff: $::env(SDC) gives {$have}, the project's SDC gave {$want}"
    }
  }
  puts "handoff: $::env(SDC) gives the slack of the project's SDC at [join $corners {, }]"
}
