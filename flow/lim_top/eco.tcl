source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# TOP_ECO_CORNER loads one corner alone. With both loaded, the latency of
# link_clk, generated through the scan clock mux in shift, mixes the two,
# and the FIFO's hold into read_data read -140.5 ps where sign-off read
# -60.2 ps at FF.
if {[info exists ::env(TOP_ECO_CORNER)] && $::env(TOP_ECO_CORNER) ne ""} {
  set ::env(CORNERS) $::env(TOP_ECO_CORNER)
}

# CLOCK GATES
# The kit's clock gates pass CLK to GCLK only when "(ENA) + (!ENA * SE)",
# and with scan_en held at 1 in shift OpenSTA then times no register behind
# a gate. Sign-off drops that condition, and at run 55's sign-off the link
# FIFO's entries, all behind gates, missed hold into read_data by 60.2 ps at
# FF in shift while the repair sessions never saw the paths. The session
# reads run-time copies of the sequential libraries without it.
set liberty_dir $::env(OBJECTS_DIR)/eco_liberty
file mkdir $liberty_dir
foreach corner $::env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  set files {}
  foreach lib $::env($key) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $liberty_dir/[file tail $lib]
      set input [open $lib]
      set output [open $copy w]
      set previous ""
      set gates 0
      set dropped 0
      while {[gets $input line] >= 0} {
        if {[string match "*cell (ICG*" $line]} {
          incr gates
        }
        if {[string match "*timing_type : combinational_fall;*" $previous] && \
            [string match {*when : "(ENA) + (!ENA \* SE)";*} $line]} {
          incr dropped
        } else {
          puts $output $line
        }
        set previous $line
      }
      close $input
      close $output
      if {$gates == 0 || $dropped != $gates} {
        utl::error FLW 987 "$lib: $dropped clock gate conditions dropped for $gates clock gates"
      }
      set lib $copy
    }
    lappend files $lib
  }
  set ::env($key) $files
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {TOP_ECO_MODE TOP_ECO_IN TOP_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 989 "$name is not set"
  }
}
set mode $::env(TOP_ECO_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 990 "no ECO mode '$mode'"
}
read_db $::env(RESULTS_DIR)/$::env(TOP_ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed wires by eco_extract.tcl, one file for both
# corners, read before the constraints as sign-off reads them.
source [file join [file dirname [info script]] final_rc.tcl]
set spef $::env(RESULTS_DIR)/5_0_eco_start.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# Each mode as sign-off times it, scan_en held by case analysis.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set period [get_property [get_clocks clk] period]
if {($mode eq "shift") != ($period > 1000.0)} {
  utl::error FLW 991 [format "the SDC read here is not the %s mode's: clk has a period of %.1f ps" $mode $period]
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# A net's pins with their cells' masters and places
proc pin_signature {net} {
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend members "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $members]
}

proc figures {when} {
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    utl::info FLW 993 [format "%s %s %s: %d endpoints below zero, worst %.1f ps" \
      $::mode $kind $when [llength $paths] $worst]
  }
}

# REPAIR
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

# The repair estimates only the nets it touches, as placed, and keeps the
# extracted parasitics of the rest. The source named detailed_routing
# readies the estimator and annotates nothing.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement

# Nets that an earlier session of the ECO changed have no wires in the
# SPEF that matches their pins, so they are estimated as placed.
set estimated 0
foreach net [$block getNets] {
  if {[odb::dbBoolProperty_find $net eco_changed] ne "NULL"} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr estimated
  }
}
utl::info FLW 992 "$estimated nets changed by earlier ECO sessions estimated as placed"
figures "before repair"

# Setup repair is off unless TOP_ECO_SETUP=1, and keeps every buffer, since
# buffer removal stopped an earlier repair of a routed top (run 51).
if {$mode eq "func" && [env_var_equals TOP_ECO_SETUP 1]} {
  repair_timing_helper -setup -skip_buffer_removal
}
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
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [pin_signature $net]} {
    if {[odb::dbBoolProperty_find $net eco_changed] eq "NULL"} {
      odb::dbBoolProperty_create $net eco_changed 1
    }
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr changed
  }
}
utl::info FLW 988 "$mode: $changed nets changed by the repair"
figures "after repair"

write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_OUT)
