# Hook before synthesis (SYNTH_CANONICALIZE_TCL): keeps two register groups
# as the RTL writes them, so that the sign-off comparison of the final
# netlist with the RTL can pair them. Each selection must match.
proc keep_selection {what selection} {
  set found [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$found eq ""} {
    error "synth_keep.tcl: $what ($selection) matches nothing"
  }
}

# LINK STATE MACHINE
# Yosys re-encodes the link receiver's two-bit frame state as one-hot
# (u_link_rx.state[0] to [3]). The comparison then found 1,089 registers
# whose next state differed, all reading that state: the CRC, the FIFO's
# write side and its entries. The state keeps the RTL's encoding here.
keep_selection "link frame state" {lim_link_rx*/w:state}
setattr -set fsm_encoding {"none"} {lim_link_rx*/w:state}

# CONFIGURATION TARGET
# The configuration target and the engine's copy of it are loaded from the
# same value, and synthesis merged them into one register. The comparison
# then found the tiles' cfg_target pins driven by a register that the RTL
# does not give them. Both registers are kept.
foreach wire {cfg_target engine_target} {
  keep_selection "link core register $wire" "lim_link_core*/w:$wire %ci1 c:* %i"
  setattr -set keep 1 lim_link_core*/w:$wire %ci1 c:* %i
}

# CROSSBAR SERVED SELECT
# Each station's served_select is an array of four 16-bit words, which the
# front end reads as a memory. In run 33 synthesis gave station 3's four
# words one 64-bit write port and mapped them to one register,
# served_select[0][0] to [63], while stations 0 to 2 kept a register a word
# (served_select[i][j]). The comparison with the RTL then found 48
# registers of the RTL without a partner and 73 whose next states differed.
# The four memories are mapped to a register a word here, before the
# memory passes can join their write ports.
keep_selection "crossbar served_select memories" {lim_xbar*/m:*served_select}
memory_collect lim_xbar*/m:*served_select
memory_map {lim_xbar*/t:$mem_v2}

# TILE RESETS
# The four tile reset registers load the same value, and synthesis merged
# them into one, which left three tiles' rst_n pins driven by a register
# that the RTL does not give them (run 33). In a trial synthesis a keep on
# the 4-bit register did not stop the merge of its bits, so it is split
# into bit registers here and each is kept.
keep_selection "tile reset registers" {lim_reset*/w:tile_reset_n %ci1 c:* %i}
simplemap lim_reset*/w:tile_reset_n %ci1 c:* %i
setattr -set keep 1 lim_reset*/w:tile_reset_n %ci1 c:* %i
