source flow/$::env(LEVEL).tcl
set ::env(CORNERS) $::env(CORNER)
source flow/kit.tcl
set limit 60.0
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# clock network
# Every net from a clock port through buffers, inverters and clock gates, down to the register, macro and partition
# clock pins. Each pin on those nets is judged, the tree's own buffer inputs included.
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock_net_slew: clock [get_name $clock] has no source port on a net"
    }
    lappend queue [$port getNet]
  }
}
set seen [dict create]
set pins {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    lappend pins [list [$term getName] [$net getName]]
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master] && $pin eq "A"} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}
if {![llength $pins]} {
  error "clock_net_slew: no clock network found"
}

# slew at every pin of the network
set rows {}
set unread 0
foreach entry $pins {
  lassign $entry name net
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unread
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unread
    continue
  }
  lappend rows [list $slew $name $net]
}
if {$unread} {
  error "clock_net_slew: $unread pins of the clock network have no slew"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}

set file [open $out_dir/clock_net_slew_$::env(CORNER).rpt w]
puts $file "slew_ps  pin  net"
foreach row $rows {
  puts $file [format "%7.1f  %s  %s" {*}$row]
}
close $file
puts "clock_net_slew: [dict size $seen] clock nets, [llength $rows] pins at $::env(CORNER), $over over $limit ps"
foreach row [lrange $rows 0 4] {
  puts [format "clock_net_slew: %.1f ps at %s on %s" {*}$row]
}
puts [format "FIGURE clock_net_slew_ps %.1f" [lindex $rows 0 0]]
if {$over} {
  puts "clock_net_slew: FAIL $over pins over $limit ps"
  exit 1
}
puts "clock_net_slew: PASS"
