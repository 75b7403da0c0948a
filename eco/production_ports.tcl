source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

# THE PRODUCTION TOP'S OUTPUT PORTS NEAR THE SLEW LIMIT
# Run by eco/eco.mk on the production top's 6_final, after eco/production.tcl and in the same
# rule. The ECO's third round puts repeaters on the nets still near the limit and routes them
# again, and nothing judges the ports after it: on the top with the 10 um mesh it left
# scan_out[19] at 93.5 ps and scan_out[23] at 93.0 ps (limit 90 ps at SS), each driven by a
# BUFx2 at the port, and sign-off's electrical check failed on both (runs/28). As in the first
# revision's port round (flow/scripts/top_port_slew.tcl, whose trigger is the first
# revision's 120 ps), each output port over the ECO's trigger, 5 ps under the production
# limit, gets its driving buffer resized to BUFx8 of the same threshold voltage in one routed
# round, and the layout is written and extracted again. A layout with no such port is left as
# it is; an output port still over the limit after the round stops the stage.
set ::clock_tree_built 1
set slew_limit 90.0
set trigger [expr {$slew_limit - 5.0}]
load_database 6_final.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X

# Constraints after the SPEF, as eco/production.tcl reads them.
proc read_production {stage} {
  read_extraction $stage
  read_constraints
  set_propagated_clock [all_clocks]
}
read_production 6_final

# Output ports over the trigger at either corner, from the checker's report.
proc slow_output_ports {trigger} {
  set file $::report/eco_production_ports.rpt
  set_max_transition $trigger [current_design]
  report_check_types -max_slew -violators > $file
  read_constraints
  set_propagated_clock [all_clocks]
  set ports {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      set name [string map {\\ {}} $name]
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "output"} {
        dict set ports $name $slew
      }
    }
  }
  close $stream
  return $ports
}

set ::slow_port_drivers {}
dict for {name slew} [slow_output_ports $trigger] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "output port $name is not in the database"
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "output port $name has no driving cell"
  }
  set inst [$driver getInst]
  if {![regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    error "output port $name is driven by [$inst getName] ([[$inst getMaster] getName]), which this stage does not resize"
  }
  dict set ::slow_port_drivers [$inst getName] $vt
  puts "PORTS $level slow port $name at $slew ps: driver [$inst getName] [[$inst getMaster] getName] to BUFx8_ASAP7_75t_$vt"
}

if {![dict size $::slow_port_drivers]} {
  puts "PORTS $level no output port over $trigger ps, layout unchanged"
  puts "PORTS $level done"
  exit
}

remove_fillers
routed_eco production_ports {
  dict for {name vt} $::slow_port_drivers {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
    lappend ::eco_resized $name
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_cell_count final

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_stage 6_final
write_verilog $level_dir/6_final.v -remove_cells $physical_only
check_macros_legal $block
check_supplies_connected $block
set ::env(EXTRACT_STAGE) 6_final
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_production 6_final

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report/production_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report/production_hold_fast.rpt
puts [format "TIMING %s production_ports setup_wns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set left [slow_output_ports $slew_limit]
if {[dict size $left]} {
  error "output ports still over $slew_limit ps after the round: $left"
}
puts "PORTS $level no output port over $slew_limit ps after the round"
puts "PORTS $level done"
