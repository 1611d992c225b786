read_db $::env(BUDGET_ODB)
set block [ord::get_db_block]
set out [open $::env(BUDGET_DUMP) w]
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# OUTLINE AND MACROS
set die [$block getDieArea]
puts $out "D\t[um [$die xMax]]\t[um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "M\t[$inst getName]\t[[$inst getMaster] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
  }
}

# SUPPLY STRAPS
foreach net_name {VDD VSS VDDA} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      puts $out "S\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    }
  }
}

# NETS, THEIR PINS AND GUIDES
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend pins "[um $x],[um $y],[$inst getName]/[[$iterm getMTerm] getName]/[$iterm isOutputSignal]"
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driven [expr {[$bterm getIoType] eq "INPUT"}]
    lappend pins "[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]],PORT/[$bterm getName]/$driven"
  }
  puts $out "N\t[$net getName]\t[$net getSigType]\t[join $pins { }]"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $out "G\t[[$guide getLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
    incr guides
  }
}
close $out
if {$guides == 0} {
  utl::error FLW 996 "no route guides in $::env(BUDGET_ODB); the cut budget needs a global route"
}
utl::info FLW 997 "wrote $guides route guides"
