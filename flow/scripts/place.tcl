source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

load_database 4_1_global_place.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# CORRIDORS
# At the top, nets that still cross a partition get repeaters along the free rectangles
# (corridors.tcl) ahead of the repair, and again once the repair's buffers stand legal.
if {$level eq "cre_top"} {
  source $::env(PROJECT_DIR)/flow/scripts/corridors.tcl
  corridor_fix_nets
}

# ELECTRICAL REPAIR
# The scan enable now fans out to every flop. The resizer leaves a net alone while case
# analysis holds it constant, so scan_en is freed for the repair and held again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
detailed_placement
if {$level eq "cre_top"} {
  if {[corridor_fix_nets] > 0} {
    detailed_placement
  }
  corridor_report
}
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros_legal $block
check_supplies_connected $block
report_cell_count placed
report_design_area
report_timing_summary place

write_stage 4_place
