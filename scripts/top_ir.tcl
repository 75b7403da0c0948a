source $::env(PROJECT_DIR)/flow/scripts/load.tcl

set result_path $::env(TOP_IR_RESULT)
file delete $result_path
set result [open $result_path w]

proc liberty_conditions {path} {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set head [read $stream 20000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
    error "no nom_voltage or nom_temperature in the header of $path"
  }
  return [list $voltage $temperature]
}

# The rows of report_power by group, in watts: name internal switching leakage total
proc power_rows {corner} {
  utl::teeStringBegin
  report_power -corner $corner -digits 6
  set messages [utl::teeStringEnd]
  set number {([0-9.eE+-]+)}
  set rows [regexp -all -inline -line "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+$number\\s+$number\\s+$number\\s+$number" $messages]
  if {[llength $rows] != 36} {
    error "report_power at $corner does not give every group and the total"
  }
  set result {}
  foreach {line group internal switching leakage total} $rows {
    lappend result [list [string tolower $group] $internal $switching $leakage $total]
  }
  return $result
}

# SUPPLY
# One corner a session, since a second corner in the same session reports no power. The
# rail is set to the corner's own Liberty nom_voltage, which check_top_ir.py holds to the
# target corner at SS.
set corner $::env(TOP_IR_CORNER)
set libraries $::env([dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner])
set supply {}
foreach lib $libraries {
  lassign [liberty_conditions $lib] voltage temperature
  puts $result "liberty $corner $voltage $temperature [file tail $lib]"
  lappend supply $voltage
}
set supply [lsort -unique -real $supply]
if {[llength $supply] != 1} {
  error "the $corner Liberty files state several supplies: $supply"
}
foreach lib [env_list ADDITIONAL_LIBS] {
  puts $result "liberty extra [liberty_conditions $lib] [file tail $lib]"
}

# The top's IR drop by OpenROAD's analyzer, beside the sign-off command's ir check, with a
# second model of the partitions' contacts. scripts/check_top_ir.py runs this script once on each
# partition's final database, then on the top's.
if {$level ne "cre_top"} {
  # PARTITION POWER
  # Power by group at this corner at an assumed activity. check_top_ir.py applies the ratio
  # of SS to the typical corner to the partition's signed-off power, a simulated workload
  # at the typical corner.
  read_db $level_dir/6_final.odb
  define_corners $corner
  foreach lib [concat $libraries [env_list ADDITIONAL_LIBS]] {
    read_liberty -corner $corner $lib
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $level_dir/6_final.spef

  set_power_activity -input -activity 0.1 -duty 0.5
  set_power_activity -global -activity 0.1 -duty 0.5

  foreach row [power_rows $corner] {
    puts $result "power $corner $row"
  }
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict incr macros [[$inst getMaster] getName]
    }
  }
  dict for {master count} $macros {
    puts $result "macro $master $count"
  }
} else {
  # TOP
  read_db $level_dir/6_final.odb
  define_corners $corner
  foreach lib [concat $libraries [env_list ADDITIONAL_LIBS] [env_list PARTITION_SLOW_LIBS]] {
    read_liberty -corner $corner $lib
  }
  set ::clock_tree_built 1
  set ::mode func
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $level_dir/6_final.spef
  # The grid is fed at every node of M9, whose straps are the top's block pins, as the
  # sign-off command feeds a block. The platform leaves M8 and M9 without resistance, so
  # they get the extraction rules' values.
  source $::env(SET_RC_TCL)
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set_power_activity -input -activity 0.1 -duty 0.5
  set_power_activity -global -activity 0.1 -duty 0.5

  # Partitions at their SS power
  # The analyzer ties a block's supply terminal to one node on each of its supply straps, in
  # the middle of the instance, so each strap's share enters the grid at one point.
  foreach {master power_mw} $::env(TOP_IR_PARTITION_MW) {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
      puts $result "partition [$inst getName] $master [format %.3f $power_mw]"
      incr count
    }
    if {$count == 0} {
      error "no instance of $master in the top"
    }
  }

  # Own cells at the assumed activity
  # No workload runs on the top's netlist here, so its own cells toggle at 0.1. The
  # partitions' timing models carry no power.
  set total [lindex [lsearch -index 0 -inline [power_rows $corner] total] 4]
  puts $result "own_cells_mw [format %.3f [expr {$total * 1e3}]]"

  # GRID
  # Two models of the partitions' draw, each judged. strap_middle is the analyzer's own: one
  # contact in the middle of each supply strap, so the strap's current runs along the strap
  # to the top's M7 vias, a resistance that the partition's own analysis, fed at these pins,
  # counts already. along_straps adds a contact every 1.08 um of each strap, a tenth of the
  # M7 pitch, so the partition draws through every via that the top lands on its pins.
  proc analyze {model} {
    foreach net {VDD VSS} {
      set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::supply : 0.0}]
      set voltages [file join [file dirname $::result_path] $model.$net.voltage.rpt]
      utl::teeStringBegin
      analyze_power_grid -net $net -corner $::corner -source_type FULL -voltage_file $voltages
      set messages [utl::teeStringEnd]
      if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*(\w*V)} $messages -> drop unit]} {
        error "no worst-case IR drop in the report of $net"
      }
      set drop [expr {$drop * [dict get {V 1.0 mV 1e-3 uV 1e-6} $unit]}]
      puts $::result "drop $model $net [format %.4f [expr {$drop / $::supply * 100.0}]] [format %.3f [expr {$drop * 1e3}]] $voltages"
    }
  }

  analyze strap_middle

  set segment [expr {int(round(1.08 * [[ord::get_db_tech] getDbUnitsPerMicron]))}]
  foreach master {cre_leaf cre_spine} {
    set cell [[ord::get_db] findMaster $master]
    foreach net {VDD VSS} {
      set term [$cell findMTerm $net]
      set pins [$term getMPins]
      set contacts [odb::dbMPin_create $term]
      set count 0
      foreach pin $pins {
        foreach box [$pin getGeometry] {
          for {set x [$box xMin]} {$x + $segment <= [$box xMax]} {incr x $segment} {
            odb::dbBox_create $contacts [$box getTechLayer] $x [$box yMin] [expr {$x + $segment}] [$box yMax]
            incr count
          }
        }
      }
      if {$count == 0} {
        error "no supply strap of $net on $master"
      }
      puts $result "contacts $master $net $count"
    }
  }
  psm::clear_solvers
  analyze along_straps
}

puts $result end
close $result
