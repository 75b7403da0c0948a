source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

set ::clock_tree_built 1
load_database 5_3_route.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/6_final.spef
# One rule set serves both corners, and each corner reads it, so the fast corner's hold
# is not left on estimates.
read_spef -corner slow $level_dir/6_final.spef
read_spef -corner fast $level_dir/6_final.spef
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
