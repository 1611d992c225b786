Top: west-unit density and lower-layer route adjustments
========================================================

Run 17's detailed route fell slowly and did not converge (run record 16)::

    pass    1        2        3        4        5
    run 17  52,810   36,263   35,059   25,053   22,021   (stopped in pass 6)

Run 18 (``fa36e58``)
--------------------

The west units' pre-placement had started every cell at the core's centre,
since the spread locations were set on unplaced cells (``GPL-0051: Core
center = 9086``), and it placed them at the spine's density of 0.85. With
the cells marked placed and a density of 0.62 of their own, the densest
10 um window of the north-west block holds 79 um2 of cells at placement
(run 17 at global route: 88), four windows exceed 70. A first try at 0.62
without the placed status diverged (``GPL-0305``, overflow stuck at 0.80).

==============================  ==========  ==========
figure                          run 17      run 18
==============================  ==========  ==========
hold buffers after the tree     1,791       1,537
setup after the tree (ps)       +52.1       +50.7
global route overflow           27          31
detailed route, pass 1          52,810      48,765
detailed route, pass 2          36,263      31,160
==============================  ==========  ==========

Run 18's global route, timed one corner a session: setup misses by
-97.9 ps on 14 of the top's own endpoints; hold at FF by -55.7 ps on 111
of them and by -70.9 ps on 195 tile-to-station endpoints. The stations'
registers came 70 ps after the west tiles' at SS (NW: tile registers 545
to 589 ps, stations' mean 638.5 ps), where the tree had balanced them
within 6 ps on placement estimates. The ECO stage re-balances the tile
trunk on the routed wires for that reason.

Pass 2 of run 18 by layer: M2 9,436, M3 and V3 7,570, M4 and V4 8,163,
M5 2,221, M6 1,077, M7 186. About 85% of the markers sit on M2 to M4,
while global route had M6 at 23% and M7 at 15% of their capacity.

Lower-layer adjustments (variant ``adj``)
-----------------------------------------

The global router had been given adjustments of 0.25, 0.20, 0.15 and 0.05
on M2 to M5, so it saw room on the lower layers that the detailed router
did not find. From run 18's tree, a variant routed with 0.55, 0.45, 0.35,
0.15, 0.05 and 0 on M2 to M7::

    Layer   demand (run 18)   demand (adj)   overflow (adj)
    M2           99,019          64,553            139
    M3          155,158         118,576             45
    M4          119,282         104,916            199
    M5          121,830         145,982            243
    M6          370,585         406,157            273
    M7          247,773         319,293            276
    total overflow   31           1,175

Detailed route on 12 threads, stopped by hand in its tenth pass::

    pass    1        2       3       4       5       6       7       8       9
    adj     25,125   9,435   9,299   3,831   2,997   2,654   2,501   2,395   2,287

The adjustments were committed (``9ef122f``). After pass 4 each pass took
about 2.5 minutes and removed 4 to 6% of the markers, so the router would
have run its 64 passes without reaching zero, and it writes no database
before its end.

The marker file of pass 6 (2,654 markers, counted by a scratch script that
is not kept): 987 shorts, 752 end-of-line keep-outs, 401 cut spacing;
1,147 on M7, 729 on M6 and 441 on V6, and only 79 on M2. They lie in one
area, x 120 to 190 um and y 110 to 140 um: the middle of the spine around
its crossing with the channel and the edges of the tiles beside it, where
the crossbar's middle logic sits and its buses climb to M6 and M7. 3,593 of
the nets named in the markers are the crossbar's own (``u_xbar/net*``,
``u_xbar/_*_``), 954 top-level repair nets, 136 ``gate_data`` and 73
``prb_rsp_data``. The global route's overflow on M4 to M7 stood in the same
place.

Run 19
------

To have a routed database, GDS and sign-off figures within the session, the
route of the committed flow was run again from the same global route
(``adj`` copied into the base results) with ``DETAILED_ROUTE_END_ITERATION
= 11`` and ``TOP_KEEP_UNROUTED = 1`` on the command line, that is twelve
passes with the markers that are left kept in the database.

It repeated the variant's passes exactly (25,125 to 2,287 after pass 9, on
12 threads each time) and ended after pass 12 with 2,059 markers (2,273
and 2,167 after passes 10 and 11); the flow kept the database
(``FLW-0995``). Of the 2,059 markers in its marker file, 1,953 lie in the
area named above; 953 are on M7, 558 on M6 and 330 on V6. Fill, the final
report (extraction) and the GDS merge ran on it. The layout picture of the
routed database (M1 to M7) is ``doc/images/lim_top_5_route.png``.

Partial sign-off of run 19
--------------------------

``signoff run signoff/lim_top.toml --only
placement,macros,grid,routing,slack,clocks,crossings,structure -j 8 -D
eco=build/lim_top/results/asap7/lim_top/base --out
build/signoff/top_run19`` (5 minutes), on a route that still has 2,059
markers, so every routed figure describes this unfinished route only::

    figures: ... cell_area_um2=4058.3 wire_length_um=6.6781e+05 period_ns=0.8888 setup_slack_ns=-0.21039 hold_slack_ns=-0.17554
    SIGNOFF FAIL lim_top (not signed off): 5 passed; failed: routing, slack, clocks; ...

* ``placement``, ``grid``, ``structure``, ``crossings`` and ``macros``
  pass. The crossings check passes with the new entries (review case S2);
  ``macros`` passes with the routing view named as the tile's LEF; the
  ``clk`` port skew that failed in run 15 no longer fails.
* ``slack``: setup func SS -210.4 ps on 93 of 10,729 endpoints
  (``g_station[2].response[0][21]`` to ``g_station[1].gather_data[0][21]``);
  hold func FF -49.8 ps on 173 endpoints, shift paths in station 0; hold
  shift SS -175.5 ps from ``scan_lockup_0/Q`` to
  ``u_link_rx/word[117]`` (SI), on 18 to 182 endpoints by corner. That
  lockup path is a same-edge hold check that only the shift mode has: in
  the flow's functional timing the link flops run on ``rx_clk`` and the
  path is a crossing, so no repair sees it. No PHY input path is among the
  ten worst hold paths at SS or FF; the report lists no more.
* ``clocks``: slew up to 283 ps at TT on 588 of 4,640 clock pins, on a
  route whose clock nets run through the markers' area.
* ``routing``: 30 of 34 rules fail, from the 2,059 markers.

The ECO stage did not run on run 19: its routing would start from 2,059
markers and it stops on any that are left.

Scan shift on run 19's netlist
------------------------------

``make scan-check-top SCAN_TOP_NETLIST=build/lim_top/results/asap7/lim_top/base/6_final.v``
first failed on every chain with link flops: the tracer stopped at the
lockup latches, which it counted as plain flops. With the tracer following
a lockup latch from D to Q, 12 of 16 chains shift end to end, chains with
rising-edge link flops behind a lockup among them::

    PASS chain 5: 1141 flops (lim_top 1, u_tile_ne 854, lim_top 286), non-inverting, 1205 bits back after 1141 cycles
    FAIL chain 0: 1140 flops traced (lim_top 1, u_tile_nw 853, lim_top 286), 610 of 1204 bits wrong, first at bit 0

Chains 0, 1, 2 and 9 fail. They carry the link's falling-edge input
register right after the lockup latch, which opens on the same falling
edge, so the register takes the latch's new bit. Sign-off's hold in shift
(-175.5 ps from ``scan_lockup_0/Q`` to ``u_link_rx/word[117]``) says the
same for silicon. The register needs a rising-edge clock in shift.
