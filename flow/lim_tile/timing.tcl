# One corner a session, so that every figure is that corner's own.
set ::env(CORNERS) $::env(TILE_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SLACK
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap input_pin} -digits 1

# CELLS
set counts [dict create L 0 R 0 SL 0]
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
    continue
  }
  dict incr counts $threshold
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {threshold count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
puts "logic cells $total, flops $flops"
report_design_area
