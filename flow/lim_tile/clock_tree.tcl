# TREE WIRES
# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M4
# and M5, and M5 has 19, so the builder sizes for M5.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own that
# arrives well before the registers, which costs hold buffers on every memory
# input. Their clock pins are cut from the clock net here. Once the tree is
# built they get a trunk of their own, delayed to the registers' mean
# arrival (clock_repair.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set cut 0
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    $iterm disconnect
    incr cut
  }
}
utl::info FLW 950 "$cut memory clock pins taken off [$clock_net getName] for the tree"
