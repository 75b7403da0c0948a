source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

set ::clock_tree_built 1
load_database 5_1_cts.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set report $level_dir/reports
file mkdir $report

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6, with the platform's 0.25 adjustment.
# The route is kept even when congested, so the congestion report can be read.
source $::env(FASTROUTE_TCL)

# At the top, nets that the repairs since placement left across a partition get
# repeaters along the free rectangles (corridors.tcl) before routing.
proc corridor_repair {} {
  if {$::level eq "cre_top" && [corridor_fix_nets] > 0} {
    detailed_placement
  }
}
if {$level eq "cre_top"} {
  source $::env(PROJECT_DIR)/flow/scripts/corridors.tcl
  corridor_repair
  corridor_report
}
pin_access
global_route -congestion_report_file $report/5_2_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
# One thread from here: at four, repair_design and the incremental route gave the spine
# different layouts from the same database in runs of the same stage.
set_thread_count 1

# Same rules as after the tree: scan_en free for hold on the shift paths, HB cells allowed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
corridor_repair
detailed_placement {*}[expr {$level eq "cre_top" ? "-max_displacement {2000 100}" : ""}]
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -setup -setup_margin 5 {*}[expr {$level eq "cre_top" ? "-skip_buffer_removal" : ""}]
repair_timing -hold -hold_margin 5 -max_buffer_percent [dict get {cre_leaf 5 cre_spine 5 cre_top 20} $level]
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
global_route -start_incremental
corridor_repair
detailed_placement {*}[expr {$level eq "cre_top" ? "-max_displacement {2000 100}" : ""}]
global_route -end_incremental -allow_congestion -congestion_report_file $report/5_2_congestion_repaired.rpt
check_placement -verbose

read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# CHECKS
check_supplies_connected $block
report_cell_count global_route
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $report/global_route_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report/global_route_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/global_route_drv.rpt
puts [format "TIMING %s global_route setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_guides $level_dir/5_2_route.guide
write_stage 5_2_grt
