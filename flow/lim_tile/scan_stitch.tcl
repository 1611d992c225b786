set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)

# CHAIN ORDER BY LOCATION
# The scan flops are cut into one vertical stripe a chain, west to east, with
# equal counts. A chain climbs the west half of its stripe and comes back down
# the east half, so that it starts and ends at the spine edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  lappend order [lmap flop [concat $up $down] { lindex $flop 0 }]
}

# STITCHING
# The scan flop has only QN, so the chain inverts at every flop.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return [$pin getNet]
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]

  # Chain input, through a port buffer like every other input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  $input setLocation {*}[[lindex $flops 0] getLocation]
  $input setPlacementStatus PLACED
  [$input findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm Y] connect $net
  [[lindex $flops 0] findITerm SI] connect $net

  for {set index 1} {$index < [llength $flops]} {incr index} {
    [[lindex $flops $index] findITerm SI] connect [output_net [lindex $flops [expr {$index - 1}]]]
  }

  # Chain output, through a port buffer. The RTL ties scan_out low, so its
  # driver goes, and later the tie cells left without a load.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set output [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  $output setLocation {*}[[lindex $flops end] getLocation]
  $output setPlacementStatus PLACED
  [$output findITerm A] connect [output_net [lindex $flops end]]
  [$output findITerm Y] connect $net
  utl::info FLW 921 "chain $chain: [llength $flops] flops"
}

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
