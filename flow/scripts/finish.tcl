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

# Slow clock nets and ECO rounds on the routed layout: flow/scripts/routed_eco.tcl.
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl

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

# SETUP REPAIR ON THE ROUTED LAYOUT (flow/scripts/routed_eco.tcl)
slvt_swap

# HOLD ROUND (flow/scripts/routed_eco.tcl)
hold_round hold

report_cell_count finish

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# HAND-OVER TO THE ECO STAGE
# The ECO stage (eco.tcl) reads this layout and its extraction. The database is written
# before extraction, which drops the router's patches.
write_db $level_dir/5_5_finish.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/5_5_finish.spef
read_spef -corner slow $level_dir/5_5_finish.spef
read_spef -corner fast $level_dir/5_5_finish.spef
set_propagated_clock [all_clocks]
puts [format "TIMING %s finish setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
