# BUMP ARRAY
# Pads of 16 um on a 40 um grid from (20, 20) um, VDD and VSS alternating as
# a checkerboard, none over the PHY. VDDA has four pads in a column over the
# PHY's centre line. Each pad feeds its net's M9 straps beneath it at points
# 4 um apart, which sign-off reads as power.sources.
set pad_size 16.0
set pitch 40.0
set origin 20.0
set point_pitch 4.0
set vdda_pads 4

read_db $::env(TOP_BUMPS_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set phy [[$block findInst u_phy] getBBox]
set phy_box [lmap value [list [$phy xMin] [$phy yMin] [$phy xMax] [$phy yMax]] {ord::dbu_to_microns $value}]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# M9 STRAPS
set straps [dict create VDD {} VSS {} VDDA {}]
foreach net_name [dict keys $straps] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                                        {ord::dbu_to_microns $value}]
      }
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    utl::error FLW 960 "$net_name has no M9 straps"
  }
}

# Feed points on the net's straps under a pad, on the strap's centre line.
proc feed_points {straps pad point_pitch} {
  set points {}
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set left [expr {max($x1, [lindex $pad 0])}]
    set right [expr {min($x2, [lindex $pad 2])}]
    set bottom [expr {max($y1, [lindex $pad 1])}]
    set top [expr {min($y2, [lindex $pad 3])}]
    if {$left >= $right || $bottom >= $top} {
      continue
    }
    if {$x2 - $x1 < $y2 - $y1} {
      set x [expr {($x1 + $x2) / 2.0}]
      for {set y [expr {$bottom + $point_pitch / 2.0}]} {$y < $top} {set y [expr {$y + $point_pitch}]} {
        lappend points [list $x $y]
      }
    } else {
      set y [expr {($y1 + $y2) / 2.0}]
      for {set x [expr {$left + $point_pitch / 2.0}]} {$x < $right} {set x [expr {$x + $point_pitch}]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# VDD AND VSS PADS
set sources [dict create VDD {} VSS {} VDDA {}]
set pads [dict create VDD 0 VSS 0 VDDA 0]
set half [expr {$pad_size / 2.0}]
for {set row 0} {$origin + $row * $pitch + $half <= $die_height} {incr row} {
  for {set column 0} {$origin + $column * $pitch + $half <= $die_width} {incr column} {
    set x [expr {$origin + $column * $pitch}]
    set y [expr {$origin + $row * $pitch}]
    set pad [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    if {[overlaps $pad $phy_box]} {
      continue
    }
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set points [feed_points [dict get $straps $net] $pad $point_pitch]
    if {[llength $points] == 0} {
      utl::error FLW 961 "the $net pad at ($x, $y) um lies over no $net strap"
    }
    dict set sources $net [concat [dict get $sources $net] $points]
    dict incr pads $net
  }
}

# VDDA PADS
set centre_x [expr {([lindex $phy_box 0] + [lindex $phy_box 2]) / 2.0}]
set phy_height [expr {[lindex $phy_box 3] - [lindex $phy_box 1]}]
for {set index 0} {$index < $vdda_pads} {incr index} {
  set y [expr {[lindex $phy_box 1] + ($index + 0.5) * $phy_height / $vdda_pads}]
  set pad [list [expr {$centre_x - $half}] [expr {$y - $half}] [expr {$centre_x + $half}] [expr {$y + $half}]]
  set points [feed_points [dict get $straps VDDA] $pad $point_pitch]
  if {[llength $points] == 0} {
    utl::error FLW 907 "the VDDA pad at ($centre_x, $y) um lies over no VDDA strap"
  }
  dict set sources VDDA [concat [dict get $sources VDDA] $points]
  dict incr pads VDDA
}

# SIGN-OFF SOURCES
set file [open $::env(TOP_BUMPS_TOML) w]
puts $file "# Written by flow/lim_top/bumps.tcl from the top's floorplan (make top-bumps). Do not edit."
puts $file "\[power\]"
puts $file "# The PHY's Liberty carries its leakage on VDD (3.5 mW) and on VDDA (10.5 mW),"
puts $file "# and each supply's drop is computed with its whole 14 mW, so no macro power"
puts $file "# is added here."
foreach net {VDD VSS VDDA} {
  set entries [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $file "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  utl::info FLW 908 "$net: [dict get $pads $net] pads, [llength [dict get $sources $net]] feed points"
}
close $file
