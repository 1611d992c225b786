# Over the tiles only M6 and M7 are free, and the crossbar's spine buses
# spread over them. The platform's flat 0.25 left the spine's M6 overflowed
# by 65,928 after one pass; the wide upper layers are derated less. M6 and M7
# carry no cell pins, and over the tiles no via but at the spine's edge, so
# they keep every track (run 13).
# The lower layers are derated by what the detailed router finds free
# there. With 0.25, 0.20, 0.15 and 0.05 on M2 to M5 the global route ended
# with 31 of overflow, but 85% of the detailed router's markers stood on M2
# to M4 and it did not converge; with these values the global route ends
# with 1,175 of overflow on M4 to M7 and the detailed route's first two
# passes leave half as many markers (run 18).
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0

# TILE INTERIORS
# The tiles' routing view keeps its M5 obstructions only in the bands along
# their long edges (tile_abstract.tcl says why), and the tile routes no signal
# on M5 in the band along its spine edge. M5 over the rest of each tile is
# blocked here, before the first route, and the blockage stays in the
# database for detailed routing.
source [file join [file dirname [info script]] tile_band.tcl]
set m5 [[ord::get_db_tech] findLayer M5]
set far_band [ord::microns_to_dbu $tile_m5_band]
set spine_band [ord::microns_to_dbu $tile_spine_band]
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lim_tile"} {
    continue
  }
  set box [$inst getBBox]
  set south [expr {[$box yMin] == [[[ord::get_db_block] getDieArea] yMin]}]
  set orient [$inst getOrient]
  if {$south && $orient in {MX R180}} {
    set wanted [list [$box xMin] [expr {[$box yMin] + $far_band}] [$box xMax] [expr {[$box yMax] - $spine_band}]]
  } elseif {!$south && $orient in {R0 MY}} {
    set wanted [list [$box xMin] [expr {[$box yMin] + $spine_band}] [$box xMax] [expr {[$box yMax] - $far_band}]]
  } else {
    utl::error FLW 986 "tile [$inst getName] is placed $orient, which does not face its spine edge to the spine"
  }
  set present 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set b [$obstruction getBBox]
    if {[$b getTechLayer] eq $m5 && [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $wanted} {
      set present 1
    }
  }
  if {!$present} {
    odb::dbObstruction_create [ord::get_db_block] $m5 {*}$wanted
  }
  incr blocked
}
if {$blocked != 4} {
  utl::error FLW 982 "expected four tiles to block on M5, found $blocked"
}
utl::info FLW 983 "M5 blocked over the interiors of $blocked tiles, short of the $tile_spine_band um spine band"

# With the route congested, FastRoute gives up one clock net's double-spaced
# rule at a time and starts its passes again, a round each. The rules are
# taken off every clock net here, so that the passes run once.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 980 "non-default rules taken off $ndr_nets clock nets"

# The flow brackets its repair and power recovery after the route with
# incremental routes. Neither runs here (SKIP_INCREMENTAL_REPAIR, and
# RECOVER_POWER = 0), and on the congested route the closing incremental
# route stops with GRT-0116, or with -allow_congestion drops the routes
# (EST-0005 next). The bracket is skipped.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 981 "incremental global route skipped, since nothing is repaired after the route"
      return
    }
    ::flow_global_route {*}$args
  }
}
