# Procedures for ECO rounds on a routed layout, shared by the finishing stage (finish.tcl)
# and the ECO stage (eco.tcl).

# CLOCK NETS THAT THE ROUTE LEFT SLOW
# slow_clock_nets names each clock net whose routed wire leaves a load's slew above the
# trigger at SS (60 ps unless given), with its loads above 50 ps.
# In the finishing stage's clock round, a clock net above 60 ps at SS (the project's limit
# is 70 ps, the data limit 120 ps) gets a stronger driver where it has a buffer weaker than
# BUFx12, and otherwise a BUFx8 for each cluster of its loads above 50 ps
# (loads within 40 um of the cluster's first), which then hang on the new buffer alone.
# The buffer stands at the cluster's centre, or halfway from the driver to it where that
# is over 60 um away: in the top's first routed pass one buffer at the centre of loads
# 250 um apart left its own net slow. In the spine's fourth pass one leaf net of the
# tree detoured to two clock gates and gave them 151 ps, and one of their registers 84 ps of
# port skew (runs/13_top_corridors.rst).
proc slow_clock_nets {{trigger 60.0}} {
  set block [ord::get_db_block]
  set slow_clock_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set slow {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 50.0} {
        lappend slow $iterm
      }
    }
    if {$worst > $trigger && [llength $slow]} {
      dict set slow_clock_loads [$net getName] $slow
      puts [format "REPAIR %s clock net %s worst slew %.1f ps, %d slow loads" $::level [$net getName] \
        $worst [llength $slow]]
    }
  }
  return $slow_clock_loads
}

# ECO ROUNDS ON THE ROUTED LAYOUT
# Each round makes its edits with every placed cell locked, places the new cells, and
# routes again only the nets of the new cells. edits is run at the top level and returns
# a label for the log.
proc routed_eco {name edits} {
  set block [ord::get_db_block]
  set level $::level
  set report $::report
  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  source $::env(FASTROUTE_TCL)
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
  }

  global_route -start_incremental
  # Edits name the cells whose masters they changed in ::eco_resized; those are placed and
  # routed again like new cells. They name in ::eco_nets the nets that lost or gained pins.
  set ::eco_resized {}
  set ::eco_nets {}
  uplevel #0 $edits
  set resized {}
  foreach inst_name $::eco_resized {
    dict set resized $inst_name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && \
        ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set rerouted {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $placed $inst_name] || [dict exists $resized $inst_name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {$net ne "NULL"} {
          dict set rerouted [$net getName] 1
        }
      }
    } elseif {[dict get $placed $inst_name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  # Nets whose loads the edits moved, as where a buffer was taken out.
  foreach net_name $::eco_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $net_name 1
  }
  global_route -end_incremental

  detailed_route_retry "after the $name repair" $report/5_4_${name}_drc.rpt
  # Violations that the router leaves. The signal nets named in them lose their wires and are
  # routed again once. In the top's ECO stage of runs/15_eco_stage.rst the router left 99
  # (97 spacings of nets with the tree's double-spacing rule, a short between a clock net and
  # a data net, and a recheck), and the same 99 came back after each of two such passes in
  # runs/16_port_skew_moves.rst. What is left is written to reports/route_violations.rpt,
  # which each routed round replaces. That report is the session's: sign-off's routing check
  # found none of its 170 markers in the production spine's written layout (runs/20) and none
  # of its 410 in a first-revision spine's (runs/22), so it is read, not judged.
  set drc_file $report/5_4_${name}_drc.rpt
  lassign [drc_report $drc_file] count nets
  if {$count > 0 && [llength $nets]} {
    puts "REPAIR $level $name: the router left $count violations, [llength $nets] nets routed again"
    file rename -force $drc_file $report/5_4_${name}_drc_first.rpt
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] 1
    }
    global_route -end_incremental
    detailed_route_threads -output_drc $drc_file -verbose 1
    lassign [drc_report $drc_file] count nets
  }
  file copy -force $drc_file $report/route_violations.rpt
  if {$count > 0} {
    puts "REPAIR $level $name: the router left $count violations (reports/route_violations.rpt)"
  }
  if {![design_is_routed]} {
    error "nets are left unrouted after the $name repair"
  }
  puts "REPAIR $level $name buffers [expr {[llength [$block getInsts]] - [dict size $placed]}] resized [dict size $resized] nets rerouted [dict size $rerouted]"
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  read_constraints
}

# DETAILED ROUTE WITH PINS LEFT WITHOUT ACCESS
# The router can stop on an untouched pin that a new buffer beside it has left without
# an access point (DRT-1231). That pin's net is unrouted as well, and the route runs again,
# four times at most. It stopped so in the spine's finishing stage of runs/18's clean run, and
# in a reroute of that spine's marker nets (runs/21_spine_hold_round.rst).
proc detailed_route_retry {label drc_file} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_threads -output_drc $drc_file -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      error "detailed route $label: $message"
    }
    foreach {line pin} $pins {
      # The router prints the name as the database holds it, escapes included.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "detailed route $label: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "REPAIR $::level no access point at $pin, net [$net getName] routed again"
    }
  }
}

# The router's violation report: the number of violations and the signal nets named in them.
proc drc_report {file} {
  if {![file exists $file]} {
    error "the router wrote no violation report $file"
  }
  set block [ord::get_db_block]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {token name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "violation report $file names net $name, which the database does not hold"
      }
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  return [list $count $nets]
}

# HOLD ROUND
# The last hold misses show only after extraction. The top reads its partitions through
# their timing views, and flat timing of its first routed pass (scripts/flat_timing.sh) found
# the spine-to-egress paths 7 ps worse than the top's own analysis (-5.1 ps against +2.1),
# so the top keeps 10 ps of hold margin here. On the layouts of runs/15_eco_stage.rst flat timing
# read the top's ports-to-leaf paths at -1.4 ps where the top read +10.1 ps through the views
# (11.5 ps apart). A margin of 20 ps (commit 59e3965) stopped the top's finishing stage in the
# clean run of runs/16_port_skew_moves.rst: 2,499 endpoints lay within it, and the repair ended
# at its limit of 250 buffers (RSZ-0060). The ECO stage gives the partitions a margin of their
# own (flow/scripts/eco_final.tcl).
# The gap is the views' own: a partition's hold arc holds its clock tree and input path
# undivided, where the constraints' 5% derates reach neither, while flat timing derates both
# (5% of the leaf's 171.2 ps tree at FF and of its 55 ps input path to ing_data_q: 11.3 ps of
# the 11.5). So the top's hold repair counts that much more uncertainty, 12 ps, at the
# partitions' clock pins only, which hold paths that a partition captures see and no other
# (about 370 endpoints within 20 ps on the top of runs/16), and may add up to 4% of the
# instances in hold buffers. The extra uncertainty is taken off after the repair, so the
# figures that the stage prints are those of the constraints.
# A pin's uncertainty replaces the clock's (OpenSTA), so the pins get the constraints' 5 ps
# and the 12 ps; the stage stops if the constraints' figure has changed.
set ::partition_hold_extra 12.0
proc partition_hold_uncertainty {on} {
  set pins [get_pins -quiet {u_leaf*/core_clk u_spine/core_clk}]
  if {![llength $pins]} {
    error "hold_round: no partition clock pin at the top"
  }
  set sdc [open $::env(PROJECT_DIR)/constraints/cre_top.sdc]
  set text [read $sdc]
  close $sdc
  if {![regexp {\nset_clock_uncertainty -hold 5 \[get_clocks \{core_clk fab_clk\}\]\n} $text]} {
    error "hold_round: constraints/cre_top.sdc no longer sets 5 ps of hold uncertainty on core_clk"
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {5.0 + $::partition_hold_extra}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

proc hold_round {name {edits {}} {margins {cre_leaf 2 cre_spine 2 cre_top 10}}} {
  set ::hold_margin [dict get $margins $::level]
  set ::hold_buffers [expr {$::level eq "cre_top" ? 4 : 1}]
  if {$::level eq "cre_top"} {
    partition_hold_uncertainty 1
  }
  # Other edits given go into the same routed round, ahead of the hold repair.
  if {$edits ne "" || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::hold_margin} {
    routed_eco $name "$edits
      repair_timing -hold -hold_margin \$::hold_margin -max_buffer_percent \$::hold_buffers"
  }
  if {$::level eq "cre_top"} {
    partition_hold_uncertainty 0
  }
}

# SETUP REPAIR ON THE ROUTED LAYOUT
# A cell and its SLVT twin share footprint and pins, so cells on paths that miss setup
# are swapped to SLVT with no change to placement or routing. Clock cells keep
# their threshold. It runs after the clock rounds, whose buffers delay the registers
# behind them (the spine's clock round took setup from +1.8 to -12.4 ps in the clean run
# of runs/14_clean_signoff.rst), and ahead of the hold repair, which then sees the faster cells.
proc slvt_swap {} {
  set level $::level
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
      if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      set output [$inst getFirstOutput]
      set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
      if {$twin eq "NULL" || $clock_cell} {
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
  puts [format "REPAIR %s swapped %d cells to SLVT, setup_wns_ps %.1f" $level $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# LATE PORT REGISTERS
# Sign-off holds the registers on port paths within 50 ps of their mean clock arrival at
# every corner. On the spine's finished layout (5_5_finish of runs/14_clean_signoff.rst) the
# late ones hang below repair buffers that the tree stage's repair_clock_nets put at the
# start of long clock nets, most of them within 2 um of the buffer that drives them
# (max_length9124, 9128 and 9130, 19 to 23 ps each), and one 15 um from it (max_length9126).
# The tree cell below such a buffer, on the late register's path, moves to the buffer's input
# net, so that its branch arrives one buffer earlier; a buffer left without loads is removed.
# Registers below the moved cell whose setup would not bear that keep it where it was. A late
# register with no such buffer above it joins a nearby leaf net of its clock domain that
# arrives nearer the mean. The hold repair of the stage's last round then sees the registers
# that launch earlier.

# The clock pins of the registers on port paths: the endpoints of paths from data inputs and
# the startpoints of paths to outputs, as sign-off counts them.
proc port_register_clock_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set inputs [lmap port [all_inputs] {expr {[dict exists $clock_ports [get_full_name $port]] ? [continue] : $port}}]
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$clock_pin ne "" && ![string match ICG* [get_name [$inst cell]]]} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# The registers that a clock net feeds, through buffers and clock gates.
proc clock_net_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[string match BUF* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[clock_net_registers [$output getNet]]
        }
      }
    } elseif {[$inst findITerm D] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

proc pin_latency_ps {name corner} {
  set pin [get_pins $name]
  set times [clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# The first cell above a clock net that is not a buffer (a clock gate), or the root net.
proc clock_domain {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      return "inst:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A late register with no such buffer above it joins another leaf net of its clock domain:
# one whose loads are all registers (16 at most), one of them within 15 um, arriving within
# 25 ps of the mean, the nearest such. Its own setup must bear the earlier clock with 10 ps
# to spare. After the spine's first ECO round fwd_data_q[387] still arrived 49.7 ps after the
# mean of 292.4 ps with no such buffer above it, and the leaf nets of its domain within 15 um
# arrived at 275.4 to 325.7 ps. Returns {net reason}.
proc register_leaf {register time mean net_times {window 25.0} {reach 15.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set own [[$register findITerm CLK] getNet]
  set domain [clock_domain $own]
  lassign [$register getLocation] rx ry
  set best ""
  set best_distance 1e9
  set best_time 0.0
  dict for {net_name times} $net_times {
    if {$net_name eq [$own getName]} {
      continue
    }
    set net_time [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    if {abs($net_time - $mean) > $window} {
      continue
    }
    set net [$block findNet $net_name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 16 || [llength $loads] != [llength $times]} {
      continue
    }
    set distance 1e9
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, (abs($x - $rx) + abs($y - $ry)) / double($dbu))}]
    }
    if {$distance > $reach || $distance >= $best_distance || [clock_domain $net] ne $domain} {
      continue
    }
    set best $net_name
    set best_distance $distance
    set best_time $net_time
  }
  if {$best eq ""} {
    return [list "" [format "and no leaf net of its domain within %.0f um arrives within %.0f ps of the mean" $reach $window]]
  }
  set slack [get_property [get_pins "[$register getName]/D"] slack_max]
  if {$slack < $time - $best_time + 10.0} {
    return [list "" [format "and its setup slack of %.1f ps would not bear leaf net %s" $slack $best]]
  }
  return [list $best ""]
}

# Port registers more than lateness ps after their mean at SS. Climbing from each, up to four
# levels, the first buffer that stands within reach um of its own driver and is not the
# register's own leaf buffer gives up the tree cell below it on the register's path, unless a
# register below that cell has less setup slack than the time saved and 10 ps, or a net of
# the move is among skip_nets. A register with no such buffer above it may join another leaf
# net (register_leaf). Returns {cell {from_net to_net}}.
proc late_port_moves {lateness reach {skip_nets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach name [port_register_clock_pins] {
    dict set ports $name 1
  }
  set arrivals {}
  set sum 0.0
  set net_times {}
  foreach {pin corners} [lindex [clock_arrival::measure core_clk] 1] {
    set name [get_full_name $pin]
    dict lappend net_times [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] \
      [sta::time_sta_ui [dict get $corners slow]]
    if {[dict exists $ports $name]} {
      set time [sta::time_sta_ui [dict get $corners slow]]
      dict set arrivals $name [list $pin $time]
      set sum [expr {$sum + $time}]
    }
  }
  if {![dict size $arrivals]} {
    error "no port register has a clock arrival"
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set moves {}
  set late 0
  dict for {name entry} $arrivals {
    lassign $entry pin time
    if {$time <= $mean + $lateness} {
      continue
    }
    incr late
    set child [sta::sta_to_db_inst [$pin instance]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set found {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        break
      }
      lassign [$buffer getLocation] x y
      lassign [[[$input getFirstOutput] getInst] getLocation] px py
      if {$depth > 0 && abs($x - $px) + abs($y - $py) <= $reach * $dbu} {
        set found [list $child $net $input]
        break
      }
      set child $buffer
      set net $input
    }
    set reason [format "no buffer above it within %.0f um of its driver" $reach]
    if {[llength $found]} {
      lassign $found cell from to
      set cell_name [$cell getName]
      if {[dict exists $moves $cell_name]} {
        continue
      }
      set input_pin [expr {[$cell findITerm A] ne "NULL" ? "A" : "CLK"}]
      set saved [expr {[pin_latency_ps $cell_name/$input_pin slow] - \
        [pin_latency_ps [[[$from getFirstOutput] getInst] getName]/A slow]}]
      set worst 1e9
      set below {}
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below {*}[clock_net_registers [$output getNet]]
        }
      }
      foreach register $below {
        set d [get_pins -quiet "[$register getName]/D"]
        if {$d eq ""} {
          error "no D pin found for [$register getName]"
        }
        set worst [expr {min($worst, [get_property $d slack_max])}]
      }
      if {[lsearch -exact $skip_nets [$from getName]] >= 0 || [lsearch -exact $skip_nets [$to getName]] >= 0} {
        set reason "$cell_name stays on [$from getName], a net of the move is repaired for slew in this round"
      } elseif {$worst < $saved + 10.0} {
        set reason [format "%s stays on %s, a register below it has %.1f ps of setup slack" $cell_name [$from getName] $worst]
      } else {
        dict set moves $cell_name [list [$from getName] [$to getName]]
        puts [format "REPAIR %s late port register %s %.1f ps (mean %.1f): %s from %s to %s (%.1f ps earlier), worst setup below %.1f ps" \
          $::level $name $time $mean $cell_name [$from getName] [$to getName] $saved $worst]
        continue
      }
    }
    # Otherwise the register itself may join another leaf net.
    set register [sta::sta_to_db_inst [$pin instance]]
    set from [[$register findITerm CLK] getNet]
    lassign [register_leaf $register $time $mean $net_times] target leaf_reason
    if {$target ne "" && ([lsearch -exact $skip_nets [$from getName]] >= 0 || [lsearch -exact $skip_nets $target] >= 0)} {
      set target ""
      set leaf_reason "and its leaf nets are repaired for slew in this round"
    }
    if {$target eq "" || [dict exists $moves [$register getName]]} {
      puts [format "REPAIR %s late port register %s %.1f ps (mean %.1f): %s, %s" $::level $name $time $mean $reason $leaf_reason]
      continue
    }
    dict set moves [$register getName] [list [$from getName] $target]
    puts [format "REPAIR %s late port register %s %.1f ps (mean %.1f): %s, to leaf net %s" $::level $name $time $mean $reason $target]
  }
  puts [format "REPAIR %s eco: %d port registers over %.0f ps after their mean of %.1f ps at SS, %d cells to move" \
    $::level $late $lateness $mean [dict size $moves]]
  return $moves
}

proc move_tree_cells {moves} {
  set block [ord::get_db_block]
  dict for {name nets} $moves {
    lassign $nets from_name to_name
    set cell [$block findInst $name]
    set from [$block findNet $from_name]
    set to [$block findNet $to_name]
    if {$cell eq "NULL" || $from eq "NULL" || $to eq "NULL"} {
      error "move of $name from $from_name to $to_name: a cell or net is gone"
    }
    set pin [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
    $pin disconnect
    $pin connect $to
    lappend ::eco_nets $to_name
    puts "REPAIR $::level $name moved from $from_name to $to_name"
    # A buffer left without loads goes.
    if {![llength [lmap iterm [$from getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      set buffer [[$from getFirstOutput] getInst]
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      puts "REPAIR $::level [$buffer getName] left without loads, removed"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $from
    } else {
      lappend ::eco_nets $from_name
    }
  }
}
