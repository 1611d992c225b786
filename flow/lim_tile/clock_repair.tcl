set block [ord::get_db_block]

# TREE ARRIVALS
# The mean late arrival at the register clock pins, as the tree was built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# MEMORY CLOCK BUFFERS
# Each memory gets a tree buffer of its own beside its clock pins. All of
# them hang on one memory trunk fed from the clock port, so that their load
# delays every register alike and skews none. Hung on a leaf net itself, the
# memories saw 550 ps of slew and a clock 240 ps late. Behind a buffer on the
# nearest leaf net they came 70 to 115 ps late, and fed from trunk nets of
# the register tree they held some port registers back by 40 ps.
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set clock_port [$block findBTerm clk]
set trunk [odb::dbNet_create $block memory_clock_trunk]
$trunk setSigType CLOCK
set pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set memory_master [[$inst getMaster] getName]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet */$memory_master/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend clock_pins $iterm
    }
  }
  if {![llength $clock_pins]} {
    continue
  }

  # The buffer starts against the memory, level with its first clock pin on
  # the side that the pins face, and is legalized into the rows below.
  set box [[lindex $clock_pins 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$inst getBBox]
  if {$px - [$outline xMin] < [$outline xMax] - $px} {
    set bx [expr {[$outline xMin] - [$master getWidth]}]
  } else {
    set bx [expr {[$outline xMax]}]
  }

  set index [llength $pins]
  set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $trunk
  set net [odb::dbNet_create $block "memory_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  lappend pins [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
}
if {![llength $pins]} {
  utl::error FLW 952 "no memory clock pin was left to join to the tree"
}

# MEMORY TRUNK
# The trunk starts at the clock pin. Buffers are added at its head, as the
# tree builder's own delay buffers are, until the memories' mean arrival
# comes within 12 ps (about half a buffer) of the registers' mean.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set head_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set head_y [expr {[$pin_box yMax] + [ord::microns_to_dbu 2.0]}]
set head [odb::dbInst_create $block $master memory_clock_head_0]
$head setLocation $head_x $head_y
$head setPlacementStatus PLACED
[$head findITerm Y] connect $trunk
[$head findITerm A] connect [$clock_port getNet]
for {set count 1} {$count <= 8} {incr count} {
  estimate_parasitics -placement
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 951 [format "memory trunk of %d buffers: memory clocks from %+.1f to %+.1f ps about the registers' mean" \
    $count [expr {[tcl::mathfunc::min {*}$arrivals] - $target}] [expr {[tcl::mathfunc::max {*}$arrivals] - $target}]]
  if {$mean > $target - 12.0} {
    break
  }
  set input [$head findITerm A]
  $input disconnect
  set net [odb::dbNet_create $block "memory_clock_feed_$count"]
  $net setSigType CLOCK
  $input connect $net
  set head [odb::dbInst_create $block $master "memory_clock_head_$count"]
  $head setLocation $head_x $head_y
  $head setPlacementStatus PLACED
  [$head findITerm Y] connect $net
  [$head findITerm A] connect [$clock_port getNet]
}
global_connect

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
