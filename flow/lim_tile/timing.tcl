# One corner a session, so that every figure is that corner's own.
set ::env(CORNERS) $::env(TILE_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TILE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # Clock nets on M5, as the tree was built
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(TILE_SDC)

# SLACK
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pin} -digits 1

# CLOCK
# Latency is the mean of early and late arrival at each register, as the port
# budgets count it. Port registers are those that an input or output port
# other than the clock and scan ports reaches.
if {$::clock_tree_built} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set port_flops {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_flops [get_name [get_cells -of_objects $pin]] 1
  }
  # get_fanin crashes here, so outputs are traced back through their
  # buffers and inverters by hand.
  foreach port $outputs {
    set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set port_flops [$inst getName] 1
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  set all {}
  set port {}
  set ranked {}
  dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    if {[dict exists $port_flops [get_name [$pin instance]]]} {
      lappend port $time
      lappend ranked [list $time [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "clock latency: %d registers, mean %.1f ps, min %.1f, max %.1f" [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts [format "port registers: %d, from %+.1f to %+.1f ps about the mean" [llength $port] \
    [expr {[tcl::mathfunc::min {*}$port] - $mean}] [expr {[tcl::mathfunc::max {*}$port] - $mean}]]
  set ranked [lsort -real -index 0 $ranked]
  foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-4 end]] {
    puts [format "  %-60s %+6.1f ps" [lindex $entry 1] [expr {[lindex $entry 0] - $mean}]]
  }
  foreach pin [get_pins -hierarchical */u_macro/*clk] {
    puts [format "memory clock %-50s %+6.1f ps" [get_full_name $pin] \
      [expr {[get_property $pin arrival_max_rise] - $mean}]]
  }
  set slew 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "clock pin slew: at most %.1f ps" $slew]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# CELLS
set counts [dict create L 0 R 0 SL 0]
set flops 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
    continue
  }
  dict incr counts $threshold
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {threshold count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
puts "logic cells $total, flops $flops, hold buffers $hold_buffers"
report_design_area
