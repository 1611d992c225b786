source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_route.sdc
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires, with the resistance of M8 and M9 that
# the final report uses too, by eco_extract.tcl in a session of its own,
# and read here so that both corners have them.
source [file join [file dirname [info script]] final_rc.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc extracted_slack {name} {
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
extracted_slack 5_0_eco_start

# A net's pins with their cells' masters and places
proc pin_signature {net} {
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend members "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $members]
}

# REPAIR
# Buffers and sizes only. The nets whose pins change, or whose cells move,
# lose their wires and are routed again.
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [pin_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# TILE CLOCK TRUNK
# The trunk was balanced against the stations on placement estimates. On
# the routed wires the stations' registers came about 70 ps later than the
# west tiles' at SS (run 18 at global route), so each tile's clock gets
# delay buffers ahead of its own buffer until its registers are within
# 12 ps of its stations' mean.
set insertion ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *lim_tile* [file tail $lib]]} {
    set file [open $lib]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"} [read $file] - insertion
    close $file
  }
}
if {$insertion eq ""} {
  utl::error FLW 992 "no clock tree path in the tile's slow Liberty"
}
set clock_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach tile {u_tile_nw u_tile_ne u_tile_sw u_tile_se} station {0 1 2 3} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp [format {^u_xbar/.*g_station\\?\[%d\\?\]} $station] [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set added 0
  while {$added < 8} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / double([llength $pins])}]
    set offset [expr {[get_property [get_pins $tile/clk] arrival_max_rise] + $insertion - $mean}]
    if {$offset > -12.0} {
      break
    }
    set buffer [$block findInst ${tile}_clock_buffer]
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    $input disconnect
    set net [odb::dbNet_create $block "${tile}_clock_eco_net_$added"]
    $net setSigType CLOCK
    $input connect $net
    set delay [odb::dbInst_create $block $clock_master "${tile}_clock_eco_$added"]
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $upstream
    [$delay findITerm Y] connect $net
    incr added
  }
  utl::info FLW 993 [format "%s: %d delay buffers added, registers %+.1f ps about its stations' mean" $tile $added $offset]
}

repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 10

# Only new and resized cells are legalized, so that the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && \
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [pin_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 990 "$rerouted nets changed by the repair lose their wires"
# GLOBAL ROUTE
# A new global route of every net, with the main flow's adjustments and
# bounds; the detailed router keeps the wires that are left and routes the
# changed nets along it. An incremental route did not end on run 19's
# route: in this session it routes every net again (stopped after 30
# minutes), and with the base route's guides read back (read_guides) its
# maze passes (mazeRouteMSMD under updateDirtyRoutes) ran on for the
# repair's 1,256 nets, with ten congestion iterations (stopped after 17
# minutes) and with -infinite_cap (stopped after 5).
source [file join [file dirname [info script]] route_layers.tcl]
global_route -congestion_iterations 10 -allow_congestion -verbose

# ROUTING
# On run 19's route the first detailed route stopped with DRT-1231 on a
# pin whose net kept its wire (u_link_core/g_frame[2].buffer[114]/SE). The
# error names only its code, so the pin is read from this session's log.
# The nets of that pin's cell lose their wires, get a global route, and
# the detailed route starts again, up to four times.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter [expr {$::env(TOP_ECO_ROUTE_PASSES) - 1}] -verbose 1
}
proc last_pin_without_access {} {
  set pin ""
  set log [file join $::env(LOG_DIR) 5_eco.log]
  if {[file exists $log]} {
    set file [open $log]
    foreach line [split [read $file] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin
    }
    close $file
  }
  return $pin
}
set tried {}
for {set attempt 1} {[catch eco_route message]} {incr attempt} {
  set pin [last_pin_without_access]
  if {![string match *DRT-1231* $message] || $pin eq "" || $pin in $tried || $attempt > 4} {
    utl::error FLW 989 "ECO detailed route stopped ($message), pin '$pin', attempt $attempt"
  }
  lappend tried $pin
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 988 "no cell for the pin $pin"
  }
  set released 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  utl::warn FLW 987 "DRT-1231 on $pin: $released nets of [$inst getName] lose their wires, route again"
  global_route -congestion_iterations 10 -allow_congestion
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  # As in route_keep.tcl: with TOP_KEEP_UNROUTED=1 a route with markers
  # left is kept, and sign-off's layout checks count them.
  if {[info exists ::env(TOP_KEEP_UNROUTED)] && $::env(TOP_KEEP_UNROUTED) == 1} {
    utl::warn FLW 994 "$markers router markers left after the repair; the database is kept (TOP_KEEP_UNROUTED=1)"
  } else {
    utl::error FLW 991 "$markers router markers left after the repair"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# The slack after the ECO, extracted once the database is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
extracted_slack 5_route
