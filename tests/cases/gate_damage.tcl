read_db $::env(GATE_ODB)
set block [ord::get_db_block]

# One macro moved past the core's east edge
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setPlacementStatus PLACED
$macro setLocation [[$block getDieArea] xMax] [[$block getDieArea] yMin]
$macro setPlacementStatus FIRM

# One cell's ground pin cut off
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}

write_db $::env(GATE_BAD_ODB)
