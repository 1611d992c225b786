set block [ord::get_db_block]
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$die yMin]]
set third [expr {($right - $left) / 3.0}]
set centre [expr {($left + $right) / 2.0}]

# The outer groups stop short of the bank columns, whose macros block M1 to M4
# right down to the core's edge.
set core [$block getCoreArea]
set column [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]] + $::env(MACRO_ROWS_HALO_X)}]
set west_end [expr {[ord::dbu_to_microns [$core xMin]] + $column}]
set east_end [expr {[ord::dbu_to_microns [$core xMax]] - $column}]

# STRAP COLUMNS
# Pins stay off the M5 tracks under the supply straps, so that every pin
# leaves straight into the core on its own layer.
set layer [[ord::get_db_tech] findLayer M5]
set pitch 0.048
set offset 0.012
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      lappend straps [list [expr {[ord::dbu_to_microns [$box xMin]] - $pitch}] \
                           [expr {[ord::dbu_to_microns [$box xMax]] + $pitch}]]
    }
  }
}

set tracks {}
for {set x [expr {ceil(($left - $offset) / $pitch) * $pitch + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend tracks $x
  }
}

# Spread the named pins evenly over the free tracks between two x positions.
proc place_group {names from to} {
  upvar tracks tracks bottom bottom
  set usable {}
  foreach x $tracks {
    if {$x >= $from && $x < $to} {
      lappend usable $x
    }
  }
  set step [expr {double([llength $usable]) / [llength $names]}]
  if {$step < 2} {
    utl::error FLW 901 "[llength $names] pins do not fit between $from and $to um"
  }
  set index [expr {$step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [lindex $usable [expr {int($index)}]] $bottom] \
      -pin_size {0.024 0.24} -force_to_die_boundary
    set index [expr {$index + $step}]
  }
}

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# WEST THIRD
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en scan_mode rst_n seq_start seq_issue seq_phase seq_flush
lappend west {*}[bits seq_slot 0 7]
lappend west cfg_valid {*}[bits cfg_target 0 3] {*}[bits cfg_addr 0 7] {*}[bits cfg_data 0 63]
place_group $west $west_end [expr {$left + $third}]

# MIDDLE THIRD
# Lane 0's gather ports and the banks of half 0 lie west of the clock, lane 1's
# and half 1's east of it, each beside its own bank column.
proc gather_port {port} {
  return [list "gth_req_valid\[$port\]" {*}[bits gth_req_addr [expr {10 * $port}] [expr {10 * $port + 9}]] \
               {*}[bits gth_rsp_data [expr {24 * $port}] [expr {24 * $port + 23}]]]
}
proc serve_port {bank} {
  return [list "srv_req_valid\[$bank\]" {*}[bits srv_req_word [expr {6 * $bank}] [expr {6 * $bank + 5}]] \
               {*}[bits srv_rsp_data [expr {24 * $bank}] [expr {24 * $bank + 23}]]]
}
place_group [concat [gather_port 0] [gather_port 1] [serve_port 0] [serve_port 1]] \
  [expr {$left + $third}] [expr {$centre - 1.0}]
place_group clk [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_group [concat [serve_port 2] [serve_port 3] [gather_port 2] [gather_port 3]] \
  [expr {$centre + 1.0}] [expr {$right - $third}]

# EAST THIRD
set east [list gate_load {*}[bits gate_data 0 127] prb_req_valid {*}[bits prb_req_addr 0 8] \
               {*}[bits prb_rsp_data 0 23] sts_sched_error]
place_group $east [expr {$right - $third}] $east_end

# The flow's pin placer leaves placed pins alone, so every signal pin must
# have its place here.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "pin [$bterm getName] has no place on the spine edge"
  }
}
