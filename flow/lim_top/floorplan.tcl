set block [ord::get_db_block]
set keepout $::env(PHY_KEEPOUT)

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
  upvar block block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# TILES
# North tiles R0 (MY in the west) with the spine edge facing south, south
# tiles mirrored about the x axis (R180 in the west). The columns come from config.mk, on the grid where the tile
# pins meet the M5 tracks.
set tiles [instances_of lim_tile]
set phys [instances_of serdes_rx_phy]
if {[llength $tiles] != 4 || [llength $phys] != 1} {
  utl::error FLW 910 "expected four lim_tile and one serdes_rx_phy, found [llength $tiles] and [llength $phys]"
}
set phy [lindex $phys 0]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set phy_width [microns [[$phy getMaster] getWidth]]
set phy_height [microns [[$phy getMaster] getHeight]]

set west_x $::env(TILE_WEST_X)
set east_x $::env(TILE_EAST_X)
set south_y 0.0
set north_y [expr {$south_y + $tile_height + $::env(TILE_SPINE)}]
# TOP_WEST_MIRROR=1 (config.mk, on since run 40) mirrors the west tiles
# about y (MY, and R180 in the south), so that their gate vector pins face
# the link logic in the west, which drives them, and their sequencer,
# configuration and scan pins stand beside the channel crossing. A mirrored tile's
# pins land on the top's M5 tracks when its far edge, less one track offset
# each side, is on the track grid, so its column moves east by up to one
# track.
set west_mirror [expr {[info exists ::env(TOP_WEST_MIRROR)] && $::env(TOP_WEST_MIRROR)}]
if {$west_mirror} {
  set west_shift [expr {0.012 - fmod($tile_width - 0.012, 0.048)}]
  set west_x [expr {$west_x + ($west_shift < 0 ? $west_shift + 0.048 : $west_shift)}]
}
foreach {x mirrored} [list $west_x $west_mirror $east_x 0] {
  set pin_x [expr {$mirrored ? $x + $tile_width - 0.024 : $x}]
  if {abs($pin_x / 0.048 - round($pin_x / 0.048)) > 1e-6} {
    utl::error FLW 913 "tile column at $x um puts its pins off the M5 track grid"
  }
}
if {$east_x + $tile_width > $die_width + 1e-6 || $north_y + $tile_height > $die_height + 1e-6} {
  utl::error FLW 911 "the tiles do not fit in the die of $die_width x $die_height um"
}

foreach {name x y orient} [list \
    u_tile_nw $west_x $north_y [expr {$west_mirror ? "MY" : "R0"}] \
    u_tile_ne $east_x $north_y R0 \
    u_tile_sw $west_x $south_y [expr {$west_mirror ? "R180" : "MX"}] \
    u_tile_se $east_x $south_y MX] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $tile_master} {
    utl::error FLW 912 "no tile instance $name"
  }
  place_macro $inst $x $y $orient
}

set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set channel_left [expr {$west_x + $tile_width}]
set channel_right $east_x

# PHY
# Against the west edge and centred on the spine. Its y stays on the M4 track
# grid, so its pins line up with the top's tracks. It stands 0.3 um in from
# the die's edge, so that link_rx_p and link_rx_n get a short M4 wire from
# their ports. At the edge the PHY's rx_p and rx_n lay under the ports, the
# nets had no wire and extraction gave them no parasitics. The tiles keep
# their place, since 0.3 um fits in the rounding of the west column.
set phy_x 0.3
set phy_y [snap_down [expr {$spine_centre - $phy_height / 2.0}] 0.048]
place_macro $phy $phy_x $phy_y R0

# Cells keep out of the band around the PHY. The band runs out to the die's
# west edge, where only the serial input wires cross it.
set keepout_box [list 0 [expr {$phy_y - $keepout}] [expr {$phy_x + $phy_width + $keepout}] \
                      [expr {$phy_y + $phy_height + $keepout}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $keepout_box {dbu $value}]]
puts "PHY keep-out [join $keepout_box { }]"
if {[lindex $keepout_box 2] > $west_x} {
  utl::error FLW 914 "the PHY's keep-out reaches [lindex $keepout_box 2] um, past the west tiles at $west_x um"
}

source [file join [file dirname [info script]] pins.tcl]
