source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl

source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

# THE TOP'S OUTPUT PORTS NEAR THE SLEW LIMIT
# Run on the top's finished layout (6_final, after flow/scripts/eco_final.tcl). The ECO
# stage's repair_slew resizes the drivers of slow pins, but a port is no pin to it, and its
# repair_design left the top's output buffers as they were: on the mended RTL's top of
# runs/26 the flow's own report listed scan_out[6] at 121.0 ps and scan_out[20] at 120.2 ps
# (limit 120 ps, 5 fF of load at SS), and sign-off's electrical check failed on both. Here
# each output port within the data margin of the limit gets its driving buffer resized to
# BUFx8 of the same threshold voltage, in one routed round, and the layout is written and
# extracted again. A layout with no such port is left as it is.
set ::clock_tree_built 1
load_database 6_final.odb
set block [ord::get_db_block]
set report $level_dir/reports
file mkdir $report
define_process_corner -ext_model_index 0 X
read_extraction 6_final

set ::slow_port_drivers {}
foreach name [slow_data_pins $::data_margin] {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "output"} {
    continue
  }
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
  puts "REPAIR $level slow port $name: driver [$inst getName] [[$inst getMaster] getName] to BUFx8_ASAP7_75t_$vt"
}

if {![dict size $::slow_port_drivers]} {
  puts "PORTS $level none within $::data_margin ps of the slew limit, layout unchanged"
  puts "PORTS $level done"
  exit
}

remove_fillers
routed_eco ports {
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
set ::env(EXTRACT_STAGE) 6_final
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_extraction 6_final

set left [llength [slow_data_pins $::data_margin]]
check_macros_legal $block
check_supplies_connected $block
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $report/final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $report/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/final_drv.rpt
puts [format "TIMING %s final setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "PORTS $level $left data pins within $::data_margin ps of the slew limit after the round"
puts "PORTS $level done"
