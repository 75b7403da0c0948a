source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl

source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

# ECO STAGE, SECOND PART
# On the first part's layout and extraction (flow/scripts/eco.tcl): the SLVT swap, then one
# routed round for what is left of the slow clock nets, the late port registers and the slew
# misses, together with the hold repair, so that the hold repair sees the new buffers and the
# registers that now launch earlier.
set ::clock_tree_built 1
load_database 5_6_eco.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X
read_extraction 5_6_eco

set left_clock [slow_clock_nets 65.0]
set left_data [slow_data_pins $::data_margin]
puts "REPAIR $level after eco: [dict size $left_clock] slow clock nets, [llength $left_data] data pins within $::data_margin ps of the slew limit"
slvt_swap
set left_moves [late_port_moves 35.0 20.0 [sibling_nets $left_clock]]
open_kept_nets $left_data
# The hold margin is 5 ps in the partitions: in the spine's first stage with the moves, the
# round repaired 27 endpoints to 2 ps on the estimates, and extracted they read -0.1 ps.
set margins {cre_leaf 5 cre_spine 5 cre_top 10}
remove_fillers
if {[dict size $left_clock] || [dict size $left_moves] || [llength $left_data]} {
  hold_round eco_hold {
    sibling_buffers $::left_clock
    move_tree_cells $::left_moves
    if {[llength $::left_data]} {
      repair_slew $::left_data
    }
  } $margins
} else {
  hold_round eco_hold {} $margins
}
report_cell_count eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_cell_count final

# VIEWS AND EXTRACTION
# The database and DEF are written before extraction, which drops the router's patches, so
# extraction runs in a session of its own (flow/scripts/extract.tcl) and this one keeps them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
proc write_final {} {
  write_stage 6_final
  write_verilog $::level_dir/6_final.v -remove_cells $::physical_only
  set ::env(EXTRACT_STAGE) 6_final
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
  read_extraction 6_final
}
write_final

# HOLD ON THE LAYOUT'S OWN EXTRACTION
# The round above repairs hold on the first part's extraction, where the wires of its own edits
# (the clock siblings, the moved tree cells and the new buffers) are estimates. In the spine of
# the clean run of runs/18_top_ir_stand_in.rst it repaired 96 endpoints to 5 ps, and the
# extracted layout read 0.0 ps (-0.024 ps in scan shift at sign-off) at a scan hop whose
# capturing register's clock arrived 27 ps after its launch; in the project's build the same
# spine read +0.2 ps. Where hold reads under 2 ps once extracted, one more hold round runs on
# this extraction, whose clock wires are all routed, with the same margins, and the layout is
# written and extracted again; on the project's build's spine it took hold from +0.2 to
# +5.0 ps with 7 buffers, setup unchanged at +3.1 ps (runs/21_spine_hold_round.rst). A layout
# at or over 2 ps goes through unchanged.
set hold_floor 2.0
set hold_extracted [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_extracted < $hold_floor} {
  puts [format "REPAIR %s hold %.1f ps once extracted, under %.1f ps: one more hold round" $level \
    $hold_extracted $hold_floor]
  remove_fillers
  hold_round eco_hold_extracted {} $margins
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_cell_count final
  write_final
} else {
  puts [format "REPAIR %s hold %.1f ps once extracted: no further round" $level $hold_extracted]
}

# CHECKS
check_macros_legal $block
check_supplies_connected $block
report_design_area

# EXTRACTED TIMING
# One extraction serves both corners, and each corner reads it, so the fast corner's hold
# is not left on estimates (read_extraction).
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
