# Parasitics of the routed top for the ECO, in a session of its own that
# writes no database. extract_parasitics re-encodes the wires it measures
# (odb orderWires), and that is not known to keep their shapes, so the ECO
# reads the SPEF into a database that no extraction has touched; the flow's
# final report likewise writes its database before it extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_route.sdc
source [file join [file dirname [info script]] final_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_0_eco_start.spef
