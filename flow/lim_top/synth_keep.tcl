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
