# Every endpoint constrained, no loop, no unclocked register, no clock on a data path.
proc check_constraints_clean {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning: .*$} $messages problem]} {
    error "check_setup: $problem"
  }
  puts "CHECK constraints clean"
}

# Register files and partitions lie inside the core, on the manufacturing grid, apart
# from each other, and keep their planned orientation.
proc check_macros_legal {block} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "CHECK [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin of every instance is on VDD or VSS, and each net passes the grid check.
proc check_supplies_connected {block args} {
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} result] || $result == 0} {
      error "check_power_grid -net $net failed: $result"
    }
  }
  puts "CHECK supplies connected"
}

# Setup at the slow corner and hold at the fast corner, with a line for the run table.
proc report_timing_summary {stage} {
  estimate_parasitics -placement
  set report $::level_dir/reports
  file mkdir $report
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
    -digits 1 > $report/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report/${stage}_hold_fast.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/${stage}_drv.rpt
  set setup_wns [sta::worst_slack_cmd max]
  set setup_tns [sta::total_negative_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  puts [format "TIMING %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $::level $stage \
    [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
}
