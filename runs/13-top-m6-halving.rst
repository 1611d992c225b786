Top: M6 over the tiles halved by the global router
==================================================

The build folder was empty again at the start of this session. ``make
tile-gds`` rebuilt the tile at ``e3cb87d`` in 30 minutes on 8 threads, and
``signoff run signoff/lim_tile.toml -j 8`` gave the same figures as runs 6,
10 and 11::

    figures: ... synth_cells=23522 ... setup_slack_ns=0.03919 hold_slack_ns=0.01069 ...
    SIGNOFF PASS lim_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A scratch checkout of the same commit, built beside it for the top's
experiments, reran the tile's synthesis and floorplan into the same folder
by mistake before it was stopped. The routed tile, its GDS and its sign-off
were not touched; the synthesis netlist was then compared with a fresh
synthesis from the main checkout and equalled it but for the source paths,
and the fresh one was put in its place.

Runs 9 and 11 left the top's global route with about 23,000 of overflow,
most of it on M6, and the reading then was that the crossbar's spine buses
stay too close to the spine. This record shows that the cause was a rule of
the global router, not the spine, and what was changed.

Setup
-----

A scratch top was built from ``e3cb87d`` in a separate checkout, on the
placed tile's views (``TILE_VIEW_STAGE=3_place``), through placement and
clock tree; its tile LEF has the same pins and obstructions as the routed
tile's, since ``tile_abstract.tcl`` draws the obstructions from the pins
alone. Global route ran on that clock-tree database with the project's
``route_layers.tcl`` settings, ten passes, 3 to 6 threads. These scratch
routes are not rows of the runs table; the figures below come from their
logs.

What the route showed
---------------------

Final report of the route as the flow runs it (M2 to M7)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              358515        120715           33.67%             4 /  1 / 543
    M3              456286        199943           43.82%             1 / 11 / 876
    M4              389306        147243           37.82%             7 /  1 / 1564
    M5              611316        259434           42.44%             1 /  5 / 811
    M6             1158550        388910           33.57%             7 /  1 / 17038
    M7             1496540        269760           18.03%             1 /  6 / 912
    Total          4470513       1386005           31.00%            21 / 25 / 21744

The congestion markers, summed on a 20 x 10 um map, put the overflow over
the tiles in x bands 58 to 100 um and 160 to 225 um at every height, and in
the north-west corner, not in the spine. Every marker there had a
horizontal capacity of 3 or 0 per gcell (0.57 um).

Diagnosis
---------

- The gcell grid of a route with every signal net removed showed the M6
  capacity over the tiles at 8 tracks a gcell in the middle third of each
  tile and 3 over its bank columns, in the same bands. The supply straps on
  M6 account only for the rows they cross.
- With the four tiles removed from the database the M6 capacity was 8
  everywhere. With the tile replaced by a blank master of the same size it
  was 8 over that tile. Moving a tile by 21.6 um moved its bands with it.
- A database read with a tile LEF that has no M5 obstructions gave 8
  everywhere; with one M5 obstruction over the whole tile it gave 3
  everywhere over the tile.
- The global router's source (``GlobalRouter::adjustTransitionLayers``)
  halves the capacity of a layer whose default via is wide for its pitch
  (M6 on this kit) over every obstruction of the layer below that spans
  more than one gcell in both directions, to leave room for the wide vias
  that pins under it would need. The tile's M5 obstruction is cut by a hole
  at every pin: in the middle third the pins are dense and the strips
  narrower than a gcell, over the bank columns they run 1 um wide between
  supply straps, and there M6 was halved (8 x 0.5 = 4, less the 5 %
  layer adjustment = 3).

No via lands inside a tile: the top's wires only cross it on M6 and M7,
so the halving protects nothing there.

Fix
---

``tile_abstract.tcl`` writes a second LEF, the routing view, with the same
pins and the same M1 to M4 obstructions, and the M5 obstructions kept only
in 1 um bands along the tile's two long edges (the signal pins reach
0.312 um in, the supply straps end 0.999 um from the edge).
``route_layers.tcl`` blocks M5 over the rest of each tile with a top-level
routing blockage before the first route; it stays in the database for
detailed routing. The router treats that blockage as it treats an
obstruction but does not halve M6 above it. What M5 the router may use over
a tile is, if anything, less than before (the blockage also covers the
supply straps, where the full LEF has holes). The top's flow reads the
routing view; ``signoff/lim_top.toml`` names the full LEF as the tile's
view, unchanged.

Before and after, same database, same settings::

    figure                    before     after
    M6 resource               1158550    1411860
    M5 resource               611316     355313
    overflow M6               17038      542
    overflow, all layers      21744      3651
    route time, 10 passes     577 s      518 s   (3 and 6 threads)

The remaining overflow sits at the middle of the spine where it meets the
channel (x 100 to 200 um, y 110 to 140 um, about 2,700) and in the link
logic above the PHY (x 20 to 60 um, y 170 to 210 um, about 850).

Layer adjustments
-----------------

The rest sat at the spine's edges (y 113 to 117 um and 127 to 133 um), on
M7 going up from the spine and M6 along it, where each gcell had 8 tracks
against 9 in the layer. M6 and M7 hold no cell pins, and over the tiles no
via but at the spine's edge, so their adjustment went from 0.05 to 0 and
M5's from 0.15 to 0.05 (``route_layers.tcl``). Same scratch database::

    figure                    0.15/0.05/0.05   0.05/0/0   (M5/M6/M7)
    overflow, all layers      3651             611

The working top
---------------

``make`` at ``a08b285`` then took the top from synthesis to the clock tree
with the routed tile's views (5,716 hold buffers, no setup violation found
by the repair after the tree). Its global route, ten passes on 12 threads:

===============================  ==============  ================
figure                           adj. 0.15/0.05  adj. 0.05/0/0
===============================  ==============  ================
overflow, all layers             4,887           942
overflow M6                      846             137
global route runtime             8 min 53 s      7 min 29 s
===============================  ==============  ================

The first of these stopped after the route: antenna repair, which finds no
diode in this kit (GRT-0246), dropped the routes on the congested result and
the next estimate stopped with EST-0005. ``SKIP_ANTENNA_REPAIR = 1`` now
skips it at this stage.

Timing read at global route (``make top-timing TOP_STAGE=5_1_grt``, one
corner a session, global-route parasitics) on the second route::

    own        max endpoints   8602  WNS  -110.4 ps  TNS    -525.7 ps  failing 13
    crossing   max endpoints   2196  WNS   -61.8 ps  TNS     -61.8 ps  failing 1
    phy        max endpoints    172  WNS     0.0 ps  TNS       0.0 ps  failing 0
    own        min endpoints   8601  WNS   -86.0 ps  TNS   -4328.7 ps  failing 246
    crossing   min endpoints   2019  WNS   -31.1 ps  TNS    -382.5 ps  failing 48
    phy        min endpoints    155  WNS   -65.6 ps  TNS   -1064.8 ps  failing 67

The worst setup path is the response of station 0 into the gather select of
station 2 (``g_station[0].response[1][19]`` to
``g_station[2].gather_data[2][19]``); the worst hold paths end on scan
inputs in the probe and on the PHY's input register. No repair runs after
the route in this flow (``SKIP_INCREMENTAL_REPAIR``), so these stand until
an ECO.
