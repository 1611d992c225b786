Top: placement with the north-west block spread, and a capped detailed route
============================================================================

Run at ``17520c4`` on the working build, the tile and its views as in run
12, by these steps (``build/`` paths shortened)::

    make -C $FLOW_HOME ... DESIGN_CONFIG=flow/lim_top/config.mk NUM_CORES=8 do-place
    make .../base/4_cts.odb
    make .../base/5_1_grt.odb
    make DETAILED_ROUTE_END_ITERATION=3 TOP_KEEP_UNROUTED=1 .../base/5_route.odb
    make .../base/6_final.gds

The detailed route was capped at four passes so that the pass could reach
GDS and sign-off within the session; ``TOP_KEEP_UNROUTED=1`` keeps the
routed database although nets are left unrouted (``route_keep.tcl``). Both
are on the command line only: the committed flow routes to the router's own
end and stops on unrouted nets.

Placement
---------

``west_units.tcl`` spread 1,082 stray west cells over the north-west block
(``FLW-0943``). Cell area per 10 x 10 um window in the block's south-east
corner fell from 96 to 99 um2 to at most 77; the rest of the die is as in
run 14. The clock tree's hold repair then inserted 6,348 buffers (5,716 in
run 14).

Global route
------------

Ten passes on 12 threads::

    Total          4912478       1313874           26.75%             8 /  6 / 330

against 942 in run 14.

Detailed route
--------------

Violations after each pass (``DRT-0199``), 15 to 16 minutes a pass on 12
threads::

    pass 1   98,187      (run 14: 111,176)
    pass 2   83,073      (run 14: 99,589)
    pass 3   85,064
    pass 4   72,987

The router left nets unrouted, and the database was kept
(``FLW-0995``). Fill, the final report (extraction) and the GDS merge then
ran; the GDS holds the opens and shorts of this route.

Where the markers are
---------------------

The router's marker file (41,620 markers after pass 4), binned on a
20 x 10 um grid by a scratch script (not kept)::

    region                         markers   (run 14, after pass 2)
    north-west block (x < 58 um)   22,041    26,493
    spine                          17,995    18,406
    channel                         1,256     2,904
    over the tiles                    328       732

Spreading the stray west cells moved the north-west block's hot spot from
its south-east corner to its upper west part (x 0 to 40 um, y 200 to
240 um), and reduced it only by a sixth. In a window of that block
(x 20 to 60 um, y 180 to 215 um) the most frequent cells are BUFx2 (2,183),
the hold buffers of the clock tree's repair, ahead of the scan flops
(722). The hold buffers of the link's input register, FIFO and core (R7,
run 10) are then the next cause to remove there, together with the gate
and configuration buses that leave the block; the spine's density is the
other. The layout picture of the routed database (M1 to M7) is
``doc/images/lim_top_5_route.png``: the spine buses now run on M6 and M7
over the whole of the tiles.

A CI dry run of ``.ci/run`` from a fresh clone of ``a87dbbf`` with an empty
HOME gave ``ci: 15 passed, 0 failed``.

Partial sign-off of the unfinished route
----------------------------------------

``signoff run signoff/lim_top.toml --only
placement,macros,grid,routing,slack,clocks,crossings,structure -j 8 --out
build/signoff/top_partial`` on this database (7 minutes); the route has
opens and shorts, so every routed figure below describes this unfinished
route only::

    figures: die_area_um2=75686 core_area_um2=74492 cell_area_um2=4438.7 wire_length_um=7.6772e+05 period_ns=0.8888 setup_slack_ns=-0.20544 hold_slack_ns=-0.14178
    SIGNOFF FAIL lim_top (not signed off): 2 passed; failed: structure, crossings, macros, routing, slack, clocks; not run: ...

Its own lines, shortened:

* ``placement`` and ``grid`` passed (VDD, VSS and VDDA each in one piece).
* ``slack``: setup func SS -205.4 ps (``g_station[0].response[0][7]`` to
  ``g_station[1].gather_data[0][7]``, 267 endpoints); hold func FF
  -141.8 ps on ``u_phy/rx_data[124]`` to ``u_link_rx/word[124]`` (322
  endpoints), -73.5 ps at SS: review case R7, the PHY's input register,
  misses hold at SS and FF on this route; hold shift FF -75.5 ps.
* ``clocks``: port skew of ``clk`` 87 to 89 ps against 44.4 ps at
  ``scan_in_stage[0]`` (8 of 88 port registers); clock slew up to 593 ps at
  ``u_link_rx/word[43]`` (800 of 4,647 pins, on a route with opens).
* ``crossings``: 1,097 crossings with no ``[[crossing]]`` entry in mode
  func, among them the reset synchronizers (``link_rst_n``, ``rst_n``) and
  the link FIFO's Gray pointers; the tool printed the entries it would
  accept. Review case S2 is not covered until these entries exist and pass.
* ``structure``: ``probe_data[62]`` and ``probe_data[63]`` are constant and
  not listed under ``[[allow]]``.
* ``macros``: ``lef/lim_tile`` found the M5 obstructions of the LEF that the
  layout was made with (the routing view of run 13) different from the
  tile's LEF named in ``signoff/lim_top.toml``. The routing view therefore
  fails sign-off as it stands; naming it as the tile's view, or another
  way to keep the router from halving M6, is open.
* ``routing``: 38 of 42 rules fail (opens and shorts of the unfinished
  route); ``violations.txt`` in the run's folder lists them.

The checks left out (function, logic equivalence, power, IR, DRC, LVS,
electrical, SDC, exceptions and the project group) did not run on the top.
