# MODE
if {[info exists ::mode]} {
  set sdc_mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift capture}} {
  error "cre_top.sdc: unknown mode '$sdc_mode' (func, shift or capture)"
}

# CLOCKS
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name fab_clk -period 4000 [get_ports fab_clk]
  set_clock_uncertainty -setup 28 [get_clocks core_clk]
  set_clock_uncertainty -setup 120 [get_clocks fab_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name fab_clk -period 10000 [get_ports fab_clk]
  set_clock_uncertainty -setup 120 [get_clocks {core_clk fab_clk}]
}
set_clock_uncertainty -hold 5 [get_clocks {core_clk fab_clk}]

# TEST CONTROLS
set test_mode_value [dict get {func 0 shift 1 capture 1} $sdc_mode]
set scan_en_value [dict get {func 0 shift 1 capture 0} $sdc_mode]
# test_mode is static in each mode and selects the synchronizer bypasses.
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static in each mode and selects the scan inputs and clock-gate test enables.
set_case_analysis $scan_en_value [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DESIGN RULES
set_max_transition 120 [current_design]
set_max_transition -clock_path 70 [get_clocks {core_clk fab_clk}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set fab_scan_in [get_ports {scan_in[4]}]
set fab_scan_out [get_ports {scan_out[4]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain != 4} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set ingress [get_ports {ing_valid* ing_tag* ing_count* ing_data*}]
set egress [get_ports {ing_credit* res_valid res_tag* res_count* res_mask* res_order* res_data* core_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

if {$sdc_mode eq "func"} {
  # core ports
  set_input_delay {*}$core_outside -max 425 $ingress
  set_input_delay {*}$core_outside -min 0 $ingress
  set_input_delay {*}$core_outside -max 425 [get_ports res_credit]
  set_input_delay {*}$core_outside -min 0 [get_ports res_credit]
  set_output_delay {*}$core_outside -max 470 $egress
  set_output_delay {*}$core_outside -min 0 $egress

  # AHB-Lite and fabric reset
  set_input_delay {*}$fab_outside -max 1600 $ahb_inputs
  set_input_delay {*}$fab_outside -min 0 $ahb_inputs
  set_output_delay {*}$fab_outside -max 1600 $ahb_outputs
  set_output_delay {*}$fab_outside -min 0 $ahb_outputs

  # scan ports
  # The scan pins stand on the west edge and the partitions' chains end across the die.
  # In func they carry no data (scan_en is 0), so the outside takes only 10% of the cycle
  # and the long wires the rest. The tester's budgets apply in shift and capture.
  set_input_delay {*}$core_outside -max 100 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max 100 $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_input_delay {*}$fab_outside -max 400 $fab_scan_in
  set_input_delay {*}$fab_outside -min 0 $fab_scan_in
  set_output_delay {*}$fab_outside -max 400 $fab_scan_out
  set_output_delay {*}$fab_outside -min 0 $fab_scan_out

  # asynchronous core reset
  # core_rst_n has no relation to any clock edge and only reaches the first stage of
  # cre_reset_sync, so it carries a bound of one core period in place of a port budget.
  # The zero input delay only gives the path a start, which the bound then replaces.
  set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
  # Hold is not checked on an asynchronous input: the synchronizer resolves any arrival.
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # Every port takes 30% of the test clock period, on its own domain.
  set_input_delay {*}$core_outside -max 3000 [concat $ingress [get_ports {res_credit core_rst_n}] $core_scan_in]
  set_input_delay {*}$core_outside -min 0 [concat $ingress [get_ports {res_credit core_rst_n}] $core_scan_in]
  set_output_delay {*}$core_outside -max 3000 [concat $egress $core_scan_out]
  set_output_delay {*}$core_outside -min 0 [concat $egress $core_scan_out]
  set_input_delay {*}$fab_outside -max 3000 [concat $ahb_inputs $fab_scan_in]
  set_input_delay {*}$fab_outside -min 0 [concat $ahb_inputs $fab_scan_in]
  set_output_delay {*}$fab_outside -max 3000 [concat $ahb_outputs $fab_scan_out]
  set_output_delay {*}$fab_outside -min 0 [concat $ahb_outputs $fab_scan_out]
}

# CLOCK CROSSING
# core_clk and fab_clk are asynchronous. Mask writes and counter reads cross by a
# four-phase handshake whose data is held stable until the two-flop synchronizer on the
# far side has passed the request or acknowledge, which takes more than one core
# period. Every crossing path is therefore bounded by one core period without the
# clock trees, and its hold check is dropped because the launch and capture edges
# have no fixed relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
