# CLOCK GROUPS OF THE TOP
# The top's core_clk registers hang below region taps (top_cts.tcl), and each partition's
# below its clock pin and its own insertion delay, read from its routed view. The tree
# stage balances the groups' mean arrivals with placement estimates, and the finishing
# stage balances them again with the routed layout's parasitics (clock_balance_edits).
#
# partition_latency MASTER   a partition's insertion delay from its slow view's .clock file
# tap_registers TAP          the register instances below a tap, through buffers and gates
# group_means TAPS           mean arrival at SS of each tap's registers and each partition's

proc partition_latency {master} {
  set view [lsearch -inline $::env(PARTITION_SLOW_LIBS) */${master}_slow.lib]
  set file [open [file rootname $view].clock]
  set latency [string trim [read $file]]
  close $file
  return $latency
}

# The names of the register instances below a tap, through buffers and clock gates.
proc tap_registers {tap} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $found
}

proc group_means {taps} {
  set block [ord::get_db_block]
  set pins [lindex [clock_arrival::measure core_clk] 1]
  set found {}
  foreach tap $taps {
    set members [tap_registers $tap]
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $members [string map {\\ {}} [sta::get_full_name [$pin instance]]]]} {
        set sum [expr {$sum + [sta::time_sta_ui [dict get $corners slow]]}]
        incr count
      }
    }
    if {$count} {
      dict set found $tap [expr {$sum / $count}]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {cre_leaf cre_spine}} {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/core_clk] vertices] 0]
    set arrival [dict get [clock_arrival::at_vertex $vertex rise] core_clk slow]
    dict set found [$inst getName] [expr {[sta::time_sta_ui $arrival] + [partition_latency $master]}]
  }
  return $found
}

# ROUTED BALANCE
# In the first routed trial with the tree of top_cts.tcl the south tap's 2,284 registers
# came 43 ps earlier than the placement estimates had them, and the other groups within
# 12 ps: the south tree's wires span the whole band, and the estimate (M5 resistance) is
# far from the routed layers. The same in global-route estimates was 67 ps the other way.
# sign-off holds the top's port registers within 50 ps of their mean, and the south tap
# holds most of them, so on the routed layout, with extracted parasitics, the other taps
# are brought to the south tap's mean: a tap more than 25 ps late loses delay buffers of its
# chain from the tree stage (about 26 ps each), one more than 25 ps early gets BUFx4s ahead
# of it (about 25 ps each, at most four). Moving the south tap instead, to the partitions'
# latest mean, cost 67 ps of setup and left -122.6 ps of hold in a trial, since the tree
# stage's hold cells on the ingress inputs were sized for the earlier clock. The partitions
# keep their clocks. Then each register leaf net whose mean, with its tap's change, still
# lies more than 25 ps before the target gets one buffer of its driver's cell ahead of its
# registers. Run inside routed_eco (finish.tcl), which routes again the nets named in
# ::eco_nets; returns the count of buffers added and removed.

# The tree stage's delay buffers in series ahead of a tap, nearest the tap first.
proc tap_chain {tap} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [[$block findInst $tap] findITerm A]
  while {1} {
    set net [$iterm getNet]
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match clkdelay_${tap}_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc clock_balance_edits {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clktap_core_clk_* [$inst getName]]} {
      lappend taps [$inst getName]
    }
  }
  set means [group_means $taps]
  # Register arrivals before any edit; the leaf nets are judged on these and the taps' shifts.
  set before [lindex [clock_arrival::measure core_clk] 1]
  set largest ""
  set largest_count 0
  set members {}
  foreach tap $taps {
    dict set members $tap [tap_registers $tap]
    if {[dict size [dict get $members $tap]] > $largest_count} {
      set largest $tap
      set largest_count [dict size [dict get $members $tap]]
    }
  }
  set target [dict get $means $largest]
  set step 25.0
  set shift {}
  set changed 0
  foreach tap $taps {
    if {![dict exists $means $tap]} {
      continue
    }
    set mean [dict get $means $tap]
    set count 0
    if {$mean < $target - 25.0} {
      set count [expr {min(4, round(($target - $mean) / $step))}]
      lassign [[$block findInst $tap] getLocation] x y
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tap/A] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name clkbalance_${tap}_$k -net_name clkbalance_net_${tap}_$k
      }
    } elseif {$mean > $target + 25.0} {
      set chain [tap_chain $tap]
      set count [expr {-min([llength $chain], round(($mean - $target) / $step))}]
      foreach buffer [lrange $chain 0 [expr {-$count - 1}]] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        lappend ::eco_nets [$input getName]
      }
    }
    puts [format "CLOCK cre_top routed group %s mean %.1f target %.1f buffers %+d" $tap $mean $target $count]
    incr changed [expr {abs($count)}]
    foreach register [dict keys [dict get $members $tap]] {
      dict set shift $register [expr {$count * $step}]
    }
  }
  dict for {name mean} $means {
    if {![string match clktap_* $name]} {
      puts [format "CLOCK cre_top routed group %s mean %.1f (kept)" $name $mean]
    }
  }
  set added $changed
  # Leaf nets, with each register's arrival moved by its tap's change.
  set arrival {}
  dict for {pin corners} $before {
    set register [string map {\\ {}} [sta::get_full_name [$pin instance]]]
    set moved [expr {[dict exists $shift $register] ? [dict get $shift $register] : 0.0}]
    dict set arrival [string map {\\ {}} [sta::get_full_name $pin]] \
      [expr {[sta::time_sta_ui [dict get $corners slow]] + $moved}]
  }
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set sum 0.0
    set master BUFx8_ASAP7_75t_L
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set master [[[$iterm getInst] getMaster] getName]
      }
      if {[dict exists $arrival $name]} {
        lappend loads $iterm
        set sum [expr {$sum + [dict get $arrival $name]}]
      }
    }
    if {[llength $loads] && $sum / [llength $loads] < $target - 25.0} {
      lappend leaf_nets [list $net $loads $master [expr {$sum / [llength $loads]}]]
    }
  }
  set index 0
  foreach entry $leaf_nets {
    lassign $entry net loads master mean
    set xs [lmap iterm $loads {expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}}]
    set ys [lmap iterm $loads {expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / 1000.0}]
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    puts [format "CLOCK cre_top routed leaf net %s mean %.1f loads %d buffer %s" [$net getName] $mean [llength $loads] $master]
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name clkbalance_leaf_$index -net_name clkbalance_leaf_net_$index
    [[lindex $loads 0] getNet] setSigType CLOCK
    incr index
    incr added
  }
  # The new nets between the taps' buffers are clock nets too.
  foreach net [$block getNets] {
    if {[string match clkbalance_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  return $added
}
