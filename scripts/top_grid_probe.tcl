# A study of the top's static IR drop with bump feeds (runs/27), outside the build and CI.
#
# The sign-off command feeds the top's grid over its M9 straps whole, the top's supply
# pins. The plan (doc/plan.rst, Power grid) has the top fed from bumps at about 40 um pitch,
# each bump as feed points along the straps under its pad. This script reads a routed top,
# rebuilds its supply grid with the M8 and M9 pitch and width and the M7 pitch over the
# partitions given in the environment (the rest as flow/scripts/top_pdn.tcl builds it),
# writes the database, and writes a [power] table of feed points for signoff: 16 um pads
# on a 40 um array, VDD and VSS alternating as a checkerboard in five rows about the die's
# middle, each column over a VSS and VDD strap pair, with a point every 1 um along each
# strap of the pad's net under the pad. A pad that covers no strap of its net stops it.
#
#   IN_ODB=build/cre_top/6_final.odb OUT_ODB=probe.odb OUT_TOML=probe.sources.toml \
#   M89_PITCH=20 M89_WIDTH=1.6 M89_SPACE=0.4 PART_M7_PITCH=5.4 [FIRST_COLUMN=46.432] \
#   openroad -no_init -exit scripts/top_grid_probe.tcl
#
# With KEEP_GRID=1 (and no grid settings) it writes only the feed points of the grid as laid out.
#
# A copy of signoff/cre_top.toml with files.odb set to OUT_ODB and OUT_TOML appended is
# then judged by 'signoff run COPY --only power,ir --out DIR'. The rebuilt grid is not
# checked against the signal wires: the database is for the ir check only.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
# With KEEP_GRID=1 the grid stays as laid out and only the feed points are written.
if {![info exists ::env(KEEP_GRID)] || $::env(KEEP_GRID) ne "1"} {
# rip up the supply nets' special wires
set m89_pitch $::env(M89_PITCH)
set m89_width $::env(M89_WIDTH)
set m89_space $::env(M89_SPACE)
set part_m7 $::env(PART_M7_PITCH)
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach sw [$net getSWires] { odb::dbSWire_destroy $sw }
  foreach term [$net getBTerms] { foreach pin [$term getBPins] { odb::dbBPin_destroy $pin } }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m89_width -spacing $m89_space -pitch $m89_pitch -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $m89_width -spacing $m89_space -pitch $m89_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name partitions -macro -cells {cre_leaf cre_spine} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.16 -pitch $part_m7 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
pdngen
write_db $::env(OUT_ODB)
}

# bump feed points: 16 um pads at 40 um pitch, VDD and VSS in a checkerboard, columns over strap pairs
set dbu [$block getDefUnits]
set die [$block getDieArea]
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach sw [$net getSWires] { foreach box [$sw getWires] {
    if {[$box isVia]} continue
    if {[[$box getTechLayer] getName] ne "M9"} continue
    lappend straps [list $name [expr {[$box xMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
  } }
}
# first VSS/VDD pair's centre
set xs {}
foreach s $straps { lappend xs [expr {([lindex $s 1]+[lindex $s 2])/2}] }
set xs [lsort -real -unique $xs]
set pair0 [expr {([lindex $xs 0]+[lindex $xs 1])/2.0}]
set die_h [expr {[$die yMax]/double($dbu)}]
set die_w [expr {[$die xMax]/double($dbu)}]
set out [open $::env(OUT_TOML) w]
puts $out "\n\[power\]"
foreach name {VDD VSS} {
  set points {}
  set pads 0
  # the pair nearest the die's centre, and columns 40 um apart, symmetric about it
  set pitch [expr {[lindex $xs 2] - [lindex $xs 0]}]
  set centre_pair [expr {$pair0 + round(($die_w/2.0 - $pair0)/$pitch)*$pitch}]
  set first [expr {$centre_pair - 40.0*int(($centre_pair - 8.0)/40.0)}]
  if {[info exists ::env(FIRST_COLUMN)]} { set first $::env(FIRST_COLUMN) }
  for {set i 0} {1} {incr i} {
    set xc [expr {$first + 40.0*$i}]
    if {$xc + 8.0 > $die_w} break
    for {set j 0} {$j < 5} {incr j} {
      set yc [expr {$die_h/2.0 + 40.0*($j-2)}]
      set net [expr {($i+$j)%2 == 0 ? "VDD" : "VSS"}]
      if {$j == 0 && $name eq "VDD"} { puts "column $i at [format %.3f $xc]" }
      if {$net ne $name} continue
      set hit 0
      foreach s $straps {
        lassign $s n x0 x1 y0 y1
        if {$n ne $name || $x1 < $xc-8.0 || $x0 > $xc+8.0} continue
        set x [expr {($x0+$x1)/2.0}]
        for {set y [expr {$yc-8.0}]} {$y <= $yc+8.0} {set y [expr {$y+1.0}]} { lappend points "\[\"M9\", [format %.3f $x], [format %.3f $y]\]" }
        incr hit
      }
      if {!$hit} { error "pad at $xc $yc catches no $name strap" }
      incr pads
    }
  }
  puts $out "sources.$name = \[[join $points {, }]\]"
  puts "$name pads $pads points [llength $points]"
}
close $out
