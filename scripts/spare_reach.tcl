set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
set limit 120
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

# signal wire capacitance per micron
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
if {![regexp -line {^\s*set_wire_rc\s+-signal\s.*-capacitance\s+(\S+)} $text -> wire_cap]} {
  error "spare_reach: no signal wire capacitance in $platform/setRC.tcl"
}

# one instance of each kind, every input on one port
set pin_cap 0.0
set outputs {}
set ports {}
set instances {}
foreach {kind master} $kinds {
  set cell ${master}_ASAP7_75t_L
  set connections {}
  foreach pin [get_lib_pins -quiet */$cell/*] {
    set name [get_name $pin]
    switch [get_property $pin direction] {
      input {
        lappend connections ".$name\(drive\)"
        set pin_cap [expr {max($pin_cap, [get_property $pin capacitance])}]
      }
      output {
        lappend connections ".$name\(out_$kind\)"
        dict set outputs $kind $name
      }
    }
  }
  if {![dict exists $outputs $kind]} {
    error "spare_reach: $cell has no output in the slow LVT libraries"
  }
  lappend ports out_$kind
  lappend instances "  $cell spare_$kind ([join $connections {, }]);"
}

file mkdir [file dirname $out]
set netlist [file rootname $out].v
set file [open $netlist w]
puts $file "module spare_reach (drive, [join $ports {, }]);"
puts $file "  input drive;"
puts $file "  output [join $ports {, }];"
puts $file [join $instances \n]
puts $file "endmodule"
close $file
read_verilog $netlist
link_design spare_reach
set_input_transition $limit [all_inputs]

# longest wire per kind
# The load is lumped and leaves out the wire resistance, so the far end of a long wire sees a slower edge than this.
proc output_slew {kind length} {
  global wire_cap pin_cap outputs
  set_load [expr {$length * $wire_cap + $pin_cap}] [get_ports out_$kind]
  return [get_property [get_pins spare_$kind/[dict get $outputs $kind]] slew_max]
}

puts [format "spare_reach: %.6f fF/um of wire, %.3f fF of input pin, %d ps input and output transition" \
  $wire_cap $pin_cap $limit]
set reach {}
foreach {kind master} $kinds {
  if {[output_slew $kind 0] > $limit} {
    error "spare_reach: $master is over $limit ps with no wire"
  }
  set low 0
  set high 64
  while {[output_slew $kind $high] <= $limit} {
    set low $high
    set high [expr {2 * $high}]
  }
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[output_slew $kind $middle] <= $limit} {
      set low $middle
    } else {
      set high $middle
    }
  }
  puts [format "spare_reach: %-6s %-12s %4d um, %.1f ps there" $kind $master $low [output_slew $kind $low]]
  if {$reach eq "" || $low < $reach} {
    set reach $low
  }
}

puts "FIGURE spare_reach_um $reach"
set file [open $out w]
puts $file $reach
close $file
