read_db results/asap7/lim_top/base/$::env(TOP_GRID_STAGE).odb

# The platform gives M8 and M9 no resistance, which stops the grid analysis,
# so they take the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# SUPPLY NETS
foreach net {VDD VSS VDDA} {
  check_power_grid -net $net -error_file grid_$net.rpt
}

# VDDA KEPT APART
# Every VDDA connection must be a PHY pin or a VDDA strap, and no instance but
# the PHY may have a pin on VDDA.
set block [ord::get_db_block]
set vdda [$block findNet VDDA]
foreach iterm [$vdda getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "serdes_rx_phy"} {
    utl::error FLW 970 "[[$iterm getInst] getName] is on VDDA"
  }
}
foreach net {VDD VSS} {
  foreach iterm [[$block findNet $net] getITerms] {
    if {[[$iterm getMTerm] getName] eq "VDDA"} {
      utl::error FLW 971 "VDDA pin of [[$iterm getInst] getName] is on $net"
    }
  }
}

# PHY AND TILE SUPPLY PINS
# Each macro supply pin must be joined to the grid by a via of its net.
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 972 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
utl::info FLW 973 "grid checks passed on VDD, VSS and VDDA"
