# VDDA PINS
# pdngen makes pins only of the core grid's straps, so the VDDA straps over
# the PHY become the block's VDDA pins here.
set block [ord::get_db_block]
set net [$block findNet VDDA]
set bterm [odb::dbBTerm_create $net VDDA]
$bterm setIoType INOUT
$bterm setSigType POWER
set pin [odb::dbBPin_create $bterm]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
$pin setPlacementStatus FIRM
puts "VDDA pins: [llength [$pin getBoxes]] straps"
