# Trial of run 34, not part of the flow: applied by hand to a copy of
# 4_cts.odb (read_db, source this file, write_db) before the global route.
# M6 STRAPS CLEARED BESIDE THE SPINE
# The crossbar's spine nets climb onto the M6 over the tiles in the band next
# to each spine edge, where the top's M6 straps and their via arrays to the
# tiles' M5 straps and to M7 take a fifth of the tracks. The straps whose
# whole width lies within TOP_STRAP_BAND um of a spine edge, over the tiles,
# are removed here with their V5 and V6 vias. The spine's own straps stay,
# and the tiles' M5 straps keep the M6 straps further out.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set band [ord::microns_to_dbu $::env(TOP_STRAP_BAND)]
set m6 [$tech findLayer M6]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lim_tile"} {
    lappend tiles [$inst getBBox]
  }
}
if {[llength $tiles] != 4} {
  utl::error FLW 946 "expected four tiles, found [llength $tiles]"
}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach box $tiles {
  if {[$box yMin] == 0} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set windows [list [list [expr {$spine_bottom - $band}] $spine_bottom] [list $spine_top [expr {$spine_top + $band}]]]

proc in_windows {low high} {
  foreach window $::windows {
    lassign $window bottom top
    if {$low >= $bottom && $high <= $top} {
      return 1
    }
  }
  return 0
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed_straps 0
set removed_vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {![in_windows [$box yMin] [$box yMax]]} {
        continue
      }
      if {[$box isVia]} {
        lassign [via_layers $box] bottom top
        if {$bottom eq "M6" || $top eq "M6"} {
          lappend doomed $box
          incr removed_vias
        }
      } elseif {[$box getTechLayer] eq $m6} {
        lappend doomed $box
        incr removed_straps
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
if {$removed_straps == 0} {
  utl::error FLW 947 "no M6 strap lies within $::env(TOP_STRAP_BAND) um of the spine"
}
utl::info FLW 948 [format "M6 straps within %s um of the spine removed: %d straps, %d V5 and V6 vias (spine %.3f to %.3f um)" \
  $::env(TOP_STRAP_BAND) $removed_straps $removed_vias [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top]]
