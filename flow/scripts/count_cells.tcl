source $::env(PROJECT_DIR)/flow/scripts/load.tcl

read_technology
read_corners
read_verilog $level_dir/$::env(NETLIST)
link_design $level
report_cell_count $::env(NETLIST)
