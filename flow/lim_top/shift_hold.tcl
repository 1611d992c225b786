# SHIFT-MODE HOLD
# The flow times the functional mode only. There link_clk follows the PHY's
# rx_clk, and the paths between it and clk are crossings with no hold check.
# In scan shift link_clk is clk through the scan clock mux, so those paths
# are timed for hold across the link and clk trees: at sign-off of run 23
# the link FIFO's entries into read_data missed hold by up to 141.3 ps at FF,
# with no repair ever having seen them. This stage reads the built tree with
# the shift constraints alone, in a session of its own, repairs hold there
# and hands the database on; the later stages read the functional SDC again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
if {[get_property [get_clocks clk] period] < 1000.0} {
  utl::error FLW 940 "the SDC read here is not the shift mode's: clk has a period under 1 ns"
}
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc hold_figures {when} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set worst 0.0
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  utl::info FLW 941 [format "shift hold %s: %d endpoints below zero, worst %.1f ps" $when [llength $paths] $worst]
}
hold_figures "before repair"

# The same margin and buffer ceiling as the functional repair after the tree.
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
hold_figures "after repair"
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
