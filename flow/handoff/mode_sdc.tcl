# The committed SDC sources the sign-off's port budget helper, which the chip
# team does not have. Each mode is read here on the routed layout at the slow
# corner and written out again with the budgets resolved to a reference pin.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_OUT)

# SUPPLY NETLIST
if {[info exists ::env(HANDOFF_PG_NETLIST)]} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
}
