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

# Stages up to placement time the slow corner alone. Later stages add the fast one for hold (CORNERS="SS FF").
# The cells are read first so that the session's units are the cells' ps and fF. The macros have a typical view
# only, which serves every corner under the long-life derates.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner_args {}
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_args [list -corner [string tolower $corner]]
  }
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty {*}$corner_args [glob $platform/lib/NLDM/asap7sc7p5t_${family}_LVT_${corner}_nldm_*.lib*]
  }
  foreach macro $macros {
    read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
  }
  if {[info exists partition] && [info exists ::env(PARTITION_VIEWS)]} {
    read_liberty {*}$corner_args $::env(PARTITION_VIEWS)/${partition}_[string tolower $corner].lib
  }
}

# the platform's dont_use list, and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_L}

# scan flops
# Each DFFHQN becomes the SDFH of the same drive, name and nets, since swapMaster refuses a master with more pins.
# SI stays open until the chains are stitched after placement.
proc replace_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "floorplan: $swapped flops replaced by scan flops"
}

# read_sdc only warns when a name matches nothing, and the flow stops on it instead
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set text [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no valid)} $text line]} {
    error "constraints: $file: $line"
  }
}

# spare cells, per unit of an area's weight
# Every group holds each kind, so that any cell has one of each within the reach of an x1 gate at the slew limit.
set spare_mix {
  inv INVx1 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  ao22 AO22x1 1
  xor2 XOR2x1 1
  buf BUFx2 2
  sdfh SDFHx1 2
  dffasr DFFASRHQNx1 1
}
set spare_tie_fanout 16

# fill, largest first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
