source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

load_database 3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# scan_replace crashes on this kit, so every DFFHQN becomes the SDFH of the same drive
# and threshold by hand. The scan enable is wired now and the scan inputs after
# placement, when the chains can follow the flops' locations.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "SCAN $level swapped $swapped flops to SDFH"
global_connect

# TIE CELLS
# Hierarchical synthesis leaves each module's constants on one tie cell, and in the leaf
# one drives over a thousand pins, so every load gets a tie of its own.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  repair_tie_fanout -separation 0 [get_lib_pins */[join $tie /]]
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports passes over inputs
# under case analysis, so the test controls are freed while the buffers go in.
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs
read_constraints

# GLOBAL PLACEMENT
source $::env(FASTROUTE_TCL)
# At the top the placer keeps none of its own timing repairs: their buffers stood wherever
# the nets' Steiner trees ran, across the partitions, and each was then reached over the
# bands twice. The nets get their repeaters first and the repair after (place.tcl).
set keep_repairs [expr {$level eq "cre_top" ? {-keep_resize_below_overflow 0} : {}}]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$keep_repairs

# SCAN CHAINS
# Chains follow the placement in a serpentine over bands 5.4 um tall. Each clock domain
# gets its own chains (SCAN_CHAINS lists a clock port and its chain numbers), so no chain
# mixes clocks, and a chain never ends on the first stage of a synchronizer.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# The top's flops lie in bands and channels around the partitions, where a chain can't
# cross a partition on a horizontal layer, so its serpentine runs in columns instead.
set band 5400
set columns [expr {[info exists ::env(SCAN_COLUMNS)] && $::env(SCAN_COLUMNS)}]
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  if {$columns} {
    set row [expr {$x / $band}]
    set key [expr {$row % 2 ? -$y : $y}]
  } else {
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
  }
  dict lappend flops_by_clock $clock [list $row $key $inst]
}

set stitched 0
foreach {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops_by_clock $clock]]]
  set flops [lmap entry $ordered {lindex $entry 2}]
  dict unset flops_by_clock $clock
  set length [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]
    # The chain ends at whichever of its two end flops is nearer its scan_out pin.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set distances {}
    foreach flop [list [lindex $members 0] [lindex $members end]] {
      lassign [$flop getLocation] x y
      lappend distances [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set members [lreverse $members]
    }
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
      incr stitched
    }

    # The RTL ties scan_out low; the tie cell goes once nothing else uses it.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "SCAN $level chain $chain clock $clock flops [llength $members]"
  }
}
if {[dict size $flops_by_clock]} {
  error "scan flops on clocks with no chain: [dict keys $flops_by_clock]"
}

# CORRIDORS
# Nets of the top that would cross a partition get repeaters along the free rectangles
# (corridors.tcl), now that the top's cells and chains have their places.
if {$level eq "cre_top"} {
  source $::env(PROJECT_DIR)/flow/scripts/corridors.tcl
  corridor_fix_nets
  corridor_report
}

# CHECKS
check_constraints_clean
check_macros_legal $block
check_supplies_connected $block -floorplanning
report_timing_summary global_place

write_stage 4_1_global_place
