# PHY STRAPS
# pdngen trims the PHY grid's VDD and VSS straps to the PHY's first and last
# pins of each net, which leaves them short of the core straps that stop at
# the PHY's edge. Each gap between two straps of one net in one column is
# closed on M9 here.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set phy_box [[$block findInst u_phy] getBBox]
# A column that the PHY grid gives to another net stays open.
proc occupied {block layer left bottom right top} {
  foreach net_name {VDD VSS VDDA} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $right && $left < [$box xMax] && \
            [$box yMin] < $top && $bottom < [$box yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set columns [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $swire]
      }
    }
  }
  set bridges 0
  dict for {column pieces} $columns {
    lassign $column left right
    if {$right <= [$phy_box xMin] || $left >= [$phy_box xMax]} {
      continue
    }
    set pieces [lsort -integer -index 0 $pieces]
    for {set index 1} {$index < [llength $pieces]} {incr index} {
      lassign [lindex $pieces [expr {$index - 1}]] - lower_top swire
      set upper_bottom [lindex $pieces $index 0]
      if {$upper_bottom > $lower_top && ![occupied $block $layer $left $lower_top $right $upper_bottom]} {
        odb::dbSBox_create $swire $layer $left $lower_top $right $upper_bottom STRIPE
        incr bridges
      }
    }
  }
  puts "$net_name: $bridges M9 gaps closed over the PHY"
}

# VDDA PINS
# pdngen makes pins only of the core grid's straps, so the VDDA straps over
# the PHY become the block's VDDA pins here.
set net [$block findNet VDDA]
set bterm [odb::dbBTerm_create $net VDDA]
$bterm setIoType INOUT
$bterm setSigType POWER
set pin [odb::dbBPin_create $bterm]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
$pin setPlacementStatus FIRM
puts "VDDA pins: [llength [$pin getBoxes]] straps"
