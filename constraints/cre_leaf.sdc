# MODE
if {[info exists ::mode]} {
  set sdc_mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
  error "cre_leaf.sdc: unknown mode '$sdc_mode' (func, shift or capture)"
}

# CORE CLOCK
if {$sdc_mode eq "func"} {
  set period 1000
  set setup_uncertainty 28
} else {
  set period 10000
  set setup_uncertainty 120
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# TEST CONTROLS
# test_mode reaches no logic in this partition, so only scan_en is held.
set scan_en_value [dict get {func 0 shift 1 capture 0} $sdc_mode]
# scan_en is static in each mode and selects the scan inputs and clock-gate test enables.
set_case_analysis $scan_en_value [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has only a typical view, so its arcs carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition -clock_path 70 [get_clocks core_clk]

# PORT ENVIRONMENT
# write_timing_model counts a port's driving cell into its arcs (the clock's into every
# one), so the flow sets timing_views and leaves the drivers out when it writes the
# partition's views.
set_load 5 [all_outputs]
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# The leaf keeps 40% of the cycle on each side of a boundary and the top wire 20%,
# so the outside takes 60% ahead of an input and after an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]

# ingress
set_input_delay {*}$outside -max $budget [get_ports {ing_valid* ing_tag* ing_count* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid* ing_tag* ing_count* ing_data*}]
set_output_delay {*}$outside -max $budget [get_ports ing_credit*]
set_output_delay {*}$outside -min 0 [get_ports ing_credit*]

# forward bus to the spine
set_output_delay {*}$outside -max $budget [get_ports {fwd_valid fwd_tag* fwd_count* fwd_ports* fwd_data*}]
# The spine takes 40 ps as the forward bus's earliest change, so the leaf holds it that long.
set_output_delay {*}$outside -min -40 [get_ports {fwd_valid fwd_tag* fwd_count* fwd_ports* fwd_data*}]
set_input_delay {*}$outside -max $budget [get_ports {fwd_credit fwd_done_valid fwd_done_tag*}]
set_input_delay {*}$outside -min 0 [get_ports {fwd_credit fwd_done_valid fwd_done_tag*}]

# configuration, errors and readiness
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_tag* cfg_mask*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_tag* cfg_mask*}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_busy err_event* core_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_busy err_event* core_ready}]

# reset, already synchronized in the top
set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
