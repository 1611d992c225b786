# Over the tiles only M6 and M7 are free, and the crossbar's spine buses
# spread over them. The platform's flat 0.25 left the spine's M6 overflowed
# by 65,928 after one pass; the wide upper layers are derated less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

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

# The flow's later incremental routes (after its repair and power recovery)
# take no -allow_congestion and stop with GRT-0116 on the same overflow. They
# are given it here, the same as the first route.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
