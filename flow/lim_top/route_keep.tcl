# With TOP_KEEP_UNROUTED=1 on make's command line, a detailed route that
# leaves nets unrouted still writes its database and ends the session as
# done, so that a first full pass reaches GDS and sign-off, whose layout
# checks then count the opens and shorts. Without it the flow stops on
# unrouted nets as it always does.
if {[info exists ::env(TOP_KEEP_UNROUTED)] && $::env(TOP_KEEP_UNROUTED) == 1 && ![design_is_routed]} {
  utl::warn FLW 995 "detailed route left nets unrouted; the database is kept as it stands (TOP_KEEP_UNROUTED=1)"
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
