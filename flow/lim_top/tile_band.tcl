# The band along each long edge of a tile in which the top's router reads the
# tile's own M5 obstructions; over the rest of the tile a routing blockage of
# the top stands in for them (tile_abstract.tcl, floorplan.tcl). It holds the
# signal pins (0.312 um deep) and the ends of the supply straps (0.999 um).
set tile_m5_band 1.0

# The tile routes no signal on M5 within this distance of its spine edge, and
# leaves that M5 to the top. The crossbar's spine nets climb there onto the M6
# over the tile, which M7 alone could not serve: the global route of run 24
# used 255 to 301 of the 274 free M7 tracks in every 20 um of x between 120
# and 200 um across both tile edges. The band gives the climbs M5 as well.
set tile_spine_band 20.0

# The tile's router reaches a signal pin through an M5 landing that stands up
# to 0.08 um above the pin (seen as shorts with a blockage that ended
# 0.072 um above it), so a pin keeps its M5 up to this height.
set tile_pin_access 0.6

# The clock pin keeps M5 through the whole band, this far to each side of the
# pin. Without it the tile's memory clock trunk left the pin on M3 under the
# band, and at sign-off of run 32 the slow corner read 0.3246 ns and
# 0.3244 ns of slew at two trunk buffers (memory_clock_buffer_8/A and _9/A)
# against 0.32 ns, in func and shift.
set tile_clock_column 1.5

# M5 over the tile with room left for each pin, signal and supply alike, as
# rectangles from y_low to y_high in the tile's own frame. A signal pin's room
# reaches up to access, and the clock pin's, widened by column on each side,
# up to y_high when column is above zero. The margin is the kit's M5 spacing
# to a shape wider than 0.025 um.
proc tile_m5_free_of_pins {block y_low y_high {access 0.0} {column 0.0}} {
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set margin 0.072
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          utl::error FLW 951 "tile pin [$bterm getName] is on [[$box getTechLayer] getName], not M5"
        }
        set top [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]
        set side $margin
        if {[$bterm getSigType] ni {POWER GROUND}} {
          set top [expr {max($top, $access)}]
        }
        if {[$bterm getName] eq "clk" && $column > 0.0} {
          set top $y_high
          set side [expr {$margin + $column}]
        }
        lappend holes [list [expr {max(0.0, [ord::dbu_to_microns [$box xMin]] - $side)}] \
                            [expr {min($width, [ord::dbu_to_microns [$box xMax]] + $side)}] \
                            [expr {max($y_low, [ord::dbu_to_microns [$box yMin]] - $margin)}] \
                            [expr {min($y_high, $top)}]]
      }
    }
  }

  # A VDD strap and its VSS neighbour share one hole.
  set merged {}
  foreach hole [lsort -real -index 0 $holes] {
    lassign [lindex $merged end] left right bottom top
    if {[llength $merged] && [lindex $hole 0] < $right} {
      lset merged end [list $left [expr {max($right, [lindex $hole 1])}] \
                            [expr {min($bottom, [lindex $hole 2])}] [expr {max($top, [lindex $hole 3])}]]
    } else {
      lappend merged $hole
    }
  }

  set rects {}
  set x 0.0
  foreach hole $merged {
    lassign $hole left right bottom top
    if {$bottom >= $y_high || $top <= $y_low} {
      continue
    }
    if {$left > $x} {
      lappend rects [list $x $y_low $left $y_high]
    }
    if {$bottom > $y_low} {
      lappend rects [list $left $y_low $right $bottom]
    }
    if {$top < $y_high} {
      lappend rects [list $left $top $right $y_high]
    }
    set x $right
  }
  if {$x < $width} {
    lappend rects [list $x $y_low $width $y_high]
  }
  return $rects
}

# Room above each signal pin where the tile may land its own M5, which the
# top's router must treat as taken: up to access, and for the clock pin,
# widened by column on each side, up to band. The clock column leaves out
# the supply pins it spans, with their margin, so that no obstruction covers
# a pin of the tile.
proc tile_pin_access_rects {block access {column 0.0} {band 0.0}} {
  set margin 0.072
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supplies [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
                               [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
                               [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set rects {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set side $margin
    set top $access
    set clock [expr {[$bterm getName] eq "clk" && $column > 0.0}]
    if {$clock} {
      set side [expr {$margin + $column}]
      set top $band
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set bottom [ord::dbu_to_microns [$box yMax]]
        set pieces [list [list [expr {[ord::dbu_to_microns [$box xMin]] - $side}] \
                               [expr {[ord::dbu_to_microns [$box xMax]] + $side}]]]
        if {$clock} {
          foreach supply [lsort -real -index 0 $supplies] {
            lassign $supply s_left s_right s_bottom s_top
            if {$s_top <= $bottom || $s_bottom >= $top} {
              continue
            }
            set kept {}
            foreach piece $pieces {
              lassign $piece left right
              if {$s_right <= $left || $s_left >= $right} {
                lappend kept $piece
                continue
              }
              if {$s_left > $left} {
                lappend kept [list $left $s_left]
              }
              if {$s_right < $right} {
                lappend kept [list $s_right $right]
              }
            }
            set pieces $kept
          }
        }
        foreach piece $pieces {
          lassign $piece left right
          lappend rects [list $left $bottom $right $top]
        }
      }
    }
  }
  return $rects
}
