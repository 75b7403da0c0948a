source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

set ::clock_tree_built 1
load_database 5_3_route.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X

# EXTRACTED TIMING OF THE ROUTED LAYOUT
# Extraction drops the router's patches from the database in memory, so the routed layout
# is extracted in a session of its own and this one only reads the SPEF.
set ::env(EXTRACT_STAGE) 5_3_route
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $level_dir/5_3_route.spef
read_spef -corner fast $level_dir/5_3_route.spef
set_propagated_clock [all_clocks]
puts [format "TIMING %s routed setup_wns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CLOCK NETS THAT THE ROUTE LEFT SLOW
# A clock net whose routed wire leaves a load's slew above 60 ps at SS (the project's limit
# is 70 ps, the data limit 120 ps) gets a stronger driver where it has a buffer weaker than
# BUFx12, and otherwise a BUFx8 for each cluster of its loads above 50 ps
# (loads within 40 um of the cluster's first), which then hang on the new buffer alone.
# The buffer stands at the cluster's centre, or halfway from the driver to it where that
# is over 60 um away: in the top's first routed pass one buffer at the centre of loads
# 250 um apart left its own net slow. In the spine's fourth pass one leaf net of the
# tree detoured to two clock gates and gave them 151 ps, and one of their registers 84 ps of
# port skew (runs/13_top_corridors.rst).
proc slow_clock_nets {} {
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
    if {$worst > 60.0 && [llength $slow]} {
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

# ROUTED CLOCK BALANCE (top)
# The top's tap groups and leaf nets are balanced again on the routed layout
# (clock_groups.tcl), and the layout is extracted again before the clock-slew round.
if {$level eq "cre_top"} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_groups.tcl
  routed_eco balance {
    puts "REPAIR $::level clock balance buffers [clock_balance_edits]"
  }
  write_db $level_dir/5_4_balance.odb
  set ::env(EXTRACT_STAGE) 5_4_balance
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $level_dir/5_4_balance.spef
  read_spef -corner fast $level_dir/5_4_balance.spef
  set_propagated_clock [all_clocks]
  puts [format "TIMING %s balance_round setup_wns_ps %.1f hold_wns_ps %.1f" $level \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set slow_clock_loads [slow_clock_nets]

# CLOCK ROUND
# The clock buffers above go in first, and the layout is extracted again, since the hold
# repair must see their delay: in the top's first routed pass both went in one round, and
# 20 ingress registers behind the new clock buffers missed hold by up to 20.5 ps after it.
if {[dict size $slow_clock_loads]} {
  routed_eco clock {
    set index 0
    dict for {name all_loads} $slow_clock_loads {
      set driver_box ""
      set driver ""
      foreach iterm [[[lindex $all_loads 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_box [$iterm getBBox]
          set driver [$iterm getInst]
        }
      }
      # A buffer weaker than BUFx12 is swapped for the BUFx12 of its threshold instead,
      # which makes its loads earlier where a new buffer would make them later: on the
      # top's routed trial the new buffers behind weak leaf-balance buffers made their
      # registers the latest of the top by up to 61 ps.
      if {$driver ne "" && [regexp {^BUFx(2|3|4|4f|5|6f|8)_ASAP7_75t_(L|R|SL)$} \
          [[$driver getMaster] getName] -> size vt]} {
        puts "REPAIR $::level clock net $name driver [$driver getName] [[$driver getMaster] getName] to BUFx12_ASAP7_75t_$vt"
        $driver swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt]
        lappend ::eco_resized [$driver getName]
        continue
      }
      set clusters {}
      foreach iterm $all_loads {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set joined 0
        for {set c 0} {$c < [llength $clusters]} {incr c} {
          lassign [lindex $clusters $c] cx cy members
          if {abs($px - $cx) + abs($py - $cy) <= 40000} {
            lset clusters $c [list $cx $cy [concat $members [list [list $iterm $px $py]]]]
            set joined 1
            break
          }
        }
        if {!$joined} {
          lappend clusters [list $px $py [list [list $iterm $px $py]]]
        }
      }
      foreach cluster $clusters {
        set members [lindex $cluster 2]
        set loads [lmap m $members {lindex $m 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members])}]
        set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members])}]
        if {$driver_box ne ""} {
          set drv_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
          set drv_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
          if {abs($x - $drv_x) + abs($y - $drv_y) > 60000} {
            set x [expr {($x + $drv_x) / 2}]
            set y [expr {($y + $drv_y) / 2}]
          }
        }
        set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clkslew_$index -net_name clkslew_net_$index
        # The resizer appends a number to the names given, so the new net is found by its loads.
        [[lindex $loads 0] getNet] setSigType CLOCK
        incr index
      }
    }
  }
  write_db $level_dir/5_4_clock.odb
  set ::env(EXTRACT_STAGE) 5_4_clock
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $level_dir/5_4_clock.spef
  read_spef -corner fast $level_dir/5_4_clock.spef
  set_propagated_clock [all_clocks]
  puts [format "TIMING %s clock_round setup_wns_ps %.1f hold_wns_ps %.1f" $level \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SETUP REPAIR ON THE ROUTED LAYOUT
# A cell and its SLVT twin share footprint and pins, so cells on paths that miss setup
# are swapped to SLVT with no change to placement or routing. Clock cells keep
# their threshold. It runs after the clock rounds, whose buffers delay the registers
# behind them (the spine's clock round took setup from +1.8 to -12.4 ps in the clean run
# of runs/14_clean_signoff.rst), and ahead of the hold repair, which then sees the faster cells.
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

# HOLD ROUND
# The last hold misses show only after extraction. The top reads its partitions through
# their timing views, and flat timing of its first routed pass (scripts/flat_timing.sh) found
# the spine-to-egress paths 7 ps worse than the top's own analysis (-5.1 ps against +2.1),
# so the top keeps 10 ps of hold margin here.
set hold_margin [dict get {cre_leaf 2 cre_spine 2 cre_top 10} $level]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  routed_eco hold {
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 1
  }
}

report_cell_count final

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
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

# CHECKS
check_macros_legal $block
check_supplies_connected $block
report_design_area

# EXTRACTED TIMING
# One rule set serves both corners, and each corner reads it, so the fast corner's hold
# is not left on estimates.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/6_final.spef
read_spef -corner slow $level_dir/6_final.spef
read_spef -corner fast $level_dir/6_final.spef
set_propagated_clock [all_clocks]
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $report/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/final_drv.rpt
puts [format "TIMING %s final setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
