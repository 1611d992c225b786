# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which hides hold misses at the top.
set ::env(CORNERS) $::env(TILE_VIEW_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The flow's mode, with scan_en free, so that the views hold the shift arcs
# as well as the functional ones.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(TILE_VIEWS)
write_timing_model -library_name lim_tile_$::env(TILE_VIEW_NAME) \
  $::env(TILE_VIEWS)/lim_tile_$::env(TILE_VIEW_NAME).lib
if {$::env(TILE_VIEW_CORNER) eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/lim_tile.lef
}
