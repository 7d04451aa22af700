set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
set limit 120
set layer M2
set segments 20
set kinds {
  inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1 buf BUFx2
  sdfh SDFHx1 dffasr DFFASRHQNx1
}

# slow LVT libraries
# sta has no suppress_message, so the kit's warning on timing groups of output ports is muted by number.
suppress_msg 1212
foreach family {AO INVBUF OA SIMPLE SEQ} {
  set releases [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib*]]
  read_liberty [lindex $releases 0]
}

# wire resistance and capacitance per micron
# M2 has the highest resistance and capacitance of the signal layers, so it gives the shortest reach.
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
if {![regexp -line "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)" $text -> wire_res wire_cap]} {
  error "spare_reach: no $layer resistance and capacitance in $platform/setRC.tcl"
}

# load: the largest spare input
# A load above it, such as the input of a strong cell, takes a BUFx2 spare.
set load_pin ""
set load_cap 0.0
foreach {kind master} $kinds {
  foreach pin [get_lib_pins -quiet */${master}_ASAP7_75t_L/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin capacitance] > $load_cap} {
      set load_cap [get_property $pin capacitance]
      set load_pin [list ${master}_ASAP7_75t_L [get_name $pin]]
    }
  }
}
lassign $load_pin load_master load_name

# every kind driving a wire of each length to one load, all inputs on one port
set lengths {}
for {set length 4} {$length <= 128} {incr length} {
  lappend lengths $length
}
set outputs {}
set netlist [list "module spare_reach (drive);" "  input drive;"]
foreach {kind master} $kinds {
  set connections {}
  foreach pin [get_lib_pins -quiet */${master}_ASAP7_75t_L/*] {
    switch [get_property $pin direction] {
      input {
        lappend connections ".[get_name $pin](drive)"
      }
      output {
        dict set outputs $kind [get_name $pin]
      }
    }
  }
  if {![dict exists $outputs $kind]} {
    error "spare_reach: ${master}_ASAP7_75t_L has no output in the slow LVT libraries"
  }
  foreach length $lengths {
    lappend netlist "  wire w_${kind}_$length;"
    lappend netlist "  ${master}_ASAP7_75t_L d_${kind}_$length ([join $connections {, }],\
      .[dict get $outputs $kind](w_${kind}_$length));"
    lappend netlist "  $load_master l_${kind}_$length (.${load_name}(w_${kind}_$length));"
  }
}
lappend netlist "endmodule"

# parasitics: each wire as a ladder of equal segments
set spef [list {*SPEF "IEEE 1481-1998"} {*DESIGN "spare_reach"} {*DATE "0"} {*VENDOR "0"} {*PROGRAM "0"} \
  {*VERSION "0"} {*DESIGN_FLOW "0"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]} {*T_UNIT 1 PS} \
  {*C_UNIT 1 FF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY} {}]
foreach {kind master} $kinds {
  foreach length $lengths {
    set net w_${kind}_$length
    set nodes [list d_${kind}_$length:[dict get $outputs $kind]]
    for {set node 1} {$node < $segments} {incr node} {
      lappend nodes $net:$node
    }
    lappend nodes l_${kind}_$length:$load_name
    lappend spef [format "*D_NET %s %.4f" $net [expr {$wire_cap * $length}]] "*CONN" "*I [lindex $nodes 0] O" \
      "*I [lindex $nodes end] I" "*CAP"
    set step_cap [expr {$wire_cap * $length / $segments}]
    for {set node 0} {$node <= $segments} {incr node} {
      set share [expr {$node == 0 || $node == $segments ? 0.5 : 1.0}]
      lappend spef [format "%d %s %.6f" [expr {$node + 1}] [lindex $nodes $node] [expr {$share * $step_cap}]]
    }
    lappend spef "*RES"
    for {set node 0} {$node < $segments} {incr node} {
      lappend spef [format "%d %s %s %.6f" [expr {$node + 1}] [lindex $nodes $node] [lindex $nodes [expr {$node + 1}]] \
        [expr {$wire_res * $length / $segments}]]
    }
    lappend spef "*END" ""
  }
}

file mkdir [file dirname $out]
set base [file rootname $out]
foreach {name lines} [list $base.v $netlist $base.spef $spef] {
  set file [open $name w]
  puts $file [join $lines \n]
  close $file
}
read_verilog $base.v
link_design spare_reach
read_spef $base.spef
set_input_transition $limit [all_inputs]

# longest wire per kind, by the edge at the load pin
puts [format "spare_reach: %s at %.4f kohm and %.4f fF per um, load %s/%s of %.3f fF, %d ps input edge" \
  $layer $wire_res $wire_cap $load_master $load_name $load_cap $limit]
set reach ""
foreach {kind master} $kinds {
  set longest 0
  foreach length $lengths {
    set slew [get_property [get_pins l_${kind}_$length/$load_name] slew_max]
    if {$slew > $limit} break
    set longest $length
    set longest_slew $slew
  }
  if {$longest == 0 || $longest == [lindex $lengths end]} {
    error "spare_reach: the reach of $master lies outside [lindex $lengths 0] to [lindex $lengths end] um"
  }
  puts [format "spare_reach: %-6s %-12s %4d um, %.1f ps at the load" $kind $master $longest $longest_slew]
  if {$reach eq "" || $longest < $reach} {
    set reach $longest
  }
}

puts "FIGURE spare_reach_um $reach"
set file [open $out w]
puts $file $reach
close $file
