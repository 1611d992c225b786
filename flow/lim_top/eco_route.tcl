source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_IN) 5_route.sdc
set block [ord::get_db_block]

# CHANGED NETS
# The repair sessions (eco.tcl) mark each net whose pins they changed or
# moved. Those lose their wires, and every other net keeps its own.
set changed {}
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net eco_changed]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
  }
}
utl::info FLW 994 "[llength $changed] nets changed by the repair lose their wires"

# GLOBAL ROUTE
# The flow's adjustments and bounds. Nets that kept their wires are not
# routed again, so the route covers the changed nets alone.
# With no changed nets (TOP_ECO_IN=5_route.odb, more passes on the ECO's
# own route) the global route is left out.
source [file join [file dirname [info script]] route_layers.tcl]
if {[llength $changed] > 0} {
  global_route -congestion_iterations 10 -allow_congestion -verbose
}

# ROUTING
# With wires already in the database the router routes only the nets that
# have none in its first three passes (OpenROAD's incremental rip-up
# mode), and the later passes clear the markers that are left.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter [expr {$::env(TOP_ECO_ROUTE_PASSES) - 1}] -verbose 1
}

# On run 19's route the first detailed route stopped with DRT-1231 on a
# pin whose net kept its wire (u_link_core/g_frame[2].buffer[114]/SE). The
# error names only its code, so the pin is read from this session's log.
# The nets of that pin's cell lose their wires, get a global route, and
# the detailed route starts again, up to four times.
proc last_pin_without_access {} {
  set pin ""
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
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
    utl::error FLW 916 "ECO detailed route stopped ($message), pin '$pin', attempt $attempt"
  }
  lappend tried $pin
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 917 "no cell for the pin $pin"
  }
  set released 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  utl::warn FLW 918 "DRT-1231 on $pin: $released nets of [$inst getName] lose their wires, route again"
  global_route -congestion_iterations 10 -allow_congestion
}

set markers [detailed_route_num_drvs]
if {$markers > 0} {
  # As in route_keep.tcl: with TOP_KEEP_UNROUTED=1 a route with markers
  # left is kept, and sign-off's layout checks count them.
  if {[info exists ::env(TOP_KEEP_UNROUTED)] && $::env(TOP_KEEP_UNROUTED) == 1} {
    utl::warn FLW 919 "$markers router markers left after the ECO route; the database is kept (TOP_KEEP_UNROUTED=1)"
  } else {
    utl::error FLW 929 "$markers router markers left after the ECO route"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
