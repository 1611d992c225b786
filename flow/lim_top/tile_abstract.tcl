# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set view_corner $::env(TILE_CORNER)
set out $::env(TILE_ABSTRACT_DIR)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ABSTRACT_ODB)

# TILE CONSTRAINTS WITHOUT A CLOCK DRIVER
# write_timing_model adds the clock port's driving cell to every arc (about
# 25 ps here), which the top's own tree then counts a second time. The tile's
# SDC is read with clk left out of every set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports [lindex $args end]
  set kept [lsearch -all -inline -exact -not $ports [get_ports clk]]
  if {[llength $kept] != [llength $ports]} {
    incr ::clock_drivers_dropped
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set clock_drivers_dropped 0
read_sdc $::env(TILE_ABSTRACT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$clock_drivers_dropped == 0} {
  utl::error FLW 950 "the tile's SDC sets no driving cell on clk, so this filter no longer matches it"
}

# PARASITICS
# The routed tile brings its own SPEF, and its clock tree its latency. The
# placed tile has neither, so its wires are estimated and its clock ideal.
set spef [file join [file dirname $::env(TILE_ABSTRACT_ODB)] lim_tile.spef]
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# TIMING VIEW
# The model counts source latency into its arcs, so it is zero here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lim_tile_$view_corner $out/lim_tile_$view_corner.lib

# LEF
# Written once, from the slow session.
if {$view_corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out/lim_tile.lef

# OBSTRUCTIONS
# The abstract's own blockages stop at the core's edge and cover the M5 pins,
# and they leave out whatever layer is still empty before routing. They are
# replaced by M1 to M4 over the whole tile, and M5 over the whole tile but
# for a margin around every pin, signal and supply alike, and for the band
# along the spine edge that the tile leaves to the top (tile_band.tcl).
source [file join [file dirname [info script]] tile_band.tcl]
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set obstructions [tile_m5_free_of_pins $block $tile_spine_band $height]
lappend obstructions {*}[tile_pin_access_rects $block $tile_pin_access $tile_clock_column $tile_spine_band]
set band_shapes [tile_band_m5_shapes $block $tile_spine_band]
lappend obstructions {*}$band_shapes
utl::info FLW 1004 "tile LEF: [llength $band_shapes] M5 obstructions over the tile's own wires in the ${tile_spine_band} um spine band"
set holes [llength [$block getBTerms]]

set text "  OBS\n"
foreach layer {M1 M2 M3 M4} {
  append text [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;\n" $layer $width $height]
}
append text "    LAYER M5 ;\n"
foreach rect $obstructions {
  append text [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$rect]
}
append text "  END\nEND lim_tile"

set file [open $out/lim_tile.lef]
set lef [read $file]
close $file
# The top places the tile mirrored (MX, MY and R180), which a LEF reader
# allows only with a symmetry in X and Y; the writer gives none.
if {![regexp {\n  SYMMETRY } $lef]} {
  if {![regsub {(\n  SIZE [^\n]*;\n)} $lef "\\1  SYMMETRY X Y ;\n" lef]} {
    utl::error FLW 999 "no SIZE statement in the written LEF"
  }
}
if {![regsub {  OBS\n.*?\n  END\nEND lim_tile} $lef $text lef]} {
  utl::error FLW 953 "no obstruction section in the written LEF"
}
set file [open $out/lim_tile.lef w]
puts -nonewline $file $lef
close $file
utl::info FLW 954 "tile LEF: $holes pins, [llength $obstructions] M5 obstructions"

# ROUTING VIEW
# The global router halves M6 over every M5 obstruction of a macro that is
# more than one gcell wide and tall, keeping room for the fat vias that pins
# under it would need. The tile takes no via inside, and the halving cost the
# spine buses half of the M6 over the tile's bank columns, where the M5
# obstructions run between supply straps 1.5 um apart. The top's flow reads
# this view, which keeps the M5 obstructions only in the band along the two
# long edges (along the spine edge, the pins' access and the clock column
# through the spine band); the top's floorplan blocks M5 over the rest of each tile with a
# routing blockage of its own, which the router honours without the halving.
# This LEF stays the tile's view for sign-off.
set route_text "  OBS\n"
foreach layer {M1 M2 M3 M4} {
  append route_text [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;\n" $layer $width $height]
}
append route_text "    LAYER M5 ;\n"
set kept 0
foreach rect $obstructions {
  lassign $rect x1 y1 x2 y2
  foreach {low high} [list $y1 [expr {min($y2, max($tile_m5_band, $tile_spine_band))}] [expr {max($y1, $height - $tile_m5_band)}] $y2] {
    if {$high > $low} {
      append route_text [format "      RECT %.3f %.3f %.3f %.3f ;\n" $x1 $low $x2 $high]
      incr kept
    }
  }
}
append route_text "  END\nEND lim_tile"
if {![regsub {  OBS\n.*?\n  END\nEND lim_tile} $lef $route_text route_lef]} {
  utl::error FLW 955 "no obstruction section in the tile LEF for the routing view"
}
set file [open $out/lim_tile_route.lef w]
puts -nonewline $file $route_lef
close $file
utl::info FLW 956 "tile routing view: $kept M5 obstructions in the ${tile_spine_band} um spine band and the ${tile_m5_band} um far band"
