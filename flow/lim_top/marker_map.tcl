# Marker map of the top's detailed route (marker_map.py), beside the layout
# picture while markers remain. Run in build/lim_top.
set stage $::env(TOP_PICTURE_STAGE)
read_db results/asap7/lim_top/base/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lim_tile"} {
    set box [$inst getBBox]
    lappend boxes [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] " "]
  }
}
if {[llength $boxes] != 4} {
  utl::error FLW 944 "expected four tiles, found [llength $boxes]"
}
set report reports/asap7/lim_top/base/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 945 "no detailed route report $report"
}
puts [exec python3 [file join [file dirname [info script]] marker_map.py] $report [file normalize lim_top_markers.png] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] {*}$boxes]
