source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set ::clock_tree_built 1
load_database 5_2_grt.odb
set report $level_dir/reports
file mkdir $report

# DETAILED ROUTE
# The guides come with the database. Signals stay at or below M6, whose straps are the
# supply pins.
source $::env(FASTROUTE_TCL)
detailed_route_threads -output_drc $report/5_3_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_stage 5_3_route
