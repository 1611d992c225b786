Runs 27 to 31: the spine cut budget, the tile's spine band, the PHY wire and shift hold
=======================================================================================

Runs 27 to 31 are trials of the top on scratch clones, each started from the
databases of run 24 (``ec998da``) and judged at global route. Run 31 also
ran the first six passes of the detailed route.

Cut budget
----------

``flow/budget/cut_budget.py`` counts the nets of a global route that cross a
cut, by bus, with repair and hold buffers followed through to the nets they
re-drive, against the tracks of each layer that the supply straps leave
free after the route's layer adjustments. On run 24's global route (the
table is in the plan, section Spine cut budget)::

    worst spine cut, x = 177 um      511 nets   199 response bus, 195 crossbar logic, 65 request bus
    channel crossing, x = 183 um     601 nets   254 response bus, 224 crossbar logic, 64 request bus
    link logic above the PHY, x = 58 564 nets   414 gate vector, 45 probe, 43 configuration

    M7 across the tile edges beside the spine, guides / free tracks, by 20 um of x:
      south tiles  100: 194/274  120: 258/274  140: 282/275  160: 280/275  180: 269/274  200: 255/278
      north tiles  100: 187/274  120: 263/274  140: 281/275  160: 276/275  180: 301/274  200: 196/278

The spine and the 8 um M6 bands over the tile edges hold 560 tracks across
the worst cut, so about half of the crossing nets must run on M6 over the
tiles, and the only way up to it is M7, which is full from x = 120 to
200 um. That is where the markers of runs 17 to 24 stand.

Run 27: global route with M6 and M7 derated (not kept)
------------------------------------------------------

To see the demand against the tracks that the detailed router can use, M6
was derated by 0.15 and M7 by 0.25 in place of 0.05 and 0. From run 24's
tree the overflow rose from 1,214 to 11,991 (M5 2,895, M6 2,565, M4 2,435,
M7 1,795). The router had nowhere else to put the nets, so the change only
measures the shortfall. It was not kept.

Run 28: shift hold alone
------------------------

``shift_hold.tcl`` on run 24's tree::

    [INFO FLW-0941] shift hold before repair: 179 endpoints below zero, worst -150.0 ps
    [INFO RSZ-0032] Inserted 559 hold buffers.
    [INFO FLW-0941] shift hold after repair: 0 endpoints below zero, worst 0.0 ps

The global route ended with 1,358 of overflow against 1,214. In run 26 the
same stage inserted 1,309 buffers after the tiles had moved, so most of
run 26's worse route came with the move.

Run 29: PHY 0.3 um in from the edge alone
-----------------------------------------

The PHY at x = 0.3 um gives the serial input nets a short M4 wire, and the
tiles keep their place. From run 24's synthesis, the new floorplan and
placement gave a global route with 1,800 of overflow (M7 459, M6 420). The
tiles and everything else stood where they were, so the change in overflow
is the placer's response to a small change of its input, not a cause that
the route can be held to.

Run 30: the tile leaves M5 beside the spine to the top
------------------------------------------------------

The tile blocks its own signals on M5 within 20 um of its spine edge
(``flow/lim_tile/spine_band.tcl``), and its LEF and routing view leave that
M5 to the top but for the pins and straps. From run 24's tile tree:

* a first blockage that ended 0.072 um above the pins left 97 violations
  that did not fall after pass 4 (M5 shorts at y = 0.312 to 0.323 um, the
  router's landings on the pins), so the run was stopped;
* with the pins keeping their M5 up to 0.6 um, the tile routed clean in nine
  passes (9,542 violations after pass 1, 0 after pass 9; run 24: 8,643 and
  0 after pass 8).

Run 31: the top on the band, with and without the PHY and shift changes
-----------------------------------------------------------------------

Both from a new synthesis on the band tile's views, 6 threads to the tree,
8 for the global route::

    Layer   run 24   band alone (31a)   band, PHY at 0.3 um, shift hold (31b)
    M2        166        808                  38
    M4        206      1,566                 110
    M5        248        866                 213
    M6        298      1,524                 177
    M7        257        452                  91
    total   1,214      5,400                 646

M5 resources rose from 355,313 to 433,375 with the band. The two runs
differ only in the PHY's 0.3 um and the 610 shift hold buffers after the
tree, so most of the spread between them is the placer's. In 31b the M7
crossings of the tile edges stayed as high as in run 24 (2,461 and 2,524
against 2,248 and 2,303): the global router kept climbing on M7 and used
the band's M5 for other wires.

Detailed route of 31b, on 10 threads, capped at six passes::

    pass           1        2        3        4        5        6
    run 24    24,899    9,155    9,654    3,629    2,944    2,561
    run 31b   28,211   10,472   10,792    2,764    1,678    1,349

Markers after pass 6, from the router's report (``5_route_drc.rpt``)::

                      run 24   run 31b
    M7                 1,144       123
    V6                   416        42
    M6                   642       353
    M5                   148       232
    M4, M3, M2           177       470
    shorts             1,019       405
    in x 120 to 200 um,
    y 105 to 140 um    2,509     1,261
    total              2,561     1,349

The band took the climbs off M7 and V6, as the budget called for, and
halved the markers after six passes. What is left stands in the same area,
now on M6 and the lower layers of the spine, where the crossbar's cells and
the response bus meet at the channel crossing. Run 32 (``make signoff``)
repeats this configuration at the same thread counts, with ten passes.
