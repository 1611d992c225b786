Top: first synthesis and floorplan
==================================

Run at commit f58c5ed with ``make top-synth top-floorplan`` on 8 threads.

The top's own logic synthesized to 23,245 cells against the 17,000 planned.
The crossbar alone is 11,516 cells (1,550 um2), since its two 16:1 selects per
port were underestimated in the plan. The plan's sizes were corrected from
these counts (block plan, Sizes).

The floorplan was first made around a stand-in tile of 108 x 118.26 um,
before the tile's outline was known, and was redone at 307.692 x 245.98 um
with the real tile.

=========================  =============================================
item                       outcome
=========================  =============================================
PHY keep-out               placement blockage, x 0 to 58, around the PHY
VDDA                       six straps over the PHY, check_power_grid clean
VDD, VSS                   failed on 32 tie cells dropped inside tile halos
PHY supply pins            M9 straps cut short by pdngen; joined by script
=========================  =============================================

The tie cells come from tile scan inputs that the top tied to constants.
