# LAST STAGE: THE ROUTER'S MARKERS ROUTED AGAIN IN A SESSION OF THEIR OWN
# Each routed ECO round (flow/scripts/routed_eco.tcl), in the first revision's ECO stage and in
# eco/production.tcl, ends with the router's report of what it left,
# reports/route_violations.rpt, which scripts/check_layout.py fails on. On the production
# spine the three rounds each left the same 170 markers, and routing their nets again in the
# same session left them again, while sign-off's routing, drc and lvs checks passed on the
# written layout and two of the markers that were traced named wiring that the written DEF
# does not hold there. A session that loaded the written database and routed the 141 named
# signal nets again ended with none (runs/20_production_revision.rst). So this stage loads the
# written 6_final in a session of its own, takes the wires off the signal nets that the report
# names, routes them again, puts the router's new report in its place, and writes the
# database and DEF again and extracts them. The netlist does not change. A level whose
# report holds no marker goes through unchanged. The first revision's spine of the clean run
# of runs/18_top_ir_stand_in.rst kept 410 such markers through its ECO stage's rounds.
# It runs after flow/scripts/eco_final.tcl (flow/flow.mk) and after eco/production.tcl
# (eco/eco.mk), and its lines begin REROUTE.
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/routed_eco.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_procs.tcl

set ::clock_tree_built 1
load_database 6_final.odb
set block [ord::get_db_block]
set report $level_dir/reports
lassign [drc_report $report/route_violations.rpt] count nets
puts "REROUTE $level $count markers in reports/route_violations.rpt, [llength $nets] signal nets named"

if {$count > 0 && [llength $nets]} {
  file copy -force $report/route_violations.rpt $report/route_violations_before_reroute.rpt
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route_retry "in the reroute" $report/reroute_drc.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted after the reroute"
  }
  lassign [drc_report $report/reroute_drc.rpt] count_after nets_after
  # The route can leave more than it found: on the spine of runs/18's clean run, 236 nets
  # (a scan-enable net among them) went from 410 markers to 1,181 (runs/21). The stage then
  # keeps the written layout and its report as they are.
  if {$count_after >= $count} {
    puts "REROUTE $level $count_after markers after the route against $count before: the written layout is kept"
  } else {
    file copy -force $report/reroute_drc.rpt $report/route_violations.rpt
    puts "REROUTE $level $count_after markers left (reports/route_violations.rpt)"

    write_stage 6_final
    set ::env(EXTRACT_STAGE) 6_final
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_DIR)/flow/scripts/extract.tcl >@ stdout 2>@ stderr
    # As in eco/production.tcl, the constraints are read again once the SPEF is in.
    read_extraction 6_final
    read_constraints
    set_propagated_clock [all_clocks]
    puts [format "TIMING %s reroute setup_wns_ps %.1f hold_wns_ps %.1f" $level \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report/reroute_setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report/reroute_hold_fast.rpt
  }
} elseif {$count > 0} {
  puts "REROUTE $level the markers name no signal net, nothing to route again"
}
puts "REROUTE $level done"
