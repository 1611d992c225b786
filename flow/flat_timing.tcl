set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set checks $::env(FLAT_CHECKS)
set name ${mode}_$corner
set start_time [clock seconds]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  error "flat_timing: no mode $mode or corner $corner"
}
if {![llength $checks] || [llength [lsearch -all -inline -not -regexp $checks {^(setup|hold)$}]]} {
  error "flat_timing: checks '$checks' are not setup or hold"
}

proc progress {step} {
  puts [format "flat_timing: %-16s %4d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "flat_timing: missing or empty input $file"
  }
  return $file
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need $lib]
}
read_liberty [need $::env(FLAT_PHY_LIB)]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "flat_timing: the session's time unit is not 1 ps"
}
progress libraries

# NETLISTS
read_verilog [need $::env(FLAT_TILE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design lim_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == lim_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 4} {
  error "flat_timing: found [llength $tiles] instances of lim_tile, not 4"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    error "flat_timing: $tile is a leaf cell, so the tile's netlist was not linked into it"
  }
}

# A cell without Liberty is a black box that cuts every path through it.
# Only the kit's taps, fillers and decaps, which carry no signal, may lack one.
set masters {}
foreach instance [sta::network_leaf_instances] {
  dict incr masters [[$instance cell] name]
}
foreach master [dict keys $masters] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    error "flat_timing: no Liberty for $master ([dict get $masters $master] instances)"
  }
}
progress netlists

# PARASITICS
# The top's SPEF goes first. A block's SPEF read with -path adds its port
# nets to the network of the top net outside the port, while a top SPEF read
# later would replace that network and drop the tile's part of it.
set top_spef $::env(FLAT_TOP_SPEF)
if {$top_spef ne ""} {
  read_spef [need $top_spef]
}
set tile_spef [need $::env(FLAT_TILE_SPEF)]
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
progress parasitics

# CONSTRAINTS
# The tree is built, so the port budgets count from the mean clock arrival.
# Each file is read in a proc of its own, so that its variables (tiles,
# mode) leave this script's alone.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
proc read_constraints {file} {
  source $file
}
foreach sdc $::env(FLAT_SDC) {
  read_constraints [need $sdc]
}
set_propagated_clock [all_clocks]

# In flat timing the tiles' registers join the mean arrival that the top's
# port budgets count from, so it is reported beside the figures.
set clock_mean [mean_clock_arrival clk]
set reference_pins [lmap key [array names ::clock_arrival::chosen clk,*] {string range $key 4 end}]
progress constraints

# ANNOTATION
set annotation_file $out/${name}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file

# The report is read line by line, since a regular expression over its
# several megabytes takes minutes.
set stream [open $annotation_file]
set section none
set unannotated {}
set partial {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line - unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line - partial_count]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line - driver]} {
    lappend unannotated $driver
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line - driver]} {
    dict set partial $driver {}
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line - load] && [dict exists $partial $driver]} {
    dict lappend partial $driver $load
  } else {
    error "flat_timing: unreadable line in $annotation_file: $line"
  }
}
close $stream
if {![info exists unannotated_count] || ![info exists partial_count]} {
  error "flat_timing: no driver counts in $annotation_file"
}
if {[llength $unannotated] != $unannotated_count} {
  error "flat_timing: annotation report lists [llength $unannotated] drivers, not $unannotated_count"
}
if {[dict size $partial] != $partial_count} {
  error "flat_timing: annotation report lists [dict size $partial] partly annotated drivers, not $partial_count"
}

# A driver without a load (a dummy clock load, an unused memory output) has
# nothing to annotate.
proc has_load {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    if {[llength [get_ports -quiet $pin_name]]} {
      return 1
    }
    error "flat_timing: unannotated driver $pin_name is neither a pin nor a port"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# A gap is charged to a tile when its driver sits in that tile on a net that
# stays inside. Every net through a tile pin (a chain that leaves a tile and
# comes back to it too) is the top's, whose SPEF holds its outer part.
set port_nets {}
foreach pin [get_pins [lindex $tiles 0]/*] {
  dict set port_nets [string range [get_full_name $pin] [string length [lindex $tiles 0]/] end] 1
}
proc level {name} {
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return top
}
proc owner {pin} {
  set tile [level $pin]
  if {$tile ne "top"} {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne "NULL" && [llength $net]} {
      set local [string range [get_full_name $net] [string length $tile/] end]
      if {[dict exists $::port_nets $local]} {
        return top
      }
    }
  }
  return $tile
}

# Without the top's SPEF its nets are not examined, which also saves the
# load search on about 100,000 of its drivers.
set gaps {}
foreach where [concat top $tiles] {
  dict set gaps $where {unannotated 0 partial 0 examples {}}
}
set without_load 0
foreach driver $unannotated {
  set where [owner $driver]
  if {$where eq "top" && $top_spef eq ""} continue
  if {![has_load $driver]} {
    incr without_load
    continue
  }
  dict update gaps $where entry {
    dict incr entry unannotated
    dict lappend entry examples $driver
  }
}
dict for {driver loads} $partial {
  set where [owner $driver]
  dict update gaps $where entry {
    dict incr entry partial
    dict lappend entry examples $driver
  }
}
progress annotation

# TILE PORT GROUPS
set port_groups {
  reset rst_n
  sequencer seq_*
  gather_request gth_req_*
  gather_response gth_rsp_data*
  serve_request srv_req_*
  serve_response srv_rsp_data*
  configuration cfg_*
  gate_vector gate_*
  probe_request prb_req_*
  probe_response prb_rsp_data*
  status sts_*
  scan_enable scan_en
  scan_input scan_in*
  scan_output scan_out*
}

# CHECKS
# Setup and hold share the session, whose SDC counts the port budgets from
# one mean clock arrival for both.
set figures {}
foreach check $checks {
  set delay_type [expr {$check eq "setup" ? "max" : "min"}]
  set result ${name}_$check

  # WHOLE DESIGN
  set wns [sta::worst_slack -$delay_type]
  set tns [sta::total_negative_slack -$delay_type]
  set failing [sta::endpoint_violation_count $delay_type]
  if {$wns > 1e20} {
    error "flat_timing: no constrained $check endpoint"
  }
  report_checks -path_delay $delay_type -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pin} -digits 1 > $out/${result}_paths.rpt

  # ENDPOINTS BY LEVEL
  # Each endpoint is counted where it stands, so a tile's figures hold its own
  # paths and those that enter it from the top.
  set regions {}
  foreach where [concat top $tiles] {
    dict set regions $where {worst 1e30 failing 0}
  }
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$delay_type]
    set where [level [get_full_name $pin]]
    dict update regions $where entry {
      dict set entry worst [expr {min([dict get $entry worst], $slack)}]
      if {$slack < 0} {
        dict incr entry failing
      }
    }
  }
  progress "$check design"

  # TILE BOUNDARIES
  # A path through a tile's signal pins starts or ends inside the tile, so the
  # worst of them is the check of the tile's port budgets in this placement.
  set boundary {}
  file delete $out/${result}_boundary.rpt
  foreach tile $tiles {
    set pins [lsearch -all -inline -not [get_pins $tile/*] [get_pins $tile/clk]]
    set paths [find_timing_paths -through $pins -path_delay $delay_type -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "flat_timing: no constrained path crosses $tile"
    }
    set worst [lindex $paths 0]
    set from [get_full_name [get_property $worst startpoint]]
    set to [get_full_name [get_property $worst endpoint]]
    set slack [get_property $worst slack]
    set crossing_failing [llength [find_timing_paths -through $pins -path_delay $delay_type \
                                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    dict set boundary $tile [list $slack $crossing_failing $from $to]
    report_checks -through $pins -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout input_pin} -digits 1 >> $out/${result}_boundary.rpt
  }
  progress "$check boundaries"

  # PORT GROUPS
  # The worst path through each group of a tile's pins, and its arrival where
  # it crosses the tile's edge: at the first cell inside on the way in, at the
  # last one on the way out. The tile budget table is written from these.
  set groups [open $out/${result}_groups.txt.new w]
  foreach tile $tiles {
    foreach {group pattern} $port_groups {
      set pins [get_pins $tile/$pattern]
      if {![llength $pins]} {
        error "flat_timing: no pin $tile/$pattern"
      }
      set direction [get_property [lindex $pins 0] direction]
      set paths [find_timing_paths -through $pins -path_delay $delay_type -group_path_count 1 \
                   -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        puts $groups "$tile.$group = $direction unconstrained"
        continue
      }
      set path [lindex $paths 0]
      set inside [lmap point [get_property $path points] {
        expr {[string first $tile/ [get_full_name [get_property $point pin]]] == 0 ? $point : [continue]}
      }]
      set edge [lindex $inside [expr {$direction eq "input" ? 0 : "end"}]]
      puts $groups [format "%s.%s = %s slack %.1f edge_arrival %.1f edge_pin %s start %s end %s" $tile $group \
        $direction [get_property $path slack] [get_property $edge arrival] [get_full_name [get_property $edge pin]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $groups
  file rename -force $out/${result}_groups.txt.new $out/${result}_groups.txt
  progress "$check groups"

  # FIGURES
  lappend figures [format "%s.worst_slack_ps = %.1f" $check $wns]
  lappend figures [format "%s.wns_ps = %.1f" $check [expr {min($wns, 0.0)}]]
  lappend figures [format "%s.tns_ps = %.1f" $check $tns]
  lappend figures "$check.failing_endpoints = $failing"
  dict for {where entry} $regions {
    lappend figures [format "%s.endpoint_slack_ps.%s = %.1f" $check $where [dict get $entry worst]]
    lappend figures "$check.failing_endpoints.$where = [dict get $entry failing]"
  }
  dict for {tile entry} $boundary {
    lassign $entry slack crossing_failing from to
    lappend figures [format "%s.boundary_slack_ps.%s = %.1f" $check $tile $slack]
    lappend figures "$check.boundary_failing_endpoints.$tile = $crossing_failing"
    lappend figures "$check.boundary_path.$tile = $from -> $to"
  }
}

# SUMMARY
set summary [open $out/$name.txt.new w]
puts $summary "mode = $mode"
puts $summary "corner = $corner"
puts $summary "checks = [join $checks { }]"
puts $summary "top_netlist = $::env(FLAT_TOP_NETLIST)"
puts $summary "tile_netlist = $::env(FLAT_TILE_NETLIST)"
if {$top_spef eq ""} {
  puts $summary "top_parasitics = none (development run)"
} else {
  puts $summary "top_parasitics = $top_spef"
}
puts $summary "tile_parasitics = $tile_spef"
puts $summary "instances = [join $tiles { }]"
puts $summary [format "clock_mean_arrival_ps = %.1f" $clock_mean]
puts $summary "port_reference_pin = [join $reference_pins { }]"
puts $summary "drivers_without_load = $without_load"
dict for {where entry} $gaps {
  if {$where eq "top" && $top_spef eq ""} {
    puts $summary "unannotated_drivers.top = not examined (development run)"
    puts $summary "partially_annotated_drivers.top = not examined (development run)"
    continue
  }
  puts $summary "unannotated_drivers.$where = [dict get $entry unannotated]"
  puts $summary "partially_annotated_drivers.$where = [dict get $entry partial]"
  puts $summary "annotation_examples.$where = [join [lrange [dict get $entry examples] 0 4] { }]"
}
foreach line $figures {
  puts $summary $line
}
puts $summary "runtime_s = [expr {[clock seconds] - $start_time}]"
close $summary
file rename -force $out/$name.txt.new $out/$name.txt
progress done
