# The band along each long edge of a tile in which the top's router reads the
# tile's own M5 obstructions; over the rest of the tile a routing blockage of
# the top stands in for them (tile_abstract.tcl, floorplan.tcl). It holds the
# signal pins (0.312 um deep) and the ends of the supply straps (0.999 um).
set tile_m5_band 1.0
