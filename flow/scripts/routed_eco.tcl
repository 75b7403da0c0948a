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

  # The router can stop on an untouched pin that a new buffer beside it has left without
  # an access point (DRT-1231). That pin's net is unrouted as well, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report/5_4_${name}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      error "detailed route after the $name repair: $message"
    }
    foreach {line pin} $pins {
      # The router prints the name as the database holds it, escapes included.
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "detailed route after the $name repair: no instance for $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "REPAIR $level no access point at $pin, net [$net getName] routed again"
    }
  }
  if {![design_is_routed]} {
    error "nets are left unrouted after the $name repair"
  }
  puts "REPAIR $level $name buffers [expr {[llength [$block getInsts]] - [dict size $placed]}] resized [dict size $resized] nets rerouted [dict size $rerouted]"
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  read_constraints
}

# HOLD ROUND
# The last hold misses show only after extraction. The top reads its partitions through
# their timing views, and flat timing of its first routed pass (scripts/flat_timing.sh) found
# the spine-to-egress paths 7 ps worse than the top's own analysis (-5.1 ps against +2.1),
# so the top kept 10 ps of hold margin here. On the layouts of runs/15_eco_stage.rst flat timing
# read the top's ports-to-leaf paths at -1.4 ps where the top read +10.1 ps through the views
# (11.5 ps apart). The likeliest cause, which was not measured: the views hold the partition's own clock latency inside their check arcs,
# which the constraints' 5% late derate does not reach, while flat timing derates it. The top
# keeps 20 ps.
proc hold_round {name {edits {}}} {
  set ::hold_margin [dict get {cre_leaf 2 cre_spine 2 cre_top 20} $::level]
  # Other edits given go into the same routed round, ahead of the hold repair.
  if {$edits ne "" || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::hold_margin} {
    routed_eco $name "$edits
      repair_timing -hold -hold_margin \$::hold_margin -max_buffer_percent 1"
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
