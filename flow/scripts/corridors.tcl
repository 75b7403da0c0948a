# CORRIDORS OF THE TOP
# The partitions own M1 to M6 over their whole outline, M7 runs vertically and M8 and M9
# carry power, so no top net can cross a partition horizontally. The free area is a set
# of rectangles: the south and north bands, the west and east strips, the channels between
# partitions, and the space under a partition that is shorter than the row. The global
# router only searches near a net's bounding box, and a net whose pins lie on both sides
# of a partition was left routed straight through it. Every such net is therefore split
# by repeaters at the junctions of the free rectangles along its shortest path through
# them, so that each part lies inside one rectangle and its neighbour's edge.
#
# corridor_regions         the free rectangles (dbu) and their junctions
# corridor_fix_nets NETS   repeaters on every signal net that needs them; returns the count
# corridor::fix_net NET MASTER PREFIX   the same on one net (a clock trunk) with the given cell
# corridor_report          the nets that still cross a partition

namespace eval corridor {
  variable margin 300
  variable reach 80000
  variable step 60000
  variable master BUFx8_ASAP7_75t_L
  variable partitions {}
  variable regions {}
  variable junctions {}
  variable hub_count {}
  variable serial 0
  variable created {}
  variable created_nets {}
}

# New repeaters get their supplies. The nets they drive are left alone by repair: its
# long-wire and slew buffers on them were legalized into the channels' mouths, where the
# band was full, and the nets then ran down a channel and back (runs/13_top_corridors.rst).
# A BUFx8 drives the longest of them (about 250 um along a band). Repair may resize the
# repeaters, and a net that a later repair takes across a partition is split by the next
# call.
proc corridor::finish {} {
  variable created
  variable created_nets
  if {[llength $created]} {
    global_connect
  }
  # Repair leaves the repeaters' nets alone, but for a net with many loads (a reset or the
  # scan enable within one rectangle), which it must still buffer for fanout, and for a net
  # into a gate of two or more inputs: repair_timing swaps such a gate's pins without
  # regard to a kept net and stopped on one (ODB-0372) in a trial.
  foreach net $created_nets {
    set loads 0
    set gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set cell [[$iterm getInst] getMaster]
        set inputs 0
        foreach mterm [$cell getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr inputs
          }
        }
        if {[$cell getType] ne "BLOCK" && ![$cell isSequential] && $inputs > 1} {
          set gate 1
        }
      }
    }
    $net setDoNotTouch [expr {$loads + [llength [$net getBTerms]] <= 8 && !$gate}]
  }
  set created {}
  set created_nets {}
}

proc corridor::setup {} {
  variable partitions
  variable regions
  variable junctions
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set low [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
  set high [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]
  # Bands, then the vertical strips between and beside partitions, then the space under
  # or over a partition that does not fill the row's height.
  set regions [list [list south $cx0 $cy0 $cx1 $low] [list north $cx0 $high $cx1 $cy1]]
  set x $cx0
  set index 0
  foreach p $partitions {
    if {[lindex $p 0] > $x} {
      lappend regions [list strip$index $x $low [lindex $p 0] $high]
    }
    set x [lindex $p 2]
    incr index
  }
  if {$x < $cx1} {
    lappend regions [list strip$index $x $low $cx1 $high]
  }
  set index 0
  foreach p $partitions {
    lassign $p x0 y0 x1 y1
    if {$y0 > $low} {
      lappend regions [list under$index $x0 $low $x1 $y0]
    }
    if {$y1 < $high} {
      lappend regions [list over$index $x0 $y1 $x1 $high]
    }
    incr index
  }
  # Two rectangles meet where they share an edge of positive length; the junction is its
  # middle.
  set junctions {}
  set count [llength $regions]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $regions $a] - ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $regions $b] - bx0 by0 bx1 by1
      set ox0 [expr {max($ax0, $bx0)}]
      set ox1 [expr {min($ax1, $bx1)}]
      set oy0 [expr {max($ay0, $by0)}]
      set oy1 [expr {min($ay1, $by1)}]
      if {$ox0 == $ox1 && $oy1 > $oy0} {
        set point [list $ox0 [expr {($oy0 + $oy1) / 2}] vertical [expr {$oy1 - $oy0}]]
      } elseif {$oy0 == $oy1 && $ox1 > $ox0} {
        set point [list [expr {($ox0 + $ox1) / 2}] $oy0 horizontal [expr {$ox1 - $ox0}]]
      } else {
        continue
      }
      dict set junctions $a $b $point
      dict set junctions $b $a $point
    }
  }
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    puts [format "CORRIDOR region %-8s %.3f %.3f %.3f %.3f" $name [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
      [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
  }
}

# A pin's point, moved off a partition's edge into the free area, and kept inside the core.
proc corridor::point {object} {
  variable margin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match *dbITerm* $object] && [[[$object getInst] getMaster] getType] eq "BLOCK"} {
    set outline [[$object getInst] getBBox]
    set distances [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
      [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { set x [expr {[$outline xMin] - $margin}] }
      1 { set x [expr {[$outline xMax] + $margin}] }
      2 { set y [expr {[$outline yMin] - $margin}] }
      3 { set y [expr {[$outline yMax] + $margin}] }
    }
  }
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

# The free rectangle that holds a point. Before legalization a cell may still overlap a
# partition, and it then counts to the nearest rectangle, where legalization takes it.
proc corridor::region_of {point} {
  variable regions
  lassign $point x y
  set index 0
  set best -1
  set best_distance 0
  foreach region $regions {
    lassign $region - x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance == 0} {
      return $index
    }
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Whether the box between two corners overlaps a partition's inside.
proc corridor::box_clean {x0 y0 x1 y1} {
  variable partitions
  variable margin
  if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
  if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
  foreach p $partitions {
    lassign $p px0 py0 px1 py1
    if {$x1 > $px0 + $margin && $x0 < $px1 - $margin && $y1 > $py0 + $margin && $y0 < $py1 - $margin} {
      return 0
    }
  }
  return 1
}

# A net is clean when its bounding box misses every partition. Two looser tests were
# tried and dropped: every pin within 6 um of one rectangle (a net along the south band kept
# repeaters 1 um up the channels, and the router ran its trunk inside the leaves' lower
# edge), and a clean L between two pins (a leaf 0 forward wire, up its channel and along
# the north band's lower edge, passed, and the placement repair then buffered it along a
# straight line across leaf 1, from where legalization put its buffers in the channels).
proc corridor::net_clean {points} {
  if {[llength $points] <= 1} {
    return 1
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set bx0 [tcl::mathfunc::min {*}$xs]
  set by0 [tcl::mathfunc::min {*}$ys]
  set bx1 [tcl::mathfunc::max {*}$xs]
  set by1 [tcl::mathfunc::max {*}$ys]
  if {[box_clean $bx0 $by0 $bx1 $by1]} {
    return 1
  }
  return 0
}

# The driver and loads of a signal net, or {} where it has none or several drivers.
proc corridor::terminals {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return {}
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      if {$driver ne ""} {
        return {}
      }
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    return {}
  }
  return [list $driver $loads]
}

proc corridor::needs_fix {net} {
  set terminals [terminals $net]
  if {![llength $terminals]} {
    return 0
  }
  lassign $terminals driver loads
  set points [list [point $driver]]
  foreach load $loads {
    lappend points [point $load]
  }
  return [expr {![net_clean $points]}]
}

# A repeater's place near a junction. It stands in a band where one side is a band, else
# in a strip rather than under a partition: the side whose long edge the junction is, so
# that the longer net there keeps its trunk inside the free area and the net on the other
# side reaches over the junction only straight across it. Repeaters at one junction fill
# rows along the junction, away from it.
proc corridor::rank {region} {
  variable regions
  set name [lindex [lindex $regions $region] 0]
  if {$name in {south north}} {
    return 2
  }
  return [expr {[string match strip* $name] ? 1 : 0}]
}

proc corridor::hub_place {from to} {
  variable regions
  variable junctions
  variable hub_count
  variable margin
  lassign [dict get $junctions $from $to] jx jy direction length
  set key "$from,$to"
  set k [expr {[dict exists $hub_count $key] ? [dict get $hub_count $key] : 0}]
  dict set hub_count $key [expr {$k + 1}]
  set side [expr {[rank $from] > [rank $to] ? $from : $to}]
  lassign [lindex $regions $side] - x0 y0 x1 y1
  set span [expr {max(1000, min($length - 2 * $margin, 10000))}]
  set per_row [expr {max(1, $span / 600)}]
  set along [expr {($k % $per_row) * 600 - $span / 2}]
  set depth [expr {1000 + ($k / $per_row) * 540}]
  if {$direction eq "horizontal"} {
    set x [expr {$jx + $along}]
    set y [expr {($y0 >= $jy) ? $jy + $depth : $jy - $depth}]
  } else {
    set y [expr {$jy + $along}]
    set x [expr {($x0 >= $jx) ? $jx + $depth : $jx - $depth}]
  }
  set x [expr {max($x0 + $margin, min($x1 - $margin, $x))}]
  set y [expr {max($y0 + $margin, min($y1 - $margin, $y))}]
  return [list $x $y]
}

# Shortest paths over the regions from the driver's region, by junction distance.
proc corridor::region_tree {root start} {
  variable junctions
  variable regions
  set dist [dict create $root 0]
  set entry [dict create $root $start]
  set parent [dict create $root -1]
  set open [list $root]
  set done {}
  while {[llength $open]} {
    set best ""
    foreach r $open {
      if {$best eq "" || [dict get $dist $r] < [dict get $dist $best]} {
        set best $r
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    lappend done $best
    if {![dict exists $junctions $best]} {
      continue
    }
    lassign [dict get $entry $best] ex ey
    dict for {next point} [dict get $junctions $best] {
      if {$next in $done} {
        continue
      }
      lassign $point jx jy
      set cost [expr {[dict get $dist $best] + abs($jx - $ex) + abs($jy - $ey)}]
      if {![dict exists $dist $next] || $cost < [dict get $dist $next]} {
        dict set dist $next $cost
        dict set entry $next [list $jx $jy]
        dict set parent $next $best
        if {$next ni $open} {
          lappend open $next
        }
      }
    }
  }
  return $parent
}

proc corridor::fix_net {net {buffer_master ""} {prefix corridor}} {
  variable master
  variable serial
  if {$buffer_master eq ""} {
    set buffer_master $master
  }
  set block [ord::get_db_block]
  lassign [terminals $net] driver loads
  # A repeater's net from an earlier call is split again like any other.
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend corridor::created_nets $net
  }
  set root [region_of [point $driver]]
  if {$root < 0} {
    puts "CORRIDOR warning: driver of [$net getName] lies outside the free area"
    return 0
  }
  set parent [region_tree $root [point $driver]]
  # Loads by region, and the regions that must carry a repeater.
  set by_region {}
  foreach load $loads {
    set region [region_of [point $load]]
    if {$region < 0 || ![dict exists $parent $region]} {
      puts "CORRIDOR warning: a load of [$net getName] lies outside the free area"
      return 0
    }
    dict lappend by_region $region $load
  }
  set needed {}
  dict for {region -} $by_region {
    for {set r $region} {$r != $root} {set r [dict get $parent $r]} {
      if {$r ni $needed} {
        lappend needed $r
      }
    }
  }
  # Repeaters from the root outwards, so each one's input net exists.
  set depth {}
  foreach r $needed {
    set d 0
    for {set s $r} {$s != $root} {set s [dict get $parent $s]} {
      incr d
    }
    lappend depth [list $d $r]
  }
  set region_net [dict create $root $net]
  set added 0
  foreach entry [lsort -integer -index 0 $depth] {
    set r [lindex $entry 1]
    set from [dict get $parent $r]
    incr serial
    while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
      incr serial
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${prefix}_$serial]
    set output [odb::dbNet_create $block ${prefix}_net_$serial]
    $output setSigType [$net getSigType]
    # A clock trunk stays open to the tree builder's own buffers.
    if {[$net getSigType] ne "CLOCK"} {
      lappend corridor::created_nets $output
    }
    [$buffer findITerm A] connect [dict get $region_net $from]
    [$buffer findITerm Y] connect $output
    lassign [hub_place $from $r] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend corridor::created $buffer
    dict set region_net $r $output
    incr added
  }
  dict for {region members} $by_region {
    if {$region == $root} {
      continue
    }
    foreach load $members {
      $load disconnect
      $load connect [dict get $region_net $region]
    }
  }
  # A net keeps the name of an output port that it drove. Where the port moves to a
  # repeater's net, the names change places, or the written netlist would join the port to
  # the repeater's input and close a loop through it.
  dict for {region members} $by_region {
    foreach load $members {
      if {[string match *dbBTerm* $load] && $region != $root && [$net getName] eq [$load getName]} {
        set moved [dict get $region_net $region]
        $net rename ${prefix}_source_$serial
        $moved rename [$load getName]
      }
    }
  }
  dict for {region part} $region_net {
    incr added [split_net $part $buffer_master $prefix 1]
  }
  return $added
}

# The nearest point of the free area, inside its rectangle by the margin.
proc corridor::into_free {x y} {
  variable regions
  variable margin
  lassign [lindex $regions [region_of [list $x $y]]] - x0 y0 x1 y1
  set x [expr {max($x0 + $margin, min($x1 - $margin, $x))}]
  set y [expr {max($y0 + $margin, min($y1 - $margin, $y))}]
  return [list [expr {round($x / 54.0) * 54}] [expr {round($y / 270.0) * 270}]]
}

# LONG PARTS
# Repeaters at the junctions alone left parts of up to 390 um along a band, and the
# router laid many on M2 and M3: 402 pins missed the 120 ps slew limit at SS in the first
# routed top, the worst at 1.36 ns, and the clock trunk read 150 ps (runs/13_top_corridors.rst).
# A part whose farthest load lies more than 80 um from its driver therefore gets a chain of
# repeaters on the straight line toward that load, one every 60 um at most, on each side
# of the driver along the part's long axis, and each load hangs on the last repeater
# before it. With protect set, the new nets are kept from repair like the corridor's own.
proc corridor::split_net {net buffer_master prefix protect} {
  variable reach
  variable step
  variable serial
  set terminals [terminals $net]
  if {![llength $terminals]} {
    return 0
  }
  lassign $terminals driver loads
  lassign [point $driver] dx dy
  set far 0
  set xs [list $dx]
  set ys [list $dy]
  foreach load $loads {
    lassign [point $load] lx ly
    set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
    lappend xs $lx
    lappend ys $ly
  }
  if {$far <= $reach} {
    return 0
  }
  set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set block [ord::get_db_block]
  set added 0
  foreach side {1 -1} {
    # The loads on this side, by their distance along the axis.
    set members {}
    set side_far 0
    set target {}
    foreach load $loads {
      lassign [point $load] lx ly
      set along [expr {$horizontal ? $lx - $dx : $ly - $dy}]
      if {($side > 0) != ($along >= 0)} {
        continue
      }
      lappend members [list [expr {abs($along)}] $load]
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance >= $side_far} {
        set side_far $distance
        set target [list $lx $ly]
      }
    }
    set count [expr {int(ceil(double($side_far) / $step))}]
    if {$count <= 1} {
      continue
    }
    lassign $target tx ty
    set stops {}
    set input $net
    for {set k 1} {$k < $count} {incr k} {
      set t [expr {double($k) / $count}]
      lassign [into_free [expr {$dx + $t * ($tx - $dx)}] [expr {$dy + $t * ($ty - $dy)}]] x y
      incr serial
      while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${prefix}_$serial]
      set output [odb::dbNet_create $block ${prefix}_net_$serial]
      $output setSigType [$net getSigType]
      if {$protect && [$net getSigType] ne "CLOCK"} {
        lappend corridor::created_nets $output
      }
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend corridor::created $buffer
      lappend stops [list [expr {abs($horizontal ? $x - $dx : $y - $dy)}] $output]
      set input $output
      incr added
    }
    foreach member $members {
      lassign $member along load
      set target_net ""
      foreach stop $stops {
        if {[lindex $stop 0] <= $along} {
          set target_net [lindex $stop 1]
        }
      }
      if {$target_net eq ""} {
        continue
      }
      # An output port keeps its net's name, as in fix_net.
      set port_moved [expr {[string match *dbBTerm* $load] && [$net getName] eq [$load getName]}]
      $load disconnect
      $load connect $target_net
      if {$port_moved} {
        $net rename ${prefix}_source_$serial
        $target_net rename [$load getName]
      }
    }
  }
  return $added
}

proc corridor::fix_nets {nets} {
  variable master
  set added 0
  set fixed 0
  foreach net $nets {
    if {[$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
      continue
    }
    if {[needs_fix $net]} {
      incr added [fix_net $net]
      incr fixed
    }
  }
  # A long net that crosses no partition is split too: the repair's own buffering left
  # 225 um from a BUFx16f to scan_out[2] along the south band (300 ps at SS). Its parts stay
  # open to repair: kept from it, the credit broadcast to the sixteen ports missed setup by
  # 40 ps at global route.
  set split 0
  foreach net $nets {
    if {[$net getSigType] ni {SIGNAL RESET SCAN} || [$net isDoNotTouch]} {
      continue
    }
    set count [split_net $net $master corridor 0]
    if {$count} {
      incr added $count
      incr split
    }
  }
  finish
  puts "CORRIDOR nets $fixed long nets $split repeaters $added"
  return $added
}

proc corridor_regions {} {
  corridor::setup
}

proc corridor_fix_nets {{nets ""}} {
  corridor::setup
  if {$nets eq ""} {
    set nets [[ord::get_db_block] getNets]
  }
  return [corridor::fix_nets $nets]
}

# Nets that still cross a partition, clock nets included; returns their count.
proc corridor_report {{limit 20}} {
  corridor::setup
  set crossing 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[corridor::needs_fix $net]} {
      if {$crossing < $limit} {
        puts "CORRIDOR crossing [$net getName] [$net getSigType]"
      }
      incr crossing
    }
  }
  puts "CORRIDOR crossing nets $crossing"
  return $crossing
}
