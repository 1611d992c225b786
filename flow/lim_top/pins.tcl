set pin_depth 0.24
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.012

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread pins evenly over the tracks between two positions along one edge.
proc place_group {names edge from to} {
  upvar track_pitch pitch track_offset offset pin_depth depth pin_width width die_width die_width die_height die_height
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  set step [expr {($last - $first + 1) / double([llength $names])}]
  if {$step < 2} {
    utl::error FLW 920 "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set index [expr {$first + $step / 2.0}]
  foreach name $names {
    set position [expr {$offset + int($index) * $pitch}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size [list $width $depth] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size [list $depth $width] -force_to_die_boundary }
    }
    set index [expr {$index + $step}]
  }
}

# NORTH: RESETS, TRIGGER, STATUS AND SCAN
# Above the PHY, next to the core-side link logic and the sequencer.
set north [list rst_n link_rst_n step_trigger status_busy status_link_up status_conflict status_sched_error \
                status_overrun status_frame_error status_fifo_overflow status_dropped_write scan_en scan_mode]
lappend north {*}[bits scan_in 0 15] {*}[bits scan_out 0 15]
place_group $north north 1.0 [expr {$phy_x + $phy_width + $keepout - 1.0}]

# The clock enters at the top of the channel between the west and east
# tiles, which leads straight down to the spine.
set channel_centre [expr {($channel_left + $channel_right) / 2.0}]
place_group clk north [expr {$channel_centre - 0.5}] [expr {$channel_centre + 0.5}]

# EAST: PROBE STREAM
# Within the spine's height, where the stream's output registers stand.
place_group [list probe_valid {*}[bits probe_data 0 63]] east [expr {$spine_bottom + 0.5}] [expr {$spine_top - 0.5}]

# WEST: SERIAL INPUT
# Each port faces its PHY pin, so the wire is one straight M4 segment.
foreach {port phy_pin} {link_rx_p rx_p link_rx_n rx_n} {
  set box [[$phy findITerm $phy_pin] getBBox]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
}

# Every signal pin must be placed here; the flow's own pin placer is skipped.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "pin [$bterm getName] has no place on its edge"
  }
}
