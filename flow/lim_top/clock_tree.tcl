# TREE WIRES
# The platform's clock wire estimate is 51 ohm/um. The top's tree is routed
# on M4 to M7, where M5 has 19 and M6 12, so the builder sizes for M5.
set_wire_rc -clock -layer M5

# TILE CLOCK PINS
# Left on the clock net, the tiles go on the builder's macro tree, which is
# balanced against its own estimate of the register tree. Wire buffers and
# legalization after that left the tiles' port registers 40 to 80 ps ahead of
# their stations. The tile clock pins are taken off the net here and get a
# trunk of their own once the tree is built (clock_repair.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cut 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    $iterm disconnect
    incr cut
  }
}
if {$cut != 4} {
  utl::error FLW 963 "$cut tile clock pins found on [$clock_net getName], not 4"
}
utl::info FLW 964 "tile clock pins taken off [$clock_net getName] for the tree"

# WEST CLOCK FEED
# The builder puts its branch points where the sinks balance, which falls
# over the tiles, and legalization moved them all into the channel. The
# north-west block was then fed by a 130 um wire through a buffer of its own
# and clocked 200 ps after the spine. Its sinks get a feed buffer at their
# own centre here, so that the builder grows them a local tree and balances
# it against the rest as a branch. The feed is a BUFx16f, because the builder
# skips a net that already holds a buffer of its own list.
# Only sinks above the PHY belong to the block. Taken with the few below the
# PHY as well, the feed's tree ran 200 um down and back up the west edge,
# and its registers came 210 ps after the frame buffers' gated branch at FF.
set column_right [[$block findInst u_tile_nw] getBBox]
set column_right [$column_right xMin]
set block_bottom [[[$block findInst u_phy] getBBox] yMax]
set west_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $column_right && $y > $block_bottom} {
    lappend west_sinks $iterm
  }
}
set west_x [expr {round([tcl::mathop::+ {*}[lmap iterm $west_sinks {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $west_sinks]))}]
set west_y [expr {round([tcl::mathop::+ {*}[lmap iterm $west_sinks {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $west_sinks]))}]
set west_net [odb::dbNet_create $block west_clock]
$west_net setSigType CLOCK
foreach iterm $west_sinks {
  $iterm disconnect
  $iterm connect $west_net
}
set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] west_clock_feed]
$feed setLocation $west_x $west_y
$feed setPlacementStatus PLACED
[$feed findITerm A] connect $clock_net
[$feed findITerm Y] connect $west_net
utl::info FLW 967 [format "west clock feed at (%.1f, %.1f) um drives %d sinks" \
  [ord::dbu_to_microns $west_x] [ord::dbu_to_microns $west_y] [llength $west_sinks]]

# LEGALIZING THE TREE
# The flow legalizes the new tree within the legalizer's default range of
# 27 um, and delay buffers that the builder drops over the north-west tile lie
# further than that from a row. Every legalization in this stage is given the
# placement's range instead.
rename ::detailed_placement ::flow_detailed_placement
proc ::detailed_placement {args} {
  ::flow_detailed_placement -max_displacement $::env(TOP_REPAIR_DISPLACEMENT) {*}$args
}
