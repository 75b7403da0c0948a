source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl

source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

# ECO STAGE
# The last slew misses of the finished layout are mended here, on the routed database, with
# its extraction: clock nets that the router left slow and data pins over the slew limit.
# In the spine's clean run (runs/14_clean_signoff.rst) the finishing stage's clock round had
# swapped a detoured leaf net's BUFx8 for a BUFx12, and its two clock gates still read
# 143 ps of slew (limit 70 ps), while 17 data pins in the merge unit read up to 167 ps
# (limit 120 ps). A layout with neither goes through unchanged.
# The stage has two parts, each a database of its own: this first routed round
# (5_6_eco, with its extraction), and the SLVT swap and last round with the hold repair
# (flow/scripts/eco_final.tcl, 6_final).
set ::clock_tree_built 1
load_database 5_5_finish.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X
read_extraction 5_5_finish

# Clock nets over 65 ps at SS (the project's limit is 70 ps at every corner); the finishing
# stage's round triggers at 60 ps.
set slow_clock_loads [slow_clock_nets 65.0]
set slow_data [slow_data_pins $data_margin]
puts "REPAIR $level eco: [dict size $slow_clock_loads] slow clock nets, [llength $slow_data] data pins within $data_margin ps of the slew limit"

# Port registers more than 35 ps after their mean at SS (sign-off's limit is 50 ps), and the
# cells above them that move (flow/scripts/routed_eco.tcl).
set late_moves [late_port_moves 35.0 20.0 [sibling_nets $slow_clock_loads]]

# FIRST ROUND: the clock siblings, the late port registers' moves and the slew repair.
# A layout with none of them goes to the second part unchanged.
if {[dict size $slow_clock_loads] || [llength $slow_data] || [dict size $late_moves]} {
  remove_fillers
  open_kept_nets $slow_data
  routed_eco slew {
    sibling_buffers $::slow_clock_loads
    move_tree_cells $::late_moves
    repair_slew
  }
}
write_db $level_dir/5_6_eco.odb
set ::env(EXTRACT_STAGE) 5_6_eco
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_extraction 5_6_eco
