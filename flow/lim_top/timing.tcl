# One corner a session, so that every figure is that corner's own.
set ::env(CORNERS) $::env(TOP_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_TIMING_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# The flow leaves scan_en free, so that shift paths get hold repair. In
# functional timing it is held low, as sign-off holds it.
set_case_analysis 0 [get_ports scan_en]

# TOP'S OWN PATHS
# Paths that start or end at a tile pin run through the tile's early
# abstract, so they are counted apart from the top's own.
set block [ord::get_db_block]
# Path objects do not outlive the next report, so each is kept as names.
set own {}
set crossing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set entry [list $start $end [get_property $path slack]]
  if {[string match u_tile_* $start] || [string match u_tile_* $end]} {
    lappend crossing $entry
  } else {
    lappend own $entry
  }
}

proc summary {name paths} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [lindex $path 2]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-10s endpoints %6d  WNS %7.1f ps  TNS %9.1f ps  failing %d" \
    $name [llength $paths] $worst $total $failing]
}
summary own $own
summary crossing $crossing

# WORST OWN PATHS
foreach path [lrange $own 0 29] {
  lassign $path start end slack
  puts [format "slack %7.1f  %s -> %s" $slack $start $end]
}
proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  return [expr {[llength $found] ? $found : [get_ports $pattern]}]
}
foreach path [lrange $own 0 7] {
  lassign $path start end
  if {[catch {report_checks -from [pin_or_port $start] -to [pin_or_port $end] -path_delay max \
                 -fields {fanout cap} -digits 1} message]} {
    puts "no path report for $start -> $end: $message"
  }
}

# SPINE AND CHANNEL
# Cell area over row area, between the tiles.
proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc utilization {name left bottom right top} {
  set block [ord::get_db_block]
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($right, [$box xMax]) - max($left, [$box xMin])}]
    set height [expr {min($top, [$box yMax]) - max($bottom, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set centre_y [expr {$y + [$master getHeight] / 2}]
    if {$centre_x >= $left && $centre_x < $right && $centre_y >= $bottom && $centre_y < $top} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  puts [format "%-14s cells %7.1f um2  rows %7.1f um2  utilization %5.1f%%" \
    $name [expr {$cells / $scale}] [expr {$rows / $scale}] [expr {100.0 * $cells / max($rows, 1)}]]
}
lassign [box_of u_tile_sw] west_left - west_right spine_bottom
lassign [box_of u_tile_nw] - spine_top
lassign [box_of u_tile_ne] east_left - east_right
utilization spine_west $west_left $spine_bottom $west_right $spine_top
utilization spine_channel $west_right $spine_bottom $east_left $spine_top
utilization spine_east $east_left $spine_bottom $east_right $spine_top
utilization channel $west_right 0 $east_left [lindex [box_of u_tile_nw] 3]
