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

# parasitics of the final layout, read for each corner
# Read once for all three corners, they gave the partition 4 ps less hold at FF than sign-off did.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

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

# endpoints, worst slack and slack sum at each corner
# The sum over every endpoint's worst path catches a lost exception or budget away from the worst path.
set slacks {}
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack]
    set count 0
    set worst none
    set sum 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
      set sum [expr {$sum + $slack}]
      incr count
    }
    if {$worst ne "none"} {
      set worst [format %.2f $worst]
    }
    lappend slacks [list $corner $check $worst $count [format %.3f $sum]]
    puts "handoff: $top [file tail $::env(SDC)] $corner $check slack $worst over $count endpoints, sum $sum"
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

# A written SDC must give the timing of the project's own: the same endpoints, the worst slack to a tenth of a
# picosecond, and the slack sum to within the rounding of the written delays (0.2 fs an endpoint).
if {[info exists ::env(EXPECT)]} {
  set file [open $::env(EXPECT)]
  set expected [split [string trim [read $file]] \n]
  close $file
  if {[llength $expected] != [llength $slacks]} {
    error "handoff: $::env(EXPECT) holds [llength $expected] lines, not [llength $slacks]"
  }
  foreach want $expected have $slacks {
    lassign $want corner check before count_before sum_before
    lassign $have corner check after count_after sum_after
    if {$count_before != $count_after} {
      error "handoff: $::env(SDC) times $count_after endpoints for $corner $check, the project's SDC $count_before"
    }
    if {"none" in [list $before $after] ? $before ne $after : abs($before - $after) > 0.1} {
      error "handoff: $::env(SDC) gives {$have}, the project's SDC gave {$want}"
    }
    if {abs($sum_before - $sum_after) > max(0.01, 0.0002 * $count_before)} {
      error "handoff: $::env(SDC) gives a slack sum of $sum_after for $corner $check, the project's SDC $sum_before"
    }
  }
  puts "handoff: $::env(SDC) gives the timing of the project's SDC at [join $corners {, }]"
}
