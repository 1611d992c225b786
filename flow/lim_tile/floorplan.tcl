set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set centre [expr {($left + $right) / 2.0}]

proc size_of {master} {
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Memory pins sit on M4 tracks only when a macro's y is a multiple of the M4
# pitch, so every y is rounded to it here (up in the columns, down at the top).
set track [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# MEMORY INSTANCES
# Each memory is found by its macro and by the wrapper it sits in.
set banks {}
set far {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64" && [regexp $::env(TILE_BANK_PATTERN) $name -> bank kind]} {
    dict set banks $kind $bank $inst
  } elseif {$master in {fakeram7_128x64 fakeram7_256x32} && [regexp $::env(TILE_HALF_PATTERN) $name -> half]} {
    dict set far $master $half $inst
  } elseif {[$inst isBlock]} {
    utl::error FLW 930 "memory $name of $master has no place in the floorplan"
  }
}

# BANK COLUMNS
# Half h (node and branch banks 2h and 2h+1) stands along the west edge for
# h = 0 and the east edge for h = 1, pins facing the lanes, node banks next
# to the spine and branch banks next to the coefficients above them.
lassign [size_of [[dict get $banks node 0] getMaster]] bank_width bank_height
foreach half {0 1} {
  set x [expr {$half == 0 ? $left : $right - $bank_width}]
  set orientation [expr {$half == 0 ? "MY" : "R0"}]
  set y $bottom
  foreach kind {node branch} {
    foreach bank [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set y [expr {ceil($y / $track) * $track}]
      place_memory [dict get $banks $kind $bank] $x $y $orientation
      set y [expr {$y + $bank_height}]
    }
  }
}

# FAR EDGE
# Schedule and coefficient memories of each half sit against the north edge,
# pins facing the centre line. A channel for the bank pins separates each
# schedule memory from its bank column.
lassign [size_of [[dict get $far fakeram7_256x32 0] getMaster]] schedule_width schedule_height
lassign [size_of [[dict get $far fakeram7_128x64 0] getMaster]] coefficient_width coefficient_height
set channel $::env(TILE_BANK_CHANNEL)
set gap $::env(TILE_CENTRE_GAP)
set schedule_y [expr {floor(($top - $schedule_height) / $track) * $track}]
set coefficient_y [expr {floor(($top - $coefficient_height) / $track) * $track}]
place_memory [dict get $far fakeram7_256x32 0] [expr {$left + $bank_width + $channel}] $schedule_y MY
place_memory [dict get $far fakeram7_256x32 1] [expr {$right - $bank_width - $channel - $schedule_width}] \
  $schedule_y R0
place_memory [dict get $far fakeram7_128x64 0] [expr {$centre - $gap / 2.0 - $coefficient_width}] \
  $coefficient_y MY
place_memory [dict get $far fakeram7_128x64 1] [expr {$centre + $gap / 2.0}] $coefficient_y R0

# The flow's macro placer runs next and leaves firm macros where they are.
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
