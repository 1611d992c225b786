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
