# One corner a session, so that every figure is that corner's own. Setup is
# read at the slow corner and hold at the fast one.
set ::env(CORNERS) $::env(TOP_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_TIMING_STAGE)
if {$stage eq "3_place"} {
  load_design $stage.odb 2_floorplan.sdc
} else {
  load_design $stage.odb $stage.sdc
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  # Clock wires as the tree builder sized them (clock_tree.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set delay_type [expr {$::env(TOP_CORNER) eq "fast" ? "min" : "max"}]

# The flow leaves scan_en free, so that shift paths get hold repair. In
# functional timing it is held low, as sign-off holds it.
set_case_analysis 0 [get_ports scan_en]

# TOP'S OWN PATHS
# Paths that start or end at a tile pin run through the tile's timing view,
# and those at the PHY through its own, so both are counted apart.
set block [ord::get_db_block]
# Path objects do not outlive the next report, so each is kept as names.
set own {}
set crossing {}
set phy {}
foreach path [find_timing_paths -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set entry [list $start $end [get_property $path slack]]
  if {[string match u_tile_* $start] || [string match u_tile_* $end]} {
    lappend crossing $entry
  } elseif {[string match u_phy/* $start] || [string match u_phy/* $end]} {
    lappend phy $entry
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
  puts [format "%-10s %s endpoints %6d  WNS %7.1f ps  TNS %9.1f ps  failing %d" \
    $name $::delay_type [llength $paths] $worst $total $failing]
}
summary own $own
summary crossing $crossing
summary phy $phy

# CLOCK ARRIVALS
# Rising arrivals at every register clock pin of the top, by clock, and at
# the tiles' clock pins. A tile's port registers come later by its own
# insertion delay, read from the clock tree path arcs of its Liberty.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrival {pin} {
  return [get_property $pin arrival_${::delay_type}_rise]
}
proc tile_insertion {kind} {
  set corner_libs [expr {$::env(TOP_CORNER) eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
  foreach lib $corner_libs {
    if {[string match *lim_tile* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"} $kind]
      if {[regexp $pattern $text - value]} {
        return $value
      }
    }
  }
  utl::error FLW 962 "no $kind clock tree path in the tile's Liberty"
}

if {$stage ne "3_place"} {
  proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {![string match u_tile_* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    return $pins
  }
  proc spread {name pins} {
    set arrivals [lmap pin $pins {arrival $pin}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-16s registers %5d  arrival mean %6.1f  min %6.1f  max %6.1f  spread %6.1f ps" \
      $name [llength $arrivals] [mean $arrivals] $low $high [expr {$high - $low}]]
    return [mean $arrivals]
  }
  set registers_mean [spread clk [register_pins clk]]
  spread link_clk [register_pins link_clk]

  set early [tile_insertion min]
  set late [tile_insertion max]
  puts [format "tile insertion from its Liberty: %.1f to %.1f ps" $early $late]
  foreach tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} station {0 1 2 3} {
    set station_arrivals {}
    foreach pin [register_pins clk] {
      if {[regexp [format {^u_xbar/.*g_station\\?\[%d\\?\]} $station] [get_full_name $pin]]} {
        lappend station_arrivals [arrival $pin]
      }
    }
    set pin_arrival [arrival [get_pins $tile/clk]]
    puts [format "%-9s clock pin %6.1f  registers %6.1f to %6.1f  stations %4d mean %6.1f  top mean %6.1f ps" \
      $tile $pin_arrival [expr {$pin_arrival + $early}] [expr {$pin_arrival + $late}] \
      [llength $station_arrivals] [mean $station_arrivals] $registers_mean]
  }

  # The link's input register, from the PHY's rx_clk pin
  set inputs {}
  foreach pin [register_pins link_clk] {
    if {[regexp {^u_link_rx/word(_valid)?(\[[0-9]+\])?\$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  spread rx_input [lsort -unique $inputs]
}

# WORST PATHS
foreach path [concat [lrange $own 0 19] [lrange $crossing 0 9] [lrange $phy 0 4]] {
  lassign $path start end slack
  puts [format "slack %7.1f  %s -> %s" $slack $start $end]
}
proc pin_or_port {name} {
  set pattern [string map {[ \\[ ] \\]} $name]
  set found [get_pins -quiet $pattern]
  return [expr {[llength $found] ? $found : [get_ports $pattern]}]
}
foreach path [concat [lrange $own 0 3] [lrange $crossing 0 1] [lrange $phy 0 1]] {
  lassign $path start end
  if {[catch {report_checks -from [pin_or_port $start] -to [pin_or_port $end] -path_delay $delay_type \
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
