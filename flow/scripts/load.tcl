set level $::env(DESIGN_NAME)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(NUM_CORES)

# The detailed router writes the same layout at any thread count (runs/23), so it runs on
# ROUTE_THREADS, the cores that the other level's stage leaves free, and every other step
# keeps NUM_CORES, since repair_design and the incremental global route change with it.
proc detailed_route_threads {args} {
  set threads [ord::thread_count]
  set_thread_count $::env(ROUTE_THREADS)
  set failed [catch {uplevel 1 [list detailed_route {*}$args]} message options]
  set_thread_count $threads
  return -options $options $message
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc read_technology {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef [env_list ADDITIONAL_LEFS] {
    read_lef $lef
  }
  foreach lef [env_list PARTITION_LEFS] {
    read_lef $lef
  }
}

# The register file has one typical view, read into both corners and derated by the SDC.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) [env_list ADDITIONAL_LIBS] [env_list PARTITION_SLOW_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) [env_list ADDITIONAL_LIBS] [env_list PARTITION_FAST_LIBS]] {
    read_liberty -corner fast $lib
  }
}

# Any SDC object that matches nothing stops the stage.
proc read_constraints {} {
  set ::mode func
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
  if {[llength $misses]} {
    error "constraints match nothing: [join $misses {; }]"
  }
  source $::env(SET_RC_TCL)
}

proc load_database {name} {
  read_db $::level_dir/$name
  read_corners
  read_constraints
}

proc write_stage {name} {
  write_def $::level_dir/$name.def
  write_db $::level_dir/$name.odb
}

# Logic cells exclude buffers, inverters kept, and ties.
proc report_cell_count {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set logic 0
  set buffers 0
  set ties 0
  set flops 0
  set macros 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* $name]} {
      incr buffers
    } elseif {[string match TIE* $name]} {
      incr ties
    } else {
      incr logic
      if {[$master isSequential]} {
        incr flops
      }
    }
  }
  puts [format "CELLS %s %s logic %d buffers %d ties %d flops %d macros %d cell_area_um2 %.1f macro_area_um2 %.1f" \
    $::level $label $logic $buffers $ties $flops $macros $cell_area $macro_area]
  return [list $cell_area $macro_area]
}
