# PRODUCTION ECO
# The second revision on the routed database of the first (its 6_final.odb and extraction,
# copied in as 5_9_start by eco/eco.mk),
# to the limits that silicon correlation sets: 10 ps of hold uncertainty and 90 ps of data
# slew (eco/LEVEL.sdc, which sources the first revision's constraints unchanged). The clock
# tree, the registers and the macros stay as they are: their cells are marked dont_touch, and
# the script stops if any of them changed master, place or connection. At most 4% of the
# first revision's instances may be added or resized, and setup must still be met.
#
# Three routed rounds, as in the first revision's ECO stage (flow/scripts/eco.tcl and
# eco_final.tcl), whose procedures it calls unchanged: the data pins over the new slew limit
# and the hold misses under the new uncertainty in the first, extraction, and what is left in
# the second; after a second extraction, a third round puts repeaters on the long nets whose
# pins still read near the limit (split_slow_nets). Each writes a database: eco_1, eco_2,
# and 6_final with its SPEF, DEF and netlist.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

# NETS LEFT OPEN BY THE DETAILED ROUTER
# On the leaf of 9e13c2c the route after round 1 ended with one net in two pieces, the
# router's connectivity check stopped the session (DRT-0206), and it names the net only on
# its standard output ("checkConnectivity break, net NAME"), which the run's log keeps. The
# router writes its wires to the database before it stops, so here the named nets lose
# their wires and the route runs again, where only they are open, four times at most. The
# first revision's stages keep flow/scripts/load.tcl's procedure as it is.
rename detailed_route_threads detailed_route_threads_once
proc detailed_route_threads {args} {
  set block [ord::get_db_block]
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set attempt 1} {1} {incr attempt} {
    flush stdout
    set start [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    set failed [catch {uplevel 1 [list detailed_route_threads_once {*}$args]} message options]
    if {!$failed} {
      return $message
    }
    if {![string match *DRT-0206* $message]} {
      return -options $options $message
    }
    # tee writes the log a moment after the router prints.
    flush stdout
    after 2000
    set stream [open $log_file r]
    seek $stream $start
    set text [read $stream]
    close $stream
    set names [lsort -unique [regexp -all -inline {checkConnectivity break, net (\S+)} $text]]
    set names [lsearch -all -inline -not -glob $names checkConnectivity*]
    if {$attempt == 4 || ![llength $names]} {
      error "detailed route: $message (open nets: [join $names {, }])"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "detailed route: the router names net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "REPAIR $::level net $name left open by the router (DRT-0206), routed again"
    }
  }
}

set ::clock_tree_built 1
# The top's hold rounds put the views' 12 ps on the partitions' clock pins, on top of the
# first revision's 5 ps (flow/scripts/routed_eco.tcl); a pin's figure replaces the clock's,
# so here they carry the production's 10 ps and the 12.
set ::partition_hold_extra [expr {12.0 + 10.0 - 5.0}]
set block_limit_percent 4.0
set slew_limit 90.0
# repair_design aims data_margin / 1.2 percent under the slew limit (eco_procs.tcl): 10% in
# the leaf. In the spine's first production run that margin gave 439 buffers and
# 105 resized cells in its first round, most of them in the merge unit, took setup from +3.1
# to -25.6 ps, and the router left 253 violations around them; the spine aims 3.3% under.
# So does the top: at 10% its first round inserted 660 buffers on 437 nets, and its trial
# ended at 4.31% of its instances changed, over the 4% allowed (runs/20_production_revision.rst).
set ::data_margin [dict get {cre_leaf 12.0 cre_spine 4.0 cre_top 4.0} $level]
set slew_trigger [expr {$slew_limit - 5.0}]

# The constraints are read again once the SPEF is in, so that the port budgets count from
# the reference register that the extracted clock tree gives, as sign-off and flat timing
# count them: read before it, they counted 5.6 ps pessimistic at the top's ingress ports
# (runs/18_top_ir_stand_in.rst).
proc read_production {stage} {
  read_extraction $stage
  read_constraints
  set_propagated_clock [all_clocks]
}

load_database 5_9_start.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X
read_production 5_9_start

# FIRST REVISION
# Logical instances and their masters, places and connections; filler, decap and tap cells
# are physical only and come and go with each round.
proc logical {inst} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]}]
}
# A frozen cell's connections to clock nets: a register's data pin may gain a hold buffer.
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [lsort $pins]
}
set first {}
foreach inst [$block getInsts] {
  if {[logical $inst]} {
    dict set first [$inst getName] [[$inst getMaster] getName]
  }
}
set first_count [dict size $first]

# FROZEN CELLS
# Registers and latches, macros and every cell that drives a clock net.
set frozen {}
foreach inst [$block getInsts] {
  if {![logical $inst]} {
    continue
  }
  set master [$inst getMaster]
  set output [$inst getFirstOutput]
  set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
  if {[$master isBlock] || [$master isSequential] || $clock_cell || [string match ICG* [$master getName]]} {
    set location [$inst getLocation]
    dict set frozen [$inst getName] [list [$master getName] [lindex $location 0] [lindex $location 1] [connections $inst]]
  }
}
# Repairs may buffer a register's or a macro's data pins, so the cells are not dont_touch:
# no register master may be chosen by a resize, the clock nets are dont_touch, and the
# check after the rounds stops the script where a frozen cell changed.
set sequential {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use [get_lib_cells $sequential]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "ECO $level first revision: $first_count instances, [dict size $frozen] frozen (registers, macros, clock cells), [llength $clock_nets] clock nets dont_touch"

proc report_limits {label} {
  puts [format "ECO %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $::level $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_limits "first revision under production limits"

# Data pins over the trigger at either corner, from the checker's report.
proc slow_pins {trigger} {
  set file $::report/eco_production_slew.rpt
  set_max_transition $trigger [current_design]
  report_check_types -max_slew -violators > $file
  read_constraints
  set_propagated_clock [all_clocks]
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set name [string map {\\ {}} $pin]
      set pin [get_pins -quiet $name]
      if {$pin eq "" && [get_ports -quiet $name] eq ""} {
        error "slew report names $name, which is neither a pin nor a port"
      }
      # Clock pins have a limit of their own (70 ps), and the tree is frozen.
      if {$pin ne "" && [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
        puts "ECO $::level clock pin $name over the data trigger, left to the clock limit"
        continue
      }
      dict set pins $name 1
    }
  }
  close $stream
  return [dict keys $pins]
}

# SETUP REPAIR
# As the first revision's slvt_swap (flow/scripts/routed_eco.tcl), which swaps registers too,
# with the frozen cells left out: in the spine's first production run it swapped three
# registers to SLVT, and the frozen check stopped the script (runs/18_top_ir_stand_in.rst).
proc production_slvt_swap {frozen} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0 -corner slow] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {[dict exists $frozen [$inst getName]] || \
          ![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      incr count
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  puts [format "ECO %s swapped %d cells to SLVT, frozen cells left out, setup_wns_ps %.1f" $::level $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# SLEW ON LONG WIRES
# A data pin still over the limit once extracted sits at the far end of a long wire: in the
# spine's second production run, six pins from 91.2 to 92.7 ps hung on two BUFx8 whose own
# outputs read 42 and 45 ps, 25 and 61 um away (runs/18_top_ir_stand_in.rst), and
# repair_design, which judges the estimate, left them (a trial third round inserted 4 buffers
# on other nets). Each such net gets a repeater half-way between its driver and the slow pins,
# driving those pins and every other load nearer to them than to the driver, so that each
# half of the wire carries about a quarter of the slew that the whole did. An output port
# counts as a load, and its net keeps the port's name.
proc split_slow_nets {pins} {
  set block [ord::get_db_block]
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set place [center [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]]
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        puts "ECO $::level slow pin $name is no output port or cell pin: no repeater, left to the last check"
        continue
      }
      set net [$bterm getNet]
      set place [center [$bterm getBBox]]
    }
    dict lappend nets [$net getName] $place
  }
  set count 0
  dict for {net_name places} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ECO $::level net $net_name has no driving cell: no repeater, left to the last check"
      continue
    }
    lassign [center [[$driver getInst] getBBox]] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set far_x [expr {$sum_x / [llength $places]}]
    set far_y [expr {$sum_y / [llength $places]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [center [[$iterm getInst] getBBox]] x y
      if {hypot($x - $far_x, $y - $far_y) < hypot($x - $driver_x, $y - $driver_y)} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [center [$bterm getBBox]] x y
      if {[$bterm getIoType] eq "OUTPUT" && hypot($x - $far_x, $y - $far_y) < hypot($x - $driver_x, $y - $driver_y)} {
        lappend loads [get_ports [$bterm getName]]
      }
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[[$driver getInst] getMaster] getName] -> vt]} {
      set vt L
    }
    set x [expr {($driver_x + $far_x) / 2.0 / $micron}]
    set y [expr {($driver_y + $far_y) / 2.0 / $micron}]
    incr count
    set buffer_name eco_slew_$count
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt -load_pins $loads -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]
    lappend ::eco_nets $net_name
    puts [format "ECO %s net %s: repeater %s (BUFx4_ASAP7_75t_%s) at %.2f %.2f um for %d of its loads, %d of them slow" \
      $::level $net_name [get_full_name $buffer] $vt $x $y [llength $loads] [llength $places]]
  }
}
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ROUND 1
set slow [slow_pins $slew_trigger]
puts "ECO $level round 1: [llength $slow] data pins over $slew_trigger ps"
open_kept_nets $slow
remove_fillers
hold_round eco_production_1 {
  if {[llength $::slow]} {
    repair_slew $::slow
  }
} {cre_leaf 2 cre_spine 2 cre_top 5}
filler_placement $::env(FILL_CELLS)
global_connect
write_stage eco_1
set ::env(EXTRACT_STAGE) eco_1
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_production eco_1
report_limits "after round 1, extracted"

# ROUND 2
set slow [slow_pins $slew_trigger]
puts "ECO $level round 2: [llength $slow] data pins over $slew_trigger ps"
production_slvt_swap $frozen
open_kept_nets $slow
remove_fillers
hold_round eco_production_2 {
  if {[llength $::slow]} {
    repair_slew $::slow
  }
} {cre_leaf 2 cre_spine 2 cre_top 5}
filler_placement $::env(FILL_CELLS)
global_connect
write_stage eco_2
set ::env(EXTRACT_STAGE) eco_2
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_production eco_2
report_limits "after round 2, extracted"

# ROUND 3
# Repeaters on the nets whose pins still read within 3 ps of the limit once extracted; the
# round runs only where there are some.
set slow [slow_pins [expr {$slew_limit - 3.0}]]
puts "ECO $level round 3: [llength $slow] data pins over [expr {$slew_limit - 3.0}] ps"
if {[llength $slow]} {
  open_kept_nets $slow
  remove_fillers
  hold_round eco_production_3 {
    split_slow_nets $::slow
  } {cre_leaf 2 cre_spine 2 cre_top 5}
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose

# CHANGE COUNT AND FROZEN CELLS
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![logical $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $first $name]} {
    incr added
  } elseif {[dict get $first $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $first {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_percent [expr {100.0 * ($added + $resized) / $first_count}]
puts [format "ECO %s changes: %d added, %d resized, %d removed, %.2f%% of %d (limit %.1f%%)" $level \
  $added $resized $removed $changed_percent $first_count $block_limit_percent]
set moved {}
dict for {name record} $frozen {
  lassign $record master x y pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
    continue
  }
  set location [$inst getLocation]
  if {[[$inst getMaster] getName] ne $master || [lindex $location 0] != $x || [lindex $location 1] != $y || \
      [connections $inst] ne $pins} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "ECO $level: [llength $moved] frozen cells changed, the first [lrange $moved 0 4]"
}
puts "ECO $level frozen cells unchanged: [dict size $frozen]"

write_stage 6_final
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $level_dir/6_final.v -remove_cells $physical_only
check_macros_legal $block
check_supplies_connected $block

set ::env(EXTRACT_STAGE) 6_final
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_production 6_final
report_limits "final, extracted"
set slow [slow_pins $slew_limit]
puts "ECO $level final: [llength $slow] data pins over $slew_limit ps"
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report/production_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report/production_hold_fast.rpt
