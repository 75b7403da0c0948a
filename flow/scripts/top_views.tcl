source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]

# LIBERTY
# The partitions' views of the same corner stand beside their slow views.
set partition_libs {}
foreach lib $::env(PARTITION_SLOW_LIBS) {
  if {![regsub {_slow\.lib$} $lib _$corner.lib lib]} {
    error "$lib is not a partition's slow view"
  }
  lappend partition_libs $lib
}

read_db $level_dir/6_final.odb
define_corners $corner
foreach lib [concat $::env($libraries) [env_list ADDITIONAL_LIBS] $partition_libs] {
  read_liberty -corner $corner $lib
}

# A block without a Liberty cell would drop out of every path through it.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      error "no $corner Liberty for block [$master getName]"
    }
  }
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into its arcs, the clock's into every
# one. The partitions' constraints leave their drivers out under timing_views, and the
# top's set BUFx2 on every input regardless, so this session reads them with
# set_driving_cell turned into a no-op.
set ::timing_views 1
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef

# VIEWS
file mkdir $level_dir/views
write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/views/$level.lef
}
