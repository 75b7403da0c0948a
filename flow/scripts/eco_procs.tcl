# Procedures of the two ECO stages (flow/scripts/eco.tcl, flow/scripts/eco_final.tcl).

proc read_extraction {stage} {
  read_spef -corner slow $::level_dir/$stage.spef
  read_spef -corner fast $::level_dir/$stage.spef
  set_propagated_clock [all_clocks]
  puts [format "TIMING %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $::level $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
# Data pins whose slew at any corner lies within the margin of the limit that the
# constraints set (120 ps), read from the checker's own report.
set ::data_margin 10.0
proc slow_data_pins {margin} {
  set file $::report/eco_slew.rpt
  set_max_transition [expr {120.0 - $margin}] [current_design]
  report_check_types -max_slew -violators > $file
  read_constraints
  set_propagated_clock [all_clocks]
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set name [string map {\\ {}} $pin]
      if {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] eq ""} {
        error "slew report names $name, which is neither a pin nor a port"
      }
      dict set pins $name 1
    }
  }
  close $stream
  return [dict keys $pins]
}

# SIBLING BUFFERS FOR SLOW CLOCK NETS
# A new buffer of the driver's cell, fed from the driver's own input net, takes each cluster
# of slow loads (loads within 40 um of the cluster's first) and stands at its centre. The
# loads keep the number of buffers ahead of them, and a shorter wire, where a buffer behind
# the driver (the finishing stage's clock round) would make them later: the spine's slow
# clock gates were already the latest branch of its port registers (77.3 ps of port skew in
# the clean run). A driver whose loads all lie in one slow cluster moves to its centre
# instead. A net that no buffer drives is left to the report.
proc sibling_buffers {slow_clock_loads} {
  set block [ord::get_db_block]
  set index 0
  dict for {name loads} $slow_clock_loads {
    set net [[lindex $loads 0] getNet]
    set driver_term [$net getFirstOutput]
    set driver [expr {$driver_term eq "NULL" ? "NULL" : [$driver_term getInst]}]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || \
        [[$driver findITerm A] getNet] eq "NULL"} {
      puts "REPAIR $::level clock net $name has no buffer driver, left as it is"
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set clusters {}
    foreach iterm $loads {
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set joined 0
      for {set c 0} {$c < [llength $clusters]} {incr c} {
        lassign [lindex $clusters $c] cx cy members
        if {abs($px - $cx) + abs($py - $cy) <= 40000} {
          lset clusters $c [list $cx $cy [concat $members [list [list $iterm $px $py]]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $px $py [list [list $iterm $px $py]]]
      }
    }
    set all_loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lappend ::eco_nets $name [$parent getName]
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / double([llength $members]))}]
      if {[llength $clusters] == 1 && [llength $members] == [llength $all_loads]} {
        if {[lsearch -exact [lmap m $members {[[[lindex $m 0] getInst] getMaster] isBlock}] 1] >= 0} {
          puts "REPAIR $::level clock net $name drives a macro pin, left as it is"
          continue
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend ::eco_resized [$driver getName]
        puts [format "REPAIR %s clock net %s driver %s moved to %.1f %.1f" $::level $name [$driver getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        continue
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] clkeco_$index]
      set output [odb::dbNet_create $block clkeco_net_$index]
      $output setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$net getNonDefaultRule]
      }
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $output
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "REPAIR %s clock net %s: %d loads to sibling %s (%s) at %.1f %.1f on %s" $::level $name \
        [llength $members] [$buffer getName] [[$driver getMaster] getName] [expr {$x / 1000.0}] \
        [expr {$y / 1000.0}] [$parent getName]]
      incr index
    }
    # A driver whose loads all went to siblings goes too.
    if {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      puts "REPAIR $::level clock net $name: driver [$driver getName] left without loads, removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  global_connect
}

# Nets that the tree-stage corridor rules keep from repair are opened where they hold a
# slow pin; they were kept for placement, not for the last slew repair.
proc open_kept_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } else {
      set db_net [[$block findBTerm $name] getNet]
    }
    if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
      $db_net setDoNotTouch 0
      puts "REPAIR $::level net [$db_net getName] opened to repair"
    }
  }
}

# Data slew repair inside a routed round. The round frees the HB delay cells for hold
# repair, and a first spine ECO's repair_design took HB1xp67 for its wire buffers: their
# outputs read up to 288 ps once routed, and 44 pins were over 120 ps against 17 before it.
# They are barred again here. The margins are in percent: 10 ps of the 120 ps limit.
# repair_design judges its new nets by the global-route estimate, and in the second attempt
# one merge-unit net that it gave a BUFx2 read 142 ps at 8 pins once extracted. So in the
# second round the buffers that drive a pin still slow are first swapped for a BUFx8 of the
# same threshold.
proc repair_slew {{slow_pins {}}} {
  set block [ord::get_db_block]
  foreach name $slow_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [[sta::sta_to_db_net [get_nets -of_objects $pin]] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt] && \
        [lsearch -exact $::eco_resized [$inst getName]] < 0} {
      puts "REPAIR $::level slow pin $name: driver [$inst getName] [[$inst getMaster] getName] to BUFx8_ASAP7_75t_$vt"
      $inst swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt]
      lappend ::eco_resized [$inst getName]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_design -slew_margin [expr {$::data_margin / 1.2}] -cap_margin 10
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend ::eco_resized $name
    }
  }
}

# The nets that the sibling buffers change, which the late port registers' moves leave to them.
proc sibling_nets {slow_clock_loads} {
  set names {}
  dict for {name loads} $slow_clock_loads {
    lappend names $name
    set driver [[[lindex $loads 0] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
      lappend names [[[[$driver getInst] findITerm A] getNet] getName]
    }
  }
  return $names
}
