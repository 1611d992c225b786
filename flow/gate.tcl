# Gate of the flow at placement: fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set faults 0

proc fault {message} {
  global faults
  incr faults
  puts "GATE FAIL $message"
}

# CONSTRAINTS
# Every warning of the SDC reader is a fault, since one that matches nothing
# prints one and is otherwise silently dropped.
sta::redirect_string_begin
foreach sdc $::env(GATE_SDC) {
  read_sdc $sdc
}
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {^\[?(Warning|WARNING|Error|ERROR)} $line]} {
    fault "sdc: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
  foreach line [split $setup_messages "\n"] {
    fault "check_setup: $line"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault "no macro found"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fault "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# PLACEMENT
sta::redirect_string_begin
set placement_status [catch {check_placement -verbose} placement_error]
set placement_messages [sta::redirect_string_end]
if {$placement_status} {
  fault "check_placement: $placement_error"
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fault "[$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open_supplies > 10} {
  fault "[expr {$open_supplies - 10}] more unconnected supply pins"
}

puts "gate: [llength $macros] macros, [llength [$block getInsts]] instances, $faults faults"
if {$faults > 0} {
  exit 1
}
