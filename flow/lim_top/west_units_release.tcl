set block [ord::get_db_block]

# The west units were held for the crossbar's placement. They are legalized
# with the rest.
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock] \
      && [regexp {^(u_link_|u_seq/|u_reset/)} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 941 "released $released west cells"

source [file join [file dirname [info script]] scan_stitch.tcl]
