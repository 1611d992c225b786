set level $::env(CHECK_LEVEL)
set name $::env(CHECK_NAME)
set corners $::env(CHECK_CORNERS)
set failures 0

proc fail {text} {
  puts "CHECK $::name FAIL: $text"
  incr ::failures
}

proc need {file} {
  if {![file readable $file] || [file size $file] == 0} {
    puts "CHECK $::name FAIL: missing or empty view $file"
    exit 1
  }
  return $file
}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner [need $lib]
  }
}

# NETLIST
read_verilog [need $::env(CHECK_NETLIST)]
link_design $level

# A cell without Liberty cuts every path through it. Only the kit's taps,
# fillers and decaps, which carry no signal, may lack one.
set masters {}
foreach instance [sta::network_leaf_instances] {
  dict incr masters [[$instance cell] name]
}
foreach master [dict keys $masters] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    fail "no Liberty for $master ([dict get $masters $master] instances)"
  }
}

# PARASITICS
# Every corner's SPEF is read into its own corner under its own name, so that
# the annotation of each is reported apart.
set with_parasitics 0
foreach corner $corners {
  if {[info exists ::env(CHECK_SPEF_$corner)]} {
    read_spef -name $corner -corner $corner [need $::env(CHECK_SPEF_$corner)]
    set with_parasitics 1
  }
}

# CONSTRAINTS
read_sdc [need $::env(CHECK_SDC)]
if {![llength [all_clocks]]} {
  fail "the SDC defines no clock"
}

# ANNOTATION
# A driver whose net has no load has nothing to annotate, so it is left out.
proc has_load {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set port [get_ports -quiet $pin_name]
    if {![llength $port]} {
      fail "unannotated driver $pin_name is neither a pin nor a port"
      return 1
    }
    set pin [sta::get_port_pin $port]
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

if {$with_parasitics} {
  foreach corner $corners {
    set report $::env(CHECK_OUT)/${name}_${corner}_annotation.rpt
    report_parasitic_annotation -name $corner -report_unannotated > $report
    set stream [open $report]
    set section none
    set unannotated {}
    set partial {}
    set counts {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line - count]} {
        set section unannotated
        dict set counts unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line - count]} {
        set section partial
        dict set counts partial $count
      } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line - driver]} {
        if {[has_load $driver]} {
          lappend unannotated $driver
        }
      } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line - driver]} {
        lappend partial $driver
      } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
      } else {
        fail "unreadable line in $report: $line"
      }
    }
    close $stream
    if {[dict size $counts] != 2} {
      fail "no driver counts in $report"
      continue
    }
    if {[llength $unannotated]} {
      fail "$corner: [llength $unannotated] loaded nets without parasitics, e.g. [lrange $unannotated 0 4]"
    }
    if {[llength $partial]} {
      fail "$corner: [llength $partial] nets with partial parasitics, e.g. [lrange $partial 0 4]"
    }
    puts "CHECK $name $corner: [dict get $counts unannotated] drivers without parasitics,\
      [llength $unannotated] of them with a load"
  }
}

if {$failures} {
  exit 1
}
puts "CHECK $name read to the end"
