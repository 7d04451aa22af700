set out_dir $::env(OUT_DIR)
file mkdir $out_dir

if {![info exists ::env(SESSION)]} {
  set sessions {
    lttpr_lane func  {constraints/lttpr_lane_func.sdc}
    lttpr_lane shift {constraints/lttpr_lane_shift.sdc}
    lttpr_lane flow  {constraints/lttpr_lane_flow.sdc}
    lttpr      func  {constraints/lttpr_func.sdc}
    lttpr      shift {constraints/lttpr_shift.sdc}
    lttpr      flow  {constraints/lttpr_flow.sdc}
    flat       func  {constraints/lttpr_func.sdc constraints/lttpr_flat.sdc}
    flat       shift {constraints/lttpr_shift.sdc constraints/lttpr_flat.sdc}
  }
  if {[info exists ::env(SESSIONS)]} {
    set sessions $::env(SESSIONS)
  }

  # inputs
  set failures {}
  set levels [lsort -unique [lmap {level mode files} $sessions { set level }]]
  set needed {LANE_NETLIST}
  if {"lttpr" in $levels || "flat" in $levels} {
    lappend needed TOP_NETLIST
  }
  if {"lttpr" in $levels} {
    lappend needed LANE_LIB
  }
  foreach name $needed {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      lappend failures "input $name is missing"
    }
  }
  foreach {level mode files} $sessions {
    foreach file $files {
      if {![file isfile $file]} {
        lappend failures "$level $mode: $file is missing"
      }
    }
  }

  # one session for each level and mode
  # Each session runs this script again with SESSION set, so that no two SDCs meet in one sta session.
  set results {}
  if {![llength $failures]} {
    foreach {level mode files} $sessions {
      set name ${level}_$mode
      set result $out_dir/$name.result
      file delete $result
      set ::env(SESSION) [list $level $mode]
      set ::env(SDC_FILES) $files
      set ::env(RESULT) $result
      set code [catch {exec sta -no_init -no_splash -exit [info script] >& $out_dir/$name.log} message]
      unset ::env(SESSION)
      if {$code} {
        lappend failures "$level $mode: the session failed ([lindex [split $message \n] 0]), see $out_dir/$name.log"
        continue
      }
      if {![file isfile $result]} {
        lappend failures "$level $mode: the session wrote no result"
        continue
      }
      set stream [open $result]
      set lines [split [string trim [read $stream]] \n]
      close $stream
      foreach line $lines {
        switch [lindex $line 0] {
          failure { lappend failures "$level $mode: [lindex $line 1]" }
          default { dict lappend results $level [list $mode {*}$line] }
        }
      }
    }
  }

  # report
  set report [list "timing exceptions and the endpoints each covers, counted at SS on these inputs:"]
  foreach name $needed {
    lappend report "  $name [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
  }
  dict for {level rows} $results {
    lappend report "" "level $level" [format "%-5s %-4s %-9s %-26s %-7s %9s  %s" mode id command covers check endpoints \
      where]
    set excepted {}
    foreach row $rows {
      lassign $row mode kind
      switch $kind {
        exception {
          lassign $row mode kind id command place covers side count ends starts endpoint_groups start_groups
          lappend report [format "%-5s %-4s %-9s %-26s %-7s %9d  %s" $mode $id $command $covers $side $count $place]
          lappend report "                 endpoints  [join $endpoint_groups {, }]"
          if {[llength $start_groups]} {
            lappend report "                 from       [join $start_groups {, }]"
          }
          if {$command ni {case disable} && $mode in {func shift}} {
            foreach end $ends {
              dict set excepted $end 1
            }
          }
        }
        timed {
          lassign $row mode kind max min
          lappend report "$mode  timed endpoints: $max setup, $min hold"
        }
      }
    }
    # the flow's own SDC serves repair only, so a level's figure counts func and shift
    dict set figures $level [dict size $excepted]
  }
  if {[llength $failures]} {
    lappend report "" "FAIL: [llength $failures] problems" {*}$failures
  }
  set stream [open $out_dir/exceptions.rpt w]
  puts $stream [join $report \n]
  close $stream
  puts [join $report \n]
  if {![llength $failures]} {
    dict for {level count} $figures {
      puts "FIGURE ${level}_excepted_endpoints $count"
    }
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

# session
lassign $::env(SESSION) level mode
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set result [open $::env(RESULT) w]
sta::set_thread_count 1
# The kit's RVT library has timing groups on output ports, and warns of each one.
suppress_msg 1212

proc fail {message} {
  puts $::result [list failure $message]
  close $::result
  exit 0
}

# design at SS
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT SLVT RVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# Warnings are caught in a string, because sta only warns of a module or a name that it cannot find.
sta::redirect_string_begin
set code [catch {
  switch $level {
    lttpr_lane {
      read_verilog $::env(LANE_NETLIST)
      link_design lttpr_lane
    }
    lttpr {
      read_liberty $::env(LANE_LIB)
      read_verilog $::env(TOP_NETLIST)
      link_design lttpr
    }
    flat {
      read_verilog $::env(LANE_NETLIST)
      read_verilog $::env(TOP_NETLIST)
      link_design lttpr
    }
  }
} message]
set text [sta::redirect_string_end]
if {$code} {
  fail "design: $message"
}
if {[regexp -line {^(Error|Warning).*$} $text line]} {
  fail "design: $line"
}

# The exception commands only record their arguments while the SDC is read, so that each can be counted before
# any of them applies. Their object arguments stay valid for the rest of the session.
set exceptions {}
set commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_case_analysis
  set_disable_timing}
foreach command $commands {
  rename ::$command ::applied_$command
  proc ::$command {args} [format {
    lappend ::exceptions [list %s "[file tail [info script]]:$::sta::include_line" $args]
  } $command]
}
sta::redirect_string_begin
set code [catch {
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
} message]
set text [sta::redirect_string_end]
foreach command $commands {
  rename ::$command {}
  rename ::applied_$command ::$command
}
if {$code} {
  fail "constraints: $message"
}
if {[regexp -line {^(Error|Warning).*$} $text line]} {
  fail "constraints: $line"
}

# names of objects, with long lists cut short
proc describe {objects} {
  set names {}
  set type object
  foreach object $objects {
    if {[regexp {_p_(\w+)$} $object -> type]} {
      lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    } else {
      lappend names $object
    }
  }
  if {[llength $names] > 3} {
    return "[llength $names] [string tolower $type]s"
  }
  return [join $names { }]
}

# instance or port names grouped over bit indices, largest groups first
proc groups {names {limit 12}} {
  set counts {}
  foreach name $names {
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Za-z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    dict incr counts $name
  }
  set listed [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { string cat $name " " $count }]
  if {[llength $listed] > $limit} {
    set listed [list {*}[lrange $listed 0 [expr {$limit - 1}]] "[expr {[llength $listed] - $limit}] more groups"]
  }
  return $listed
}

# endpoints of every path that the filters select, as a dict of name and pin
proc endpoints {filters sides} {
  set found {}
  foreach side $sides {
    foreach path [find_timing_paths {*}$filters -path_delay $side -unconstrained -group_path_count 100000000 \
        -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      dict set found [get_full_name $pin] $pin
    }
  }
  return $found
}

# Startpoints of the paths to these endpoints that begin at a from object, on a from clock, or pass the through
# pins. Clock pins are kept by the clock that reaches them, ports by the clock of their own paths.
proc startpoints {ends filters} {
  if {![dict size $ends]} {
    return {}
  }
  set from_clocks {}
  set from_instances {}
  set from_names {}
  set through {}
  foreach {option objects} $filters {
    foreach object $objects {
      if {[string match *from $option]} {
        if {[string match *_p_Clock $object]} {
          dict set from_clocks [get_name $object] 1
        } elseif {[string match *_p_Instance $object]} {
          dict set from_instances [get_full_name $object] 1
        } else {
          dict set from_names [get_full_name $object] 1
        }
      } elseif {[string match *through $option]} {
        lappend through $object
      }
    }
  }
  set passing {}
  if {![dict size $from_clocks] && ![dict size $from_instances] && ![dict size $from_names] && [llength $through]} {
    foreach pin [get_fanin -to $through -flat -startpoints_only -trace_arcs enabled] {
      dict set passing [get_full_name $pin] 1
    }
  }
  set found {}
  foreach pin [get_fanin -to [dict values $ends] -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[dict size $from_names] || [dict size $from_instances] || [dict size $from_clocks]} {
      if {[dict exists $from_names $name] || [dict exists $from_instances [regsub {/[^/]+$} $name {}]]} {
        lappend found $name
      } elseif {[dict size $from_clocks]} {
        if {[get_property $pin is_port]} {
          set clocks {}
          foreach path [find_timing_paths -from $pin -to [dict values $ends] -path_delay min_max] {
            set clock [get_property $path startpoint_clock]
            if {$clock ne "NULL" && $clock ne ""} {
              lappend clocks [get_name $clock]
            }
          }
        } else {
          set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        }
        foreach clock $clocks {
          if {[dict exists $from_clocks $clock]} {
            lappend found $name
            break
          }
        }
      }
    } elseif {[dict size $passing]} {
      if {[dict exists $passing $name]} {
        lappend found $name
      }
    } else {
      lappend found $name
    }
  }
  return $found
}

# Split one exception's arguments into path filters and the checks it changes. An option that is not known here
# stops the count, since its paths could not be told.
proc path_arguments {command arguments} {
  set filters {}
  set setup 0
  set hold 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        lappend filters $word [lindex $arguments [incr index]]
      }
      -setup { set setup 1 }
      -hold { set hold 1 }
      -ignore_clock_latency - -start - -end {}
      -comment { incr index }
      default {
        if {![string is double -strict $word]} {
          error "$command option $word"
        }
      }
    }
  }
  switch $command {
    set_false_path {
      set sides [expr {$setup == $hold ? {max min} : ($setup ? {max} : {min})}]
    }
    set_multicycle_path {
      set sides [expr {$hold && !$setup ? {min} : {max}}]
    }
    set_max_delay {
      set sides max
    }
    set_min_delay {
      set sides min
    }
  }
  return [list $filters $sides]
}

proc record {id command place covers sides ends starts} {
  set check [join [lmap side $sides { dict get {max setup min hold} $side }] +]
  puts $::result [list exception $id $command $place $covers $check [dict size $ends] [dict keys $ends] $starts \
    [groups [dict keys $ends]] [groups $starts]]
  if {![dict size $ends]} {
    puts $::result [list failure "$command at $place covers no endpoint"]
  }
}

# Case analysis and disabled arcs are counted before any constant is set: each covers the endpoints of the paths
# that start at or pass its pins, which are the paths its constant or cut can remove.
set id 0
set cuts {}
foreach exception $exceptions {
  lassign $exception command place arguments
  incr id
  switch $command {
    set_case_analysis {
      set pins [lindex $arguments 1]
      set option [expr {[string match *_p_Port [lindex $pins 0]] ? "-from" : "-through"}]
      lappend cuts [list $id case $place "[describe $pins] = [lindex $arguments 0]" \
        [endpoints [list $option $pins] {max min}] $command $arguments]
    }
    set_disable_timing {
      set objects [lindex $arguments end]
      if {[llength $arguments] != 1 || [llength [lsearch -all -not -glob $objects *_p_Pin]]} {
        fail "set_disable_timing at $place: only whole pins are counted"
      }
      lappend cuts [list $id disable $place [describe $objects] [endpoints [list -through $objects] {max min}] \
        $command $arguments]
    }
  }
}

# A constant or a cut must leave every register its clock. Each is set in turn, and the register clock pins that
# still see a rising clock edge are counted after it.
proc clocked {} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      incr count
    }
  }
  return $count
}
set before [clocked]
foreach cut $cuts {
  lassign $cut id short place covers ends command arguments
  $command {*}$arguments
  set after [clocked]
  record $id $short $place $covers {max min} $ends {}
  if {$after < $before} {
    puts $result [list failure "$command at $place stops the clock of [expr {$before - $after}] registers"]
  }
  set before $after
}

# Path exceptions and clock groups are each counted with the constants set and no path exception applied.
set id 0
foreach exception $exceptions {
  lassign $exception command place arguments
  incr id
  switch $command {
    set_clock_groups {
      set groups {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
          -group { lappend groups [lindex $arguments [incr index]] }
          -name - -comment { incr index }
          -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {}
          default { fail "set_clock_groups at $place: option $word" }
        }
      }
      if {[llength $groups] == 1} {
        lappend groups [lsearch -all -inline -not -exact [all_clocks] {*}[lindex $groups 0]]
      }
      set ends {}
      set starts {}
      foreach from $groups {
        foreach to $groups {
          if {$from ne $to} {
            set found [endpoints [list -from $from -to $to] {max min}]
            set ends [dict merge $ends $found]
            lappend starts {*}[startpoints $found [list -from $from]]
          }
        }
      }
      record $id groups $place [join [lmap group $groups { describe $group }] " | "] {max min} $ends \
        [lsort -unique $starts]
    }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      if {[catch {path_arguments $command $arguments} parsed]} {
        fail "$command at $place: cannot count $parsed"
      }
      lassign $parsed filters sides
      set ends [endpoints $filters $sides]
      set covers [join [lmap {option objects} $filters { string cat [string trimleft $option -] " " \
        [describe $objects] }] ", "]
      set short [dict get {set_false_path false set_multicycle_path multicycle set_max_delay max_delay
        set_min_delay min_delay} $command]
      record $id $short $place $covers $sides $ends [startpoints $ends $filters]
    }
  }
}

# all exceptions applied, as read
foreach exception $exceptions {
  lassign $exception command place arguments
  if {$command ni {set_case_analysis set_disable_timing}} {
    $command {*}$arguments
  }
}
set timed {}
foreach side {max min} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] 1
  }
  lappend timed [dict size $found]
}
puts $result [list timed {*}$timed]
close $result
