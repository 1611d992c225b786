# SUPPLY NETS
# VDDA reaches only the PHY and is never joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# CORE GRID
# Rails on M1 and M2, then straps up to the M8 and M9 mesh that the bumps
# feed. M9 straps are the block's supply pins. M8 and M9 carry no signal, so
# their straps are as wide as the kit allows (2 um) at the wide-metal
# spacing (1 um). With 1.6 um straps at 12 and 16 um the mesh alone gave
# 20 to 35 mV over the die (run 53).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -nets {VDD VSS}

# The M6 to M7 and M8 to M9 via arrays need a wider cut pitch than pdngen's
# own, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' M5 straps join the core grid's M6 straps, which run over them.
# The halo is one row above and below a tile and two rows (0.54 um) beside
# it. With two rows on the spine side the spine's rail next to each tile lay
# on the halo's edge and got no via stack to M5 between x 60 and 160 um, and
# in run 43 that VDD rail fell to 0.18 V at the west edge. One row on the
# sides as well put two more of the core grid's M5 straps over the tiles'
# edges (VDD at x 199.08 um, VSS at x 166.87 um), where the DRC deck found
# 12 bends of M5 against the tiles' own M5 in run 53.
define_pdn_grid -name tiles -macro -cells lim_tile -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid tiles -layers {M5 M6}

# PHY
# pdngen clears the core grid's M9 over the PHY, so its grid puts the straps
# back in the core's columns and lands them on the PHY's M8 pins
# (supply_pins.tcl closes the gaps at the PHY's edges). In each 18 um, one
# VDD column and one VSS column go to VDDA, fed by its four bumps. The six
# straps are one stripe set: VDDA straps in a set of their own, 1.0 to 1.4 um
# from the VDD and VSS straps, were all dropped by pdngen.
define_pdn_grid -name phy -macro -cells serdes_rx_phy -voltage_domains CORE -grid_over_boundary
set block [ord::get_db_block]
set phy_origin [ord::dbu_to_microns [[[$block findInst u_phy] getBBox] xMin]]
set core_origin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set strap_offset [expr {$core_origin + 1.0 - $phy_origin}]
while {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + 18.0}]
}
add_pdn_stripe -grid phy -layer M9 -width 2.0 -spacing 1.0 -pitch 18.0 -offset $strap_offset \
  -nets {VDD VSS VDDA VSS VDD VDDA}
add_pdn_connect -grid phy -layers {M8 M9} -cut_pitch 0.114
