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

  # A VDD strap and its VSS neighbour share one hole. Holes join by x alone,
  # so the holes of the pins at both long edges, which overlap in x over the
  # bus pin rows, join into columns open over the whole range: in the
  # tile's band blockage of run 59, x 39.5 to 81.8 and 82.8 to 108.6 um, where
  # the tile routed 3,080 M5 shapes of its own. With the holes clipped to the
  # range first, the tile's global route ended with an overflow of 377, 282
  # of it on M5 (run 64), so the tile keeps this blockage, and the abstract
  # names the tile's own M5 shapes in the band (tile_band_m5_shapes).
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

# The tile's own M5 in the band along its spine edge, which the band blockage
# above does not keep free: every M5 shape of a signal or clock net below
# band, wire and via landing alike, as rectangles in um, each end lengthened
# by the kit's M5 end-to-end spacing (M5.S.2, 0.040 um), and shapes on one
# track that touch joined into one. The top's router cannot see the tile's
# wires, so without them it drew M5 against them: six M5.S.2 markers and
# shorts between the tiles' port nets in run 59.
proc tile_band_m5_shapes {block band} {
  set m5 [[ord::get_db_tech] findLayer M5]
  set band_dbu [ord::microns_to_dbu $band]
  set end_space [ord::microns_to_dbu 0.040]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set by_track [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          lassign [$shape getViaXY] via_x via_y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m5} {
              lappend boxes [list [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
                                  [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m5} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$y1 >= $band_dbu} {
            continue
          }
          dict lappend by_track "$x1 $x2" [list [expr {max(0, $y1 - $end_space)}] [expr {$y2 + $end_space}]]
        }
      }
    }
  }
  # A shape over or beside a signal pin stops at the pin's top, so that the
  # pin keeps the access that tile_pin_access_rects leaves it from the spine.
  set pins {}
  set margin [ord::microns_to_dbu 0.072]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$box yMin] [$box yMax]]
      }
    }
  }
  set spans_kept [dict create]
  dict for {track spans} $by_track {
    lassign $track x1 x2
    set kept {}
    foreach span $spans {
      lassign $span y1 y2
      foreach pin $pins {
        lassign $pin p_x1 p_x2 p_y1 p_y2
        if {$x1 < $p_x2 && $x2 > $p_x1 && $y1 < $p_y2 && $y2 > $p_y1} {
          set y1 [expr {max($y1, $p_y2)}]
        }
      }
      if {$y2 > $y1} {
        lappend kept [list $y1 $y2]
      }
    }
    dict set spans_kept $track $kept
  }
  set by_track $spans_kept

  set rects {}
  dict for {track spans} $by_track {
    lassign $track x1 x2
    set low ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$low ne "" && $y1 <= $high} {
        set high [expr {max($high, $y2)}]
        continue
      }
      if {$low ne ""} {
        lappend rects [lmap value [list $x1 $low $x2 $high] {ord::dbu_to_microns $value}]
      }
      set low $y1
      set high $y2
    }
    if {$low ne ""} {
      lappend rects [lmap value [list $x1 $low $x2 $high] {ord::dbu_to_microns $value}]
    }
  }
  return $rects
}
