set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set sdc_file $::env(FLAT_SDC)
set allow_missing_spef [expr {[info exists ::env(FLAT_ALLOW_MISSING_SPEF)] && $::env(FLAT_ALLOW_MISSING_SPEF)}]
set level_dirs [dict create cre_top $::env(FLAT_TOP) cre_leaf $::env(FLAT_LEAF) cre_spine $::env(FLAT_SPINE)]
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set failures {}

proc note {text} {
  set out [open $::report a]
  puts $out $text
  close $out
}

proc fail {reason} {
  lappend ::failures $reason
  note "FAIL $reason"
}

# Tool messages are echoed to the log and kept for the checks.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    error $result
  }
  return $text
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

close [open $report w]
note "Flat timing of cre_top, mode $mode, corner $corner ($check_name)"
note "constraints $sdc_file"

# INPUT FILES
set missing_spef {}
dict for {level dir} $level_dirs {
  foreach name {6_final.v 6_final.spef} {
    set path $dir/$name
    if {[file readable $path]} {
      note "input $level $path"
    } elseif {$name eq "6_final.spef" && $allow_missing_spef} {
      lappend missing_spef $level
      note "input $level $path MISSING (development run)"
    } else {
      error "missing input $path"
    }
  }
}
if {![file readable $sdc_file]} {
  error "missing input $sdc_file"
}

# LIBRARIES
# The register file has one typical view, read here into both corners. The kit's
# cell libraries warn about timing groups on output ports, which are harmless.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
# No partition Liberty view is read, so the top can only link against the partitions' own
# netlists.
foreach level {cre_leaf cre_spine cre_top} {
  read_verilog [dict get $level_dirs $level]/6_final.v
}
set link_messages [captured {link_design cre_top}]
if {[regexp -nocase {black box|not found} $link_messages]} {
  fail "link: $link_messages"
}

set partitions {}
foreach cell [get_cells *] {
  set module [get_property $cell ref_name]
  if {$module in {cre_leaf cre_spine}} {
    set name [get_full_name $cell]
    if {![get_property $cell is_hierarchical] || [llength [get_cells $name/*]] == 0} {
      fail "$name ($module) is not linked to its netlist"
    }
    dict set partitions $name $module
  }
}
foreach module {cre_leaf cre_spine} {
  if {$module ni [dict values $partitions]} {
    fail "no instance of $module in the top"
  }
  if {[llength [get_lib_cells -quiet */$module]]} {
    fail "a Liberty view of $module is loaded"
  }
}
note "partitions $partitions"
note "flat cell instances [sta::network_leaf_instance_count]"

# PARASITICS
# The top's SPEF is read first, because reading a net at the root replaces its
# parasitics, while a partition's SPEF adds its side of each boundary net to the top net's.
set spef_messages ""
if {"cre_top" ni $missing_spef} {
  append spef_messages [captured {read_spef [dict get $level_dirs cre_top]/6_final.spef}]
}
dict for {instance module} $partitions {
  if {$module ni $missing_spef} {
    append spef_messages [captured {read_spef -path $instance [dict get $level_dirs $module]/6_final.spef}]
  }
}
set spef_misses [regexp -all -line -inline {^Warning.*$} $spef_messages]
note "spef warnings [llength $spef_misses]"
foreach line [lrange $spef_misses 0 19] {
  note "  $line"
}
if {[llength $spef_misses]} {
  fail "[llength $spef_misses] SPEF warnings (names that match nothing)"
}

proc level_of {pin} {
  set top [lindex [split $pin /] 0]
  if {[dict exists $::partitions $top]} {
    return [dict get $::partitions $top]
  }
  return cre_top
}

proc wire_loads {name} {
  if {[string first / $name] < 0} {
    set pin [sta::get_port_pin [get_ports $name]]
  } else {
    set pin [get_pins $name]
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# A driver without parasitics counts against the level that owns it, unless it drives
# no load. A development run without some levels' SPEF excuses drivers and loads in
# those levels.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set excused 0
set unloaded 0
set section ""
set driver ""
set driver_levels {}
proc close_driver {} {
  upvar #0 driver driver section section driver_levels levels
  if {$driver eq ""} {
    return
  }
  set excuse 0
  foreach level $levels {
    if {$level in $::missing_spef} {
      set excuse 1
    }
  }
  if {$excuse} {
    incr ::excused
  } elseif {$section eq "unannotated" && [wire_loads $driver] == 0} {
    incr ::unloaded
  } else {
    lappend ::$section $driver
  }
  set driver ""
}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    close_driver
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    close_driver
    set section partial
  } elseif {[regexp {^  (\S+)} $line -> load]} {
    lappend driver_levels [level_of $load]
  } elseif {[regexp {^ (\S+)} $line -> pin]} {
    close_driver
    set driver $pin
    set driver_levels [list [level_of $pin]]
  }
}
close_driver
note "parasitics unannotated_drivers [llength $unannotated] partially_annotated_drivers [llength $partial] without_loads $unloaded excused $excused"
foreach pin [lrange $unannotated 0 19] {
  note "  unannotated $pin"
}
foreach pin [lrange $partial 0 19] {
  note "  partially annotated $pin"
}
if {[llength $unannotated] || [llength $partial]} {
  fail "[llength $unannotated] unannotated and [llength $partial] partially annotated drivers"
}

# CONSTRAINTS
# The top's port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival of the SDC helper). In the top's own layout the partitions are
# hardened blocks, whose registers the helper leaves out; here their cells are the top's
# own, and the mean of all 180,000 registers fell on a leaf register 30 to 50 ps later
# than the top's port registers at FF (runs/17_clean_signoff.rst). So, once the SDC has
# sourced the helper, its register list is narrowed to the registers outside the
# partitions, and the budgets count from the same registers as at sign-off.
set ::flat_reference_narrowed 0
proc narrow_reference {command_line code result operation} {
  if {[lindex $command_line 0] ne "source" || [file tail [lindex $command_line end]] ne "sdc.tcl"
      || [info commands ::clock_arrival::latencies] eq ""} {
    return
  }
  catch {rename ::clock_arrival::latencies_of_all {}}
  rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set pattern "^([join [dict keys $::partitions] |])/"
    set found {}
    dict for {clock pins} [latencies_of_all $skip] {
      dict for {pin corners} $pins {
        if {![regexp $pattern [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  incr ::flat_reference_narrowed
}
trace add execution source leave narrow_reference
set ::mode $mode
set ::clock_tree_built 1
set sdc_messages [captured {read_sdc $sdc_file}]
trace remove execution source leave narrow_reference
note "port budget reference narrowed to the top's registers $::flat_reference_narrowed"
if {$::flat_reference_narrowed != 1} {
  fail "the SDC sourced the clock-arrival helper $::flat_reference_narrowed times, so the port budgets' reference was not narrowed to the top's registers once"
}
set sdc_misses [regexp -all -line -inline {^Warning.*not found.*$} $sdc_messages]
note "sdc objects_not_found [llength $sdc_misses]"
foreach line $sdc_misses {
  note "  $line"
}
if {[llength $sdc_misses]} {
  fail "[llength $sdc_misses] SDC objects match nothing"
}
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA turns off the clock gates' CLK to GCLK arc (its
# condition names SE), and every register behind a gate loses its clock. In shift the
# scan enable is therefore held at the flops' SE pins instead, and the gates' SE is left
# free, which passes the clock as the cell does when SE is high.
# scan_en is static in shift: the mode holds it at 1 (the case analysis of the SDC and of
# sign-off), so the gates' SE arcs, the only loads left free, are disabled here as the
# constant would. The port then gets an input delay of 0 against core_clk only so that
# check_setup does not count it, and the script fails if any path is timed from it: the
# clean run of runs/14_clean_signoff.rst, with that delay and the gates' SE left timed,
# read -2,651 ps of setup and -133 ps of clock-gating hold on paths that the mode holds
# constant.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables [get_pins -hierarchical */SE]
  set flop_enables {}
  set gate_enables {}
  foreach pin $scan_enables {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $ref]} {
      lappend flop_enables $pin
    } elseif {[string match ICG* $ref]} {
      lappend gate_enables $pin
    }
  }
  set_case_analysis 1 $flop_enables
  note "shift scan_en held at [llength $flop_enables] flop SE pins"
  if {[llength $gate_enables]} {
    set_disable_timing -from CLK -to SE [get_cells -of_objects $gate_enables]
  }
  note "shift clock-gate SE pins disabled [llength $gate_enables]"
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set scan_en_paths [llength [find_timing_paths -from [get_ports scan_en] -path_delay min_max]]
  note "shift paths timed from scan_en $scan_en_paths"
  if {$scan_en_paths} {
    fail "$scan_en_paths paths are timed from scan_en, which shift holds constant"
  }
}

# The top's own SDC has no register file, so the partitions' doubled derate for its
# typical-only view is repeated here.
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $register_file
set_timing_derate -late -cell_delay 1.10 $register_file

foreach name [array names ::clock_arrival::chosen] {
  note "port budget reference $name"
  if {[regexp "^\\S+,([join [dict keys $partitions] |])/" $name]} {
    fail "the port budgets count from a partition's register ($name), not from the top's"
  }
}

# CHECK_SETUP
set setup_checks {
  no_input_delay {1 0 0 0 0 0 0}
  no_output_delay {0 1 0 0 0 0 0}
  multiple_clock {0 0 1 0 0 0 0}
  unclocked {0 0 0 1 0 0 0}
  unconstrained {0 0 0 0 1 0 0}
  loops {0 0 0 0 0 1 0}
  generated_clocks {0 0 0 0 0 0 1}
}
set setup_counts {}
dict for {name flags} $setup_checks {
  set count 0
  foreach item [sta::check_timing_cmd {*}$flags] {
    set objects [lrange $item 1 end]
    incr count [expr {[llength $objects] ? [llength $objects] : 1}]
    note "check_setup [lindex $item 0]"
    foreach object [lrange $objects 0 19] {
      note "  $object"
    }
  }
  dict set setup_counts $name $count
  if {$count} {
    fail "check_setup $name $count"
  }
}
note "check_setup $setup_counts"

# SLACK
set wns [picoseconds [sta::worst_slack_cmd $check]]
set tns [picoseconds [sta::total_negative_slack_cmd $check]]
set violations [sta::endpoint_violation_count $check]
note "${check_name}_wns_ps $wns ${check_name}_tns_ps $tns violating_endpoints $violations"
if {$violations || ($wns ne "none" && $wns < 0)} {
  fail "$check_name slack $wns ps at $violations endpoints"
}

set boundary [get_pins [lmap instance [dict keys $partitions] {string cat $instance /*}]]
set crossing "none"
set crossing_paths [find_timing_paths -path_delay $check -through $boundary -group_path_count 1 -sort_by_slack]
if {[llength $crossing_paths]} {
  set crossing [format %.1f [get_property [lindex $crossing_paths 0] slack]]
}
dict for {instance module} $partitions {
  set paths [find_timing_paths -path_delay $check -through [get_pins $instance/*] -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    note [format "crossing %s %s_slack_ps %.1f from %s to %s" $instance $check_name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# PATHS
note "\nWORST PATHS\n"
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report
note "\nWORST PATHS ACROSS A PARTITION BOUNDARY\n"
report_checks -path_delay $check -through $boundary -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report

# SUMMARY
set summary [format "FLAT %s %s %s_wns_ps %s %s_tns_ps %s violations %d crossing_wns_ps %s unannotated %d partial %d sdc_misses %d unconstrained %d unclocked %d" \
  $mode $corner $check_name $wns $check_name $tns $violations $crossing [llength $unannotated] [llength $partial] \
  [llength $sdc_misses] [dict get $setup_counts unconstrained] [dict get $setup_counts unclocked]]
if {[llength $missing_spef]} {
  append summary " DEVELOPMENT_RUN no_spef [join $missing_spef ,]"
}
note $summary
puts $summary
foreach reason $failures {
  puts "FLAT $mode $corner FAIL $reason"
}
if {[llength $failures]} {
  exit 1
}
