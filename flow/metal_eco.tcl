source flow/$::env(LEVEL).tcl
source flow/kit.tcl

read_db $::env(IN_DB)
set out_dir $::env(OUT_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PATCH)

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

set cells_before [snapshot]

# instances by the patch's names, which carry no escapes
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc find_inst {name} {
  if {![dict exists $::instances $name]} {
    error "metal_eco: no instance $name in the database"
  }
  return [dict get $::instances $name]
}

# unused spares, by kind
# A spare is unused while its output is open.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} continue
  set open 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $kind $inst
  }
}
foreach kind [dict keys $free] {
  puts "metal_eco: [llength [dict get $free $kind]] unused $kind spares"
}

# spare for each gate and register
# Each takes the nearest unused spare of its kind to the centre of the pins it connects. Pins on other patch cells
# count once those are chosen, and a cell with no chosen pin yet waits for the next round.
set loads {}
foreach entry $patch_gates {
  lassign $entry name kind output pins
  foreach pair $pins {
    dict lappend loads [lrange [lindex $pair 1] 0 1] [list gate $name]
  }
}
foreach entry $patch_registers {
  lassign $entry name kind pins
  foreach pair $pins {
    dict lappend loads [lrange [lindex $pair 1] 0 1] [list register $name]
  }
}
foreach entry $patch_connections {
  lassign $entry name pin source
  dict lappend loads [lrange $source 0 1] [list endpoint $name]
}

set chosen {}
proc point_of {reference} {
  global block chosen
  lassign $reference kind first second
  switch $kind {
    pin { return [centre [[find_inst $first] findITerm $second]] }
    port { return [centre [lindex [[$block findBTerm $first] getBPins] 0]] }
    gate - register {
      if {[dict exists $chosen $first]} {
        return [centre [dict get $chosen $first]]
      }
    }
    endpoint { return [centre [find_inst $first]] }
  }
  return {}
}

set waiting [concat [lmap entry $patch_gates { list gate {*}$entry }] \
  [lmap entry $patch_registers { list register {*}$entry }]]
while {[llength $waiting] > 0} {
  set still {}
  foreach entry $waiting {
    lassign $entry role name kind
    set pins [lindex $entry [expr {$role eq "gate" ? 4 : 3}]]
    set points {}
    foreach pair $pins {
      lappend points [point_of [lindex $pair 1]]
    }
    if {[dict exists $loads [list $role $name]]} {
      foreach load [dict get $loads [list $role $name]] {
        lappend points [point_of $load]
      }
    }
    set points [lsearch -all -inline -not -exact $points {}]
    if {[llength $points] == 0} {
      lappend still $entry
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      error "metal_eco: no unused $kind spare left for $name"
    }
    set best ""
    foreach spare [dict get $free $kind] {
      set gap [distance [centre $spare] [list $x $y]]
      if {$best eq "" || $gap < $best_gap} {
        set best $spare
        set best_gap $gap
      }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set chosen $name $best
    puts [format "metal_eco: %s %s on %s, %.1f um from the centre of its %d pins" $kind $name [$best getName] \
      [expr {double($best_gap) / $dbu}] [llength $points]]
  }
  if {[llength $still] == [llength $waiting]} {
    error "metal_eco: [join [lmap entry $still { lindex $entry 1 }]] connect to no placed pin"
  }
  set waiting $still
}

# rewiring
# The spares and their ties are dont_touch, and connect and disconnect refuse their pins (ODB-0369, ODB-0370), so
# the mark is lifted for each edit and put back after it.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc attach {term net} {
  set inst [$term getInst]
  set old [$term getNet]
  set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  touch $old
  touch $net
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
}

proc output_net {name} {
  global block chosen
  set spare [dict get $chosen $name]
  foreach term [$spare getITerms] {
    if {[$term isOutputSignal]} {
      if {[$term getNet] eq "NULL"} {
        attach $term [odb::dbNet_create $block metal_eco_[$spare getName]]
      }
      return [$term getNet]
    }
  }
  error "metal_eco: [$spare getName] has no output"
}

proc net_of {reference} {
  global block
  lassign $reference kind first second
  switch $kind {
    pin {
      set term [[find_inst $first] findITerm $second]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "metal_eco: no net on $first/$second"
      }
      return [$term getNet]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "metal_eco: no net on port $first"
      }
      return [$bterm getNet]
    }
    gate - register { return [output_net $first] }
  }
  error "metal_eco: reference $reference"
}

# Every reference is resolved before the first edit, so that none finds a net that the patch has already moved.
set edits {}
foreach entry [concat $patch_gates $patch_registers] {
  set name [lindex $entry 0]
  set pins [lindex $entry [expr {[llength $entry] == 4 ? 3 : 2}]]
  set spare [dict get $chosen $name]
  foreach pair $pins {
    lassign $pair pin source
    if {[lindex $source 0] eq "const"} {
      if {[lindex $source 1] ne "0"} {
        error "metal_eco: $name/$pin needs a constant 1, and spare inputs are tied low"
      }
      continue
    }
    lappend edits [list [$spare findITerm $pin] $source]
  }
}
foreach entry $patch_connections {
  lassign $entry name pin source
  lappend edits [list [[find_inst $name] findITerm $pin] $source]
}
set resolved [lmap edit $edits { list [lindex $edit 0] [net_of [lindex $edit 1]] }]
foreach edit $resolved {
  attach {*}$edit
}

# spare flops' clocks and scan
# Each takes the leaf net, among those that clock the registers of its domain, with a pin nearest its own clock
# pin. It enters the scan chain just ahead of the nearest of those registers, with that register's scan enable, so
# that the block stays full scan.
set leaves {}
foreach entry $patch_registers {
  lassign $entry name kind pins domain siblings
  set spare [dict get $chosen $name]
  set clock [$spare findITerm CLK]
  set candidates {}
  set next ""
  foreach sibling [lmap name_of $siblings { find_inst $name_of }] {
    set net [[$sibling findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set candidates [$net getName] $net
    }
    set scan_in [$sibling findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [[$sibling findITerm SE] getNet] eq "NULL"} continue
    set gap [distance [centre $sibling] [centre $spare]]
    if {$next eq "" || $gap < $next_gap} {
      set next $sibling
      set next_gap $gap
    }
  }
  set best ""
  dict for {net_name net} $candidates {
    foreach term [$net getITerms] {
      set gap [distance [centre $term] [centre $clock]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq "" || $next eq ""} {
    error "metal_eco: no clock leaf or scan chain of $domain for $name"
  }
  attach $clock $best
  dict set leaves $name [list [$best getName] $domain [expr {double($best_gap) / $dbu}] [$next getName]]
  puts [format "metal_eco: %s clocked from %s (%s), %.1f um from its nearest pin" $name [$best getName] $domain \
    [expr {double($best_gap) / $dbu}]]

  attach [$spare findITerm SE] [[$next findITerm SE] getNet]
  attach [$spare findITerm SI] [[$next findITerm SI] getNet]
  attach [$next findITerm SI] [output_net $name]
  puts [format "metal_eco: %s enters the chain ahead of %s, %.1f um away" $name [$next getName] \
    [expr {double($next_gap) / $dbu}]]
}

# The used spares are logic now and keep no dont_touch.
dict for {name spare} $chosen {
  $spare setDoNotTouch 0
}

# cells unchanged
set cells_after [snapshot]
if {$cells_after ne $cells_before} {
  set changes {}
  foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
        || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
      lappend changes $name
    }
  }
  error "metal_eco: the patch would add, remove, move or resize [llength $changes] cells: [lrange $changes 0 9]"
}

# touched nets lose their wires
# They are routed in a scratch session in which every other net is held as fixed metal, since the router otherwise
# gives every net of a block read from the database new tracks.
set routed [lmap net [dict values $touched] { if {[$net getWire] eq "NULL"} continue; $net getName }]
file delete $out_dir/length_before.txt
report_wire_length -net $routed -detailed_route -file $out_dir/length_before.txt
set file [open $out_dir/touched.txt w]
dict for {name net} $touched {
  puts $file $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
puts "metal_eco: [dict size $touched] nets touched"

set file [open $out_dir/spares.txt w]
dict for {name spare} $chosen {
  set kind [lindex [lsearch -exact -inline -index 0 [concat $patch_gates $patch_registers] $name] 1]
  set box [$spare getBBox]
  set clock [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : {}}]
  puts $file [list $name $kind [$spare getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] $clock]
}
close $file
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
