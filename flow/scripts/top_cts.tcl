source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $::env(PROJECT_DIR)/flow/scripts/checks.tcl

load_database 4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

proc clock_wires {} {
  set_wire_rc -clock -layer M5
}
clock_wires

# PARTITION CLOCK PINS
# The tree builder put the partitions and the clock gates on one macro tree, balanced the
# gates against the partitions' pins instead of their registers, and left 390 ps of skew
# among the top's registers. The partitions' pins therefore leave the tree and get a
# branch of their own from the clock pin.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {cre_leaf cre_spine}} {
    set iterm [$inst findITerm core_clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

source $::env(PROJECT_DIR)/flow/scripts/corridors.tcl

# Buffers in series ahead of the given pins, placed at (x, y) and legalized later.
proc insert_chain {loads count name x y {master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set net [[lindex $loads 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# A BUFx12 driving the given pins from (x, y), fed from the given net.
proc branch_buffer {input loads name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# CLOCK PORT BUFFERS
# A BUFx12 next to each clock pin drives the trunk.
set core [$block getCoreArea]
foreach clock {core_clk fab_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 3000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 3000, [$box yMin]))}]
  insert_chain [$port_net getITerms] 1 clkbuf_port_$clock $x $y BUFx12_ASAP7_75t_L
  dict set port_points $clock [list $x $y]
}

# REGION TAPS
# The top's registers lie in the free rectangles around the partitions (corridors.tcl):
# the ingress registers in the south band, egress and credit registers in the north band,
# configuration under the spine, the AHB slave in the west strip. A tree built over all of
# them at once put its branches across the partitions, where no horizontal layer is free.
# So each rectangle's clock pins get a tap of their own, a BUFx12 at their centre, and the
# trunk from the port buffer to the taps takes repeaters where it passes from one
# rectangle to the next. The tree builder then builds a tree below each tap, and below
# each clock gate, inside its rectangle.
corridor_regions
set tree_nets {}
set taps {}
foreach clock {core_clk fab_clk} {
  set trunk_net [[[$block findInst clkbuf_port_${clock}_0] findITerm Y] getNet]
  set groups {}
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set region [corridor::region_of [corridor::point $iterm]]
    if {$region < 0} {
      error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies outside the free area"
    }
    dict lappend groups $region $iterm
  }
  dict for {region pins} $groups {
    set xs [lmap iterm $pins {lindex [corridor::point $iterm] 0}]
    set ys [lmap iterm $pins {lindex [corridor::point $iterm] 1}]
    lassign [lindex $corridor::regions $region] region_name x0 y0 x1 y1
    set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) / 54.0) * 54}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) / 270.0) * 270}]
    set x [expr {max($x0 + 1000, min($x1 - 3000, $x))}]
    set y [expr {max($y0 + 300, min($y1 - 600, $y))}]
    set name clktap_${clock}_$region_name
    set tap_net [branch_buffer $trunk_net $pins $name $x $y]
    lappend tree_nets [$tap_net getName]
    lappend taps $name
    puts [format "CLOCK cre_top tap %s pins %d at %.1f %.1f" $name [llength $pins] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  corridor::fix_net $trunk_net BUFx12_ASAP7_75t_L clktrunk_$clock
}
corridor::finish

# Clock gates' outputs get trees of their own.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}

# CLOCK TREE
# Same buffers and clusters as in the partitions. The tree builder splits its net list at
# spaces and looks each name up as written, so the names go in as a plain string.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load

# CLOCK GATES ON THEIR NEAREST LEAF
# The builder hangs a tap's clock gates on leaf buffers of their own, but grouped them
# without regard to place: in the clean run (runs/14_clean_signoff.rst) the south tap's
# leaf buffer at x = 258 um drove the gates of ports 1, 10, 12 and 14, at 33 to 367 um,
# and the net repair put three buffers on the 225 um wire to port 1's gate. That port's
# 140 gated registers then came 61.6 ps after the mean of the port registers (limit 50).
# Each gate moves to the nearest of its tap's gate leaf buffers, and the repair buffers
# and leaf buffers that are left without loads go.
proc gate_leaf {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
      return [list $inst $tree $chain]
    }
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(clkbuf|clktap|clktrunk)_} [$inst getName]]} {
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set gate_of {}
set gate_leaves {}
set gate_chains {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set found [gate_leaf $inst]
  if {![llength $found]} {
    continue
  }
  lassign $found leaf tree chain
  dict set gate_of $inst [list $leaf $tree]
  dict set gate_leaves $tree $leaf 1
  lappend gate_chains {*}$chain
}
set moved 0
dict for {gate entry} $gate_of {
  lassign $entry leaf tree
  lassign [$gate getLocation] gx gy
  set best ""
  foreach candidate [dict keys [dict get $gate_leaves $tree]] {
    lassign [$candidate getLocation] lx ly
    set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set clock_pin [$gate findITerm CLK]
  set target [[$best findITerm Y] getNet]
  if {[$clock_pin getNet] ne $target} {
    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
    puts [format "CLOCK cre_top gate %s on %s, %.1f um away" [$gate getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}
# A leaf buffer that lost all its gates goes too.
dict for {tree leaves} $gate_leaves {
  lappend gate_chains {*}[dict keys $leaves]
}
set gate_chains [lsort -unique $gate_chains]
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set left {}
  foreach buffer $gate_chains {
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$output getBTerms]]} {
      lappend left $buffer
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  if {[llength $left] == [llength $gate_chains]} {
    break
  }
  set gate_chains $left
}
puts "CLOCK cre_top clock gates moved $moved, repair buffers removed $removed"

# PARTITION BRANCH
# Every partition's clock pin is on its north edge, under the north band. A second BUFx12
# at the clock pin feeds three buffers in the band, one over each pair of leaves and one
# over the spine, each through a buffer on the way, so every pin is three buffers from
# the port. The pins' nets carry no double-spacing rule, since the pins stand at minimum
# spacing from their neighbours.
lassign [dict get $port_points core_clk] port_x port_y
set feed [branch_buffer [[$block findBTerm core_clk] getNet] {} clkbuf_partitions $port_x [expr {$port_y - 1080}]]
set groups [dict create west {u_leaf0 u_leaf1} centre {u_spine} east {u_leaf2 u_leaf3}]
dict for {group names} $groups {
  set pins {}
  set xs {}
  set band_y 0
  foreach iterm $partition_pins {
    if {[[$iterm getInst] getName] in $names} {
      lappend pins $iterm
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      set band_y [expr {[$box yMax] + 4320}]
    }
  }
  set group_x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) / 54.0) * 54}]
  set middle_x [expr {round((($group_x + $port_x) / 2) / 54.0) * 54}]
  set middle [branch_buffer $feed {} clkbuf_partitions_${group}_middle $middle_x $band_y]
  branch_buffer $middle $pins clkbuf_partitions_$group $group_x $band_y
  puts [format "CLOCK cre_top partition branch %s at %.1f %.1f" $group [expr {$group_x / 1000.0}] [expr {$band_y / 1000.0}]]
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_constraints
clock_wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LATENCY BALANCE
# Each partition's registers sit their own insertion delay (from its routed view) behind
# its clock pin, and each tap's registers behind their trunk. The groups that come early
# get BUFx4 delay buffers (about 24 ps each at SS) ahead of their pin or tap while one
# more buffer brings their mean arrival nearer the latest group's at the start.
source $::env(PROJECT_DIR)/flow/scripts/clock_groups.tcl

set core_taps [lsearch -all -inline $taps clktap_core_clk_*]
set tolerance 12.0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  set means [group_means $core_taps]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "CLOCK cre_top round %d target %.1f groups %s" $round $latest \
    [join [lmap {name mean} $means {format "%s %.1f" $name $mean}]]]
  set early {}
  dict for {name mean} $means {
    if {$mean < $latest - $tolerance} {
      lappend early $name
    }
  }
  if {![llength $early]} {
    break
  }
  foreach name $early {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] in {cre_leaf cre_spine}} {
      set iterm [$inst findITerm core_clk]
      set box [$iterm getBBox]
      insert_chain [list $iterm] 1 clkdelay_${name}_$round [$box xMin] [expr {[$box yMax] + 2160}]
    } else {
      lassign [$inst getLocation] x y
      insert_chain [list [$inst findITerm A]] 1 clkdelay_${name}_$round $x $y
    }
  }
}
dict for {name mean} [group_means $core_taps] {
  puts [format "CLOCK cre_top %s registers at %.1f" $name $mean]
}

# LEAF NET BALANCE
# The tree builder does not balance a clock gate's branch against the registers beside it
# on the same tap: the ingress ports' ungated registers (valid_q, the credit registers)
# arrived some 110 ps before their gated data registers, and the port-register skew limit
# is 50 ps. Each leaf net of core_clk whose registers' mean arrival at SS lies more than
# 15 ps before the mean of all the top's registers gets a buffer ahead of its loads, placed
# at their centre, until it does not. In a trial with a 20 ps threshold the registers'
# arrivals at placement spread over 472 to 524 ps (runs/13_top_corridors.rst).
proc leaf_net_means {} {
  set block [ord::get_db_block]
  set pins [lindex [clock_arrival::measure core_clk] 1]
  set arrival {}
  set all 0.0
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict set arrival [string map {\\ {}} [sta::get_full_name $pin]] $time
    set all [expr {$all + $time}]
  }
  set mean_all [expr {$all / max(1, [dict size $arrival])}]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $arrival $name]} {
        set sum [expr {$sum + [dict get $arrival $name]}]
        incr count
      }
    }
    if {$count} {
      dict set found [$net getName] [list [expr {$sum / $count}] $count]
    }
  }
  return [list $mean_all $found]
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  lassign [leaf_net_means] mean_all leaves
  set early 0
  dict for {name entry} $leaves {
    lassign $entry mean count
    if {$mean >= $mean_all - 15.0} {
      continue
    }
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set xs [lmap iterm $loads {lindex [corridor::point $iterm] 0}]
    set ys [lmap iterm $loads {lindex [corridor::point $iterm] 1}]
    set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) / 54.0) * 54}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) / 270.0) * 270}]
    # The new buffer takes its driver's cell: BUFx4s ahead of ten to thirteen registers left
    # up to 98 ps of clock slew on the routed trial (runs/14_clean_signoff.rst).
    set master BUFx8_ASAP7_75t_L
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set master [[[$iterm getInst] getMaster] getName]
      }
    }
    insert_chain $loads 1 clkleaf_${round}_$early $x $y $master
    incr early
  }
  puts [format "CLOCK cre_top leaf round %d mean %.1f early leaf nets %d" $round $mean_all $early]
  if {!$early} {
    break
  }
}

global_connect
detailed_placement

read_constraints
clock_wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -include_internal_latency

# TIMING REPAIR
# As in the partitions: scan_en free so the shift paths get hold cells, HB cells allowed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set instances_before [llength [$block getInsts]]
repair_design -slew_margin 15 -cap_margin 15
# Pin swaps and gate clones would disconnect pins of kept corridor nets (ODB-0372).
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
# About 2,300 paths into the partitions' pins miss hold by a buffer or so, because OCV
# counts against some 500 ps of tree that the two sides do not share, so the top's cap
# on hold buffers is well above the partitions'.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
corridor_fix_nets
# The south band holds the ingress registers and their hold cells side by side, and a
# port's few last cells may have to move more than 500 sites along it.
detailed_placement -max_displacement {2000 100}
check_placement -verbose

read_constraints
clock_wires
set_propagated_clock [all_clocks]
puts [format "HOLD cre_top added_instances %d" [expr {[llength [$block getInsts]] - $instances_before}]]

# CHECKS
check_macros_legal $block
check_supplies_connected $block
report_cell_count cts
report_design_area
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_timing_summary cts

write_stage 5_1_cts
