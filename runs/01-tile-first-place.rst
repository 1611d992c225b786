Tile: first synthesis and placement
===================================

Run at commit f58c5ed with ``make tile-synth tile-floorplan tile-place``
on 8 threads (synthesis 0:54, floorplan 0:57, placement 3:27).

The first synthesis decided the tile's outline. Hierarchical synthesis with
LVT first, an empty adder map and ABC at the clock gave 23,522 cells and
3,191 um2 of cells (3,422 flops), against the 22,000 planned. A run with the
stock full-adder map had missed by 200 to 300 ps in an earlier trial of the
tile RTL, since its wide adders came out as ripple chains. The outline was
then derived at 53% (block plan, Sizes): 119.772 x 117.99 um.

Placement reached the gate of the flow with scan flops and the 8 chains in.

=====================  ==================  ==============
figure                 value               bar
=====================  ==================  ==============
WNS at SS, flow        +37.6 ps            -44 ps
WNS at SS, func        +130.0 ps           -44 ps
TNS at SS              0
hold at FF (no tree)   -1.8 ps             repaired later
global route overflow  0 (24% use)
utilization            50.1%               53%
SLVT share             25.3%               35%
scan chains            8 of 426-427 flops
=====================  ==================  ==============

The flow times ``scan_en`` free, so its worst endpoints are the scan enable
reaching 3,400 SE pins at the functional period; in each sign-off mode it is
held constant. The worst functional paths are the serve data register to its
port (placement: the register sits beside bank 2) and the round-and-saturate
stage of ``lim_lane`` (15 levels, 697 ps arrival). Neither needs an RTL change
yet.

Not checked in this run: clock tree, routing, IR drop and every sign-off
check after placement.
