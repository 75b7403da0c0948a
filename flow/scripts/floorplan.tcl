source $::env(PROJECT_DIR)/flow/scripts/load.tcl

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# The pin placer keeps an ordered group inside one section of 200 slots, so a long bus
# goes in runs of at most 150 pins, each with its share of the interval.
proc ordered_pins {pins edge low high} {
  set runs [expr {int(ceil([llength $pins] / 150.0))}]
  set size [expr {int(ceil([llength $pins] / double($runs)))}]
  set step [expr {($high - $low) / double([llength $pins])}]
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    set run [lrange $pins $first [expr {$first + $size - 1}]]
    set from [expr {$low + $first * $step}]
    set to [expr {$low + ($first + [llength $run]) * $step}]
    set_io_pin_constraint -pin_names $run -group -order -region [format "%s:%.3f-%.3f" $edge $from $to]
  }
}

# Pins in a fixed order at a fixed pitch from a start point along one edge, so that the
# pins of two partitions across a channel line up exactly.
proc pitched_pins {pins edge start pitch layer} {
  set box [[ord::get_db_block] getDieArea]
  set width [expr {[$box xMax] / 1000.0}]
  set height [expr {[$box yMax] / 1000.0}]
  set line [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set depth 0.2
  foreach pin $pins {
    switch $edge {
      bottom { set location [list $start [expr {$depth / 2}]] ; set size [list $line $depth] }
      top { set location [list $start [expr {$height - $depth / 2}]] ; set size [list $line $depth] }
      left { set location [list [expr {$depth / 2}] $start] ; set size [list $depth $line] }
      right { set location [list [expr {$width - $depth / 2}] $start] ; set size [list $depth $line] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set start [expr {$start + $pitch}]
  }
}

# Snap a length in um to a grid, rounding up.
proc snap_up {length grid} {
  return [expr {ceil($length / $grid - 1e-9) * $grid}]
}

# NETLIST
read_technology
read_corners
read_verilog $level_dir/1_synth.v
link_design $level
read_constraints
lassign [report_cell_count synthesis] cell_area macro_area

# OUTLINE
# Heights follow the die plan (leaves span the height between the south and north bands,
# the spine stands above the monitor). The width gives the starting utilization over the
# core. Widths are multiples of 0.432 um and heights of 2.16 um, so one master lands on
# the site, row and M4 grids whether it is mirrored or not. Pins on M3 and M5 fall half a
# pitch off the top's tracks in a mirrored copy, since their offsets do not mirror. The
# core stands two rows in from the north and south edges and eight sites from the
# others, so the outer rails stay inside the outline.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set height $::env(PARTITION_HEIGHT)
if {abs($height / 2.16 - round($height / 2.16)) > 1e-6} {
  error "PARTITION_HEIGHT $height is not a multiple of 2.16 um"
}
set margin_x 0.432
set margin_y 0.54
set core_height [expr {$height - 2 * $margin_y}]
set width [snap_up [expr {($cell_area + $macro_area) / ($utilization * $core_height) + 2 * $margin_x}] 0.432]
set core [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set core_area [expr {($width - 2 * $margin_x) * $core_height}]
puts [format "OUTLINE %s width %.3f height %.3f core_utilization %.2f%%" \
  $level $width $height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Two columns of register files. Their pins are all on the left edge (M4), so the west
# column is mirrored and both columns face the lane between them, which holds the adders.
# Values 0, 1, 4 and 5 sit in the west column and 2, 3, 6 and 7 in the east column, each
# pair level with its partner, and the meta macro sits under u_sum0. A column pitch of
# 34.56 um (a 0.96 um gap) keeps every macro on the M4 track grid.
set block [ord::get_db_block]
set register_files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    if {![regexp {(?:^|/)u_(sum[0-3]|meta)/} [$inst getName] -> role]} {
      error "register file [$inst getName] has no known wrapper name"
    }
    dict set register_files $role [$inst getName]
  }
}
if {[dict size $register_files] != 5} {
  error "expected u_sum0 to u_sum3 and u_meta, found [dict keys $register_files]"
}

set macro_width 8.36
set macro_height 33.6
set macro_pitch 34.56
set column_height [expr {2 * $macro_pitch + $macro_height}]
if {$level eq "cre_leaf"} {
  # The leaf's columns stand on its west and east edges, flush with the north edge, and
  # the ingress FIFOs fill the band below them.
  set west_x $margin_x
  set east_x [expr {$width - $margin_x - $macro_width}]
  set base_y [expr {floor(($height - $margin_y - $column_height) / 0.048 + 1e-9) * 0.048}]
} else {
  # The spine takes buses on three sides, so its columns stand inside, flush with the
  # south edge, with input buffers on both sides and egress above.
  set side [expr {($width - 2 * $margin_x - 2 * $macro_width) / 3.0}]
  set west_x [expr {$margin_x + [snap_up $side 0.048]}]
  set east_x [expr {$width - $west_x - $macro_width}]
  set base_y [snap_up $margin_y 0.048]
}
place_macro -macro_name [dict get $register_files meta] -location [list $west_x $base_y] -orientation MY
place_macro -macro_name [dict get $register_files sum0] -location [list $west_x [expr {$base_y + $macro_pitch}]] -orientation MY
place_macro -macro_name [dict get $register_files sum2] -location [list $west_x [expr {$base_y + 2 * $macro_pitch}]] -orientation MY
place_macro -macro_name [dict get $register_files sum1] -location [list $east_x [expr {$base_y + $macro_pitch}]] -orientation R0
place_macro -macro_name [dict get $register_files sum3] -location [list $east_x [expr {$base_y + 2 * $macro_pitch}]] -orientation R0
foreach role {meta sum0 sum1 sum2 sum3} {
  set inst [$block findInst [dict get $register_files $role]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "MACRO %s %s %s x %.3f y %.3f" $level $role [$inst getOrient] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# ROWS AND TAPS
# Rows stop 2 um short of every macro. Taps every 25 um keep each cell within the kit's
# 30 um of a tap, rows beside the macros included.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# PINS
# The forward bus goes in one fixed order, so the spine's matching edge can take it
# straight across the channel. Credits and readiness leave north toward the egress band.
set forward_order [concat fwd_valid [bus fwd_tag 7] [bus fwd_count 7] [bus fwd_ports 4] [bus fwd_data 256] \
  fwd_credit fwd_done_valid [bus fwd_done_tag 7]]
set test_order [concat test_mode scan_en [bus scan_in 4] [bus scan_out 4]]

if {$level eq "cre_leaf"} {
  # ingress in local port order, west to east, one quarter of the south edge each
  set quarter [expr {$width / 4.0}]
  for {set port 0} {$port < 4} {incr port} {
    set pins [concat "ing_valid\[$port\]" \
      [lrange [bus ing_tag 28] [expr {7 * $port}] [expr {7 * $port + 6}]] \
      [lrange [bus ing_count 20] [expr {5 * $port}] [expr {5 * $port + 4}]] \
      [lrange [bus ing_data 512] [expr {128 * $port}] [expr {128 * $port + 127}]]]
    set pitch 0.108
    set start [expr {($port + 0.5) * $quarter - 70 * $pitch}]
    pitched_pins $pins bottom [expr {round($start / 0.036) * 0.036 + 0.009}] $pitch M3
  }

  # forward bus on the east edge, in the free stretch beside the meta macro
  pitched_pins $forward_order right [expr {$base_y + 1.932}] 0.096 M4

  # configuration, errors and reset low on the east edge, toward the configuration block
  ordered_pins [concat cfg_valid [bus cfg_tag 7] [bus cfg_mask 4] cfg_busy [bus err_event 2] core_rst_n] \
    right 2.0 [expr {$base_y - 2.0}]

  # credits, readiness and clock on the north edge, between the columns
  ordered_pins [concat [bus ing_credit 4] core_clk core_ready] \
    top [expr {$macro_width + 4.0}] [expr {$width - $macro_width - 4.0}]

  # test on the west edge, under the west column
  ordered_pins $test_order left 2.0 [expr {$base_y - 2.0}]
} else {
  # Leaf 1's forward pins face the spine's west edge across one channel (leaf 2's the
  # east edge), so the spine takes them at the same height.
  set leaf_base [expr {floor(($::env(LEAF_HEIGHT) - $margin_y - $column_height) / 0.048 + 1e-9) * 0.048}]
  set forward_low [expr {$leaf_base + 1.932 + $::env(LEAF_Y) - $::env(SPINE_Y)}]

  # The done tag is shared by the four leaves, so it leaves with the result.
  proc leaf_forward_pins {forward_order leaf} {
    set pins {}
    foreach pin $forward_order {
      if {[string match fwd_done_tag* $pin]} {
        continue
      }
      if {$pin eq "fwd_done_valid"} {
        lappend pins "fwd_done_valid\[$leaf\]"
      } else {
        lappend pins [string map [list fwd_ fwd${leaf}_] $pin]
      }
    }
    return $pins
  }
  pitched_pins [leaf_forward_pins $forward_order 1] left $forward_low 0.096 M4
  pitched_pins [leaf_forward_pins $forward_order 2] right $forward_low 0.096 M4

  # Leaves 0 and 3 arrive from the north band and the result leaves between them. The
  # north edge is shared in proportion to the pin counts.
  set split_low [expr {0.377 * $width}]
  set split_high [expr {0.623 * $width}]
  set result_order [concat res_valid [bus res_tag 7] [bus res_count 9] [bus res_mask 16] [bus res_order 8] \
    [bus res_data 128] res_credit core_ready core_clk [bus fwd_done_tag 7]]
  ordered_pins [leaf_forward_pins $forward_order 0] top 0.5 [expr {$split_low - 0.5}]
  ordered_pins $result_order top [expr {$split_low + 0.5}] [expr {$split_high - 0.5}]
  ordered_pins [leaf_forward_pins $forward_order 3] top [expr {$split_high + 0.5}] [expr {$width - 0.5}]

  # configuration, errors, reset and test on the south edge, toward the configuration block
  ordered_pins [concat cfg_valid [bus cfg_tag 7] [bus cfg_mask 16] [bus err_event 3] core_rst_n $test_order] \
    bottom [expr {$west_x + $macro_width + 2.0}] [expr {$east_x - 2.0}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 1 -min_distance_in_tracks

write_stage 2_floorplan
