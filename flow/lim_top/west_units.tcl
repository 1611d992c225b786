set block [ord::get_db_block]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc merge {box corners} {
  if {$box eq ""} {
    return $corners
  }
  lassign $box left bottom right top
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
}

proc movable_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [$inst isFixed] || ![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# SPINE AND CHANNEL
# Both are taken from the rows between the tiles, so they follow the
# floorplan.
foreach name {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
  set box($name) [[$block findInst $name] getBBox]
}
set spine {}
set channel {}
foreach row [$block getRows] {
  set area [$row getBBox]
  set corners [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  if {[$area yMin] >= [$box(u_tile_sw) yMax] && [$area yMax] <= [$box(u_tile_nw) yMin]} {
    set spine [merge $spine $corners]
  } elseif {[$area xMin] >= [$box(u_tile_sw) xMax] && [$area xMax] <= [$box(u_tile_se) xMin]} {
    set channel [merge $channel $corners]
  }
}

# CROSSBAR AND PROBE STREAM HELD IN THE SPINE
# While the west units are placed, the crossbar and the probe stream fill the
# spine's rows as fixed cells, each station's registers over its own tile's
# gather and serve pins, the rest of the crossbar in the middle and the probe
# stream at the east end next to its pins. The spine is not blocked as well,
# because fixed cells on a blockage count twice and the placer then diverges.
set anchored {}
set tile_of_station {u_tile_nw u_tile_ne u_tile_sw u_tile_se}
foreach station {0 1 2 3} {
  set tile [$block findInst [lindex $tile_of_station $station]]
  set xs {}
  foreach iterm [$tile getITerms] {
    if {[regexp {^(gth|srv)_} [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
  set anchor($station) [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
}
set middle [expr {([lindex $channel 0] + [lindex $channel 2]) / 2}]
foreach inst [movable_cells u_xbar/*] {
  set x $middle
  if {[regexp {g_station\\?\[([0-3])\\?\]} [$inst getName] - station]} {
    set x $anchor($station)
  }
  lappend anchored [list $inst $x]
}
foreach inst [movable_cells u_probe/*] {
  lappend anchored [list $inst [lindex $spine 2]]
}

# Cells go in order of their anchor into the row whose fill ends furthest west.
lassign $spine spine_left spine_bottom spine_right spine_top
set row_height [dbu 0.27]
set rows [expr {int(($spine_top - $spine_bottom) / $row_height)}]
for {set row 0} {$row < $rows} {incr row} {
  set fill($row) $spine_left
}
set held {}
foreach entry [lsort -integer -index 1 $anchored] {
  set inst [lindex $entry 0]
  set best 0
  for {set row 1} {$row < $rows} {incr row} {
    if {$fill($row) < $fill($best)} {
      set best $row
    }
  }
  set x [expr {min($fill($best), $spine_right - [[$inst getMaster] getWidth])}]
  $inst setLocation $x [expr {$spine_bottom + $best * $row_height}]
  $inst setPlacementStatus FIRM
  set fill($best) [expr {$fill($best) + [[$inst getMaster] getWidth]}]
  lappend held $inst
}
utl::info FLW 942 [format "crossbar and probe stream held in the spine up to x = %.1f um" \
  [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row [array names fill] {set fill($row)}]]]]

# WEST UNITS
# The link layer, the sequencer and the reset logic are placed alone in the
# north-west block, above the PHY, next to the north-edge pins. The channel
# and the south-west block are blocked meanwhile. Left free to use both
# blocks, the placer split the link core across the PHY, and its paths
# around the keep-out failed by up to 470 ps. The units then stay fixed while
# the crossbar is placed, so the stations get the whole spine.
set phy_keepout [lindex [$block getBlockages] 0]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == 0} {
    set phy_keepout $blockage
  }
}
set keepout_box [$phy_keepout getBBox]
set core [$block getCoreArea]
set column_right [expr {[$box(u_tile_nw) xMin] - [dbu $::env(TOP_TILE_HALO)]}]
set north [list [$core xMin] [$keepout_box yMax] $column_right [$core yMax]]
set south [list [$core xMin] [$core yMin] $column_right [$keepout_box yMin]]

set blockages {}
lappend blockages [odb::dbBlockage_create $block [lindex $channel 0] [lindex $channel 1] \
                     [lindex $channel 2] $spine_bottom]
lappend blockages [odb::dbBlockage_create $block [lindex $channel 0] $spine_top \
                     [lindex $channel 2] [lindex $channel 3]]
lappend blockages [odb::dbBlockage_create $block {*}$south]

# They start spread over the block, since the placer's own start would put
# them in the blocked middle of the die.
# The gate vector's frame buffers stay free, so that the main placement can
# take each quarter to its own tile. Held here, their 512 wires crossed the
# die from the north-west, and global routing overflowed over the PHY.
# BROADCAST REGISTERS
# The registers that drive the tiles' seq_, cfg_ and gate_ pins, with the
# inverters and buffers between them and the pins, stay free as well, so that
# the main placement takes them towards the four tiles. All but the gate
# data are broadcast to every tile. Held here, their nets crossed the die
# from the north-west: in the flat timing of run 38 the configuration ports
# missed their budget by 67 to 237 ps, the gate vector's (at gate_load) by
# 114 to 206 ps and the sequencer's by up to 15 ps.
proc broadcast_drivers {block} {
  set found {}
  foreach name {u_tile_nw u_tile_ne u_tile_sw u_tile_se} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![regexp {^(seq|cfg|gate)_} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [$driver isBlock]} {
          break
        }
        dict set found [$driver getName] $driver
        set master [[$driver getMaster] getName]
        if {![regexp {^(INV|BUF|HB)} $master]} {
          break
        }
        set net "NULL"
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}
set broadcast [broadcast_drivers $block]
set flops 0
foreach inst $broadcast {
  if {[regexp {^(DFF|SDF|ASYNC)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
# 12 sequencer, 80 configuration and 513 gate registers
if {$flops < 605} {
  utl::error FLW 958 "found $flops registers driving the tiles' seq_, cfg_ and gate_ pins, expected at least 605"
}
utl::info FLW 959 "[llength $broadcast] cells driving the tiles' seq_, cfg_ and gate_ pins ($flops registers) left to the main placement"
set broadcast_names [lmap inst $broadcast {$inst getName}]

set west {}
foreach pattern {u_link_* u_seq/* u_reset/*} {
  foreach inst [movable_cells $pattern] {
    if {![string match u_link_core/g_frame* [$inst getName]] && [$inst getName] ni $broadcast_names} {
      lappend west $inst
    }
  }
}
lassign $north left bottom right top
set rows [expr {int(($top - $bottom) / [dbu 0.27])}]
set columns [expr {int(ceil([llength $west] / double($rows)))}]
set index 0
foreach inst $west {
  set x [expr {$left + (($index / $rows) * ($right - $left - [dbu 1.0])) / $columns}]
  set y [expr {$bottom + ($index % $rows) * [dbu 0.27]}]
  $inst setLocation $x $y
  # Unplaced cells start at the core's centre whatever their location.
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 940 "[llength $west] cells of the link layer, sequencer and resets placed in the north-west block"
global_placement -skip_initial_place -density $::env(TOP_WEST_DENSITY)

# The west units are legalized before they are fixed, because overlapping
# fixed cells fill some bins past their area and the placer then diverges.
# The crossbar stays fixed meanwhile, since legalizing it in the full spine
# takes the legalizer many minutes. The few hundred west cells that the
# placer left among the crossbar are first moved into the north-west block,
# and the spine is blocked while they are legalized.
lappend blockages [odb::dbBlockage_create $block {*}$spine]
# Clamped to the block's edge, they piled up in its south-east corner
# (97% of the rows there), and half of the detailed router's markers of the
# first top route stood in that corner. They are spread over the block
# instead, in name order on a grid, and legalized with the rest.
set strays {}
foreach inst $west {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $north left bottom right top
  if {$x < $left || $x + $width > $right || $y < $bottom || $y + $height > $top} {
    lappend strays $inst
  }
}
set moved [llength $strays]
if {$moved} {
  lassign $north left bottom right top
  set rows [expr {int(($top - $bottom) / [dbu 0.27]) - 1}]
  set columns [expr {int(ceil($moved / double($rows)))}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strays] {
    set x [expr {$left + (($index / $rows) * ($right - $left - [dbu 2.0])) / max(1, $columns)}]
    set y [expr {$bottom + ($index % $rows) * [dbu 0.27]}]
    $inst setLocation $x $y
    incr index
  }
}
utl::info FLW 943 "$moved west cells spread over the north-west block before legalizing"
set others [movable_cells *]
foreach inst $others {
  $inst setPlacementStatus FIRM
}
foreach inst $west {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $held $others] {
  $inst setPlacementStatus PLACED
}
foreach inst $west {
  $inst setPlacementStatus FIRM
}
