# SPINE BAND
# No signal of the tile runs on M5 in the band along the spine edge, which
# the top's crossbar nets use to climb onto M6 (tile_band.tcl). The pins and
# the supply straps keep their margin, so the band's blockage leaves them
# reachable.
source [file join [file dirname [info script]] .. lim_top tile_band.tcl]
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set rects [tile_m5_free_of_pins $block 0.0 $tile_spine_band $tile_pin_access $tile_clock_column]
foreach rect $rects {
  odb::dbObstruction_create $block $m5 {*}[lmap value $rect {ord::microns_to_dbu $value}]
}
if {[llength $rects] < 2} {
  utl::error FLW 984 "the spine band blockage has [llength $rects] rectangles; the tile's pins were not found"
}
utl::info FLW 985 "M5 blocked for the tile's signals in [llength $rects] rectangles below y = $tile_spine_band um"
