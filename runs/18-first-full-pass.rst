Top: scan lockup fix, two congestion trials, the ECO's routing, first full pass
===============================================================================

Scan chains: no lockup latch ahead of a falling-edge flop (``5d37e45``)
-----------------------------------------------------------------------

Run 19's partial sign-off read -175.5 ps of shift hold at SS from
``scan_lockup_0/Q`` to ``u_link_rx/word[117]`` (SI), and the shift
simulation failed chains 0, 1, 2 and 9 (run record 17). The stitcher put
a lockup latch, open while ``clk`` is low, between the last ``clk`` flop
and the link's falling-edge flops, so the latch passed its new bit at the
very falling edge at which the input register captures.

A ``clk`` flop launches on the rising edge and a falling-edge flop
captures half a shift period later, whatever the skew between the two
trees up to half a period, so no latch belongs there. The stitcher now
puts the latch only into a chain whose link part has no falling-edge flop
(ahead of its first rising-edge link flop). Placement of the variant
below reported ``FLW-0927 5 lockup latches`` where run 18 had 9. The
shift figures of the first full pass are in its section.

Run 20: gather select split by tile column (variant ``xb``), not kept
---------------------------------------------------------------------

Run 19's last markers stand on crossbar nets over the tile edges beside
the spine, and single select and response nets spanned 80 to 110 um with
7 to 16 loads. The 16:1 gather select ORs the sixteen banks in port order,
which alternates between the west tiles (0, 2) and the east tiles (1, 3).
``22a36ee`` split it into two eight-bank halves, one a column, each kept
as a net of its own (``(* keep *)``), so that each half could stand next
to its banks. Logic unchanged: unit tests and sign-off's lock, design,
bench, coverage and mutants passed (mutants 2 of 2).

Judged at global placement (same configuration, ``3_3_place_gp``), by a
scratch script that sums each net's half-perimeter by unit (not kept)::

    figure                                    run 18      run 20 (xb)
    lim_xbar cells after synthesis            11,469      12,086
    crossbar nets, half-perimeter (um)        134,108     203,098
    top-level nets, half-perimeter (um)       321,158     336,890
    placer's last HPWL (um)                   460,366     551,852

The crossbar's cells stayed spread over the spine at 60 to 76% and over
the channel at 50 to 67% of the rows, as before: the kept halves gave the
placer no cluster to use, and only added wire. The run was stopped before
the clock tree and the RTL change reverted (``83d56d3``).

Across the spine the crossbar's nets are a broadcast: at each cut from x =
130 to 200 um, 767 to 811 nets with every pin within y = 110 to 136 um
cross (run 19's global route), where the spine's 10 um hold about 408
horizontal tracks on M2, M4 and M6 after the route's adjustments. The rest
climbs to M6 over the tile edges, where the top has M5 only in the 1 um
band at each tile edge and reaches further M6 tracks through M7 and V6.
That is where the markers stand (y 111 to 118 and 127 to 134 um, almost
none inside the spine's rows).

Run 21: M6 and M7 derated over the tile edges (variant ``band``), not kept
--------------------------------------------------------------------------

From run 19's clock tree, global route with
``set_global_routing_region_adjustment`` of 0.5 on M6 and M7 over the 8 um
of each tile next to the spine, to spread the climbs over more of each
tile::

    Layer   resource (run 19)   resource (band)   overflow (band)
    M6          1,411,860          10,547,497          2,304
    M7          1,701,706           3,743,452          5,325
    total overflow   1,175              15,952

The resources of M6 and M7 rose instead of falling, and the overflow grew
thirteen-fold; the command did not act as a derating here. Not pursued.

ECO stage on run 19's route (variant ``ecotest``)
-------------------------------------------------

The ECO had run only through its repair before. On run 19's route (2,059
markers kept):

* extracted slack before the ECO: setup -210.4 ps, hold -50.8 ps;
* tile trunk: ``u_tile_nw`` one delay buffer (its registers -0.1 ps about
  its stations' mean); the other three within +29.2 ps, none added;
* ``repair_timing -setup`` resized 95 cells (68 Vt swaps, 27 up) and
  reached +0.1 ps on the 93 endpoints; ``-hold`` added 546 buffers and
  left +8.7 ps against its 10 ps margin (``RSZ-0064``);
* 1,256 nets changed and lost their wires.

The incremental global route that follows then did not end:

1. ``global_route -end_incremental`` in a session with no global route of
   its own routes every net again; with ten congestion iterations
   (``80538c8``) it had not ended when stopped after 30 minutes on one
   thread.
2. With the base route's guides read back first (``read_guides``,
   ``9e926b8``), a test with two changed nets started and ended it in 4 s
   and 0 s, but with the repair's 1,256 nets it had not ended when stopped
   after 17 minutes; a stack sample showed FastRoute's maze passes
   (``mazeRouteMSMD`` under ``updateDirtyRoutes``).
3. With ``-infinite_cap`` (``ca25ad4``) a test that moved 1,200 cells
   ended it in 1 s, but in the ECO itself, with the repair's nets, a stack
   sample showed the same maze passes 5 minutes in, and it was stopped.
4. A plain ``global_route`` of the whole design after the repair, with the
   main flow's adjustments and bounds (``834e370``), ended in about 4
   minutes: nets that kept their wires are not routed again (demand 54,373
   against run 19's 1,159,477, resources 3,082,795 against 4,252,686), and
   the overflow was 2,187.

The detailed route then stopped in its first pass, about 4 minutes in::

    [ERROR DRT-1231] Pin u_link_core/g_frame\[2\].buffer\[114\]$_DFF_P_/SE does not have access point

``eco.tcl`` now reads that pin from its log, takes the wires off the nets
of its cell (5 nets), routes them globally and starts the detailed route
again, up to four times. The second start went past that point. Its first
pass ended with 24,728 markers (the running count: 6,035 at 20%, 20,859 at
90%), against the 2,059 it started from: on a route with markers left, the
ECO's detailed route takes up regions of the whole design again rather
than the changed nets alone, and its first pass comes out where the main
flow's first pass did (25,125 in run 19). The test was stopped in the
second pass to free the machine for the first full pass.

make signoff therefore leaves the ECO out and signs off the main flow's
route (``e36bf9b``); ``signoff/lim_top.toml`` names the final layout by
the variable ``final``, so that ``-D final=$eco`` signs off the ECO's
layout once it finishes.

The ECO also no longer extracts in the session that edits and writes the
database: ``eco_extract.tcl`` extracts the starting database alone and
writes only its SPEF, and the ECO writes its database before its closing
extraction. ``extract_parasitics`` re-encodes the wires it measures, which
is not known to keep their shapes; the flow's own final report writes its
database before it extracts as well.

Run 23: first full pass, ``make signoff`` from a clean checkout (``e36bf9b``)
-----------------------------------------------------------------------------

A fresh clone of ``e36bf9b`` with an empty build folder (a link to a new
folder outside the checkout) and an empty HOME, ``make signoff``, started
06:00:54 UTC. Six runs started before it that day (from 04:06) were
stopped when a commit changed what they would build (the crossbar's
revert, then each ECO trial above); each new start began from an empty
build folder.

Tile
~~~~

``tile_flow`` passed (36 minutes, 8 threads, alongside a CI dry run and
the ECO test). ``tile_signoff`` then failed before it ran a check::

    SIGNOFF ERROR: .../release-build/signoff/lim_tile holds files that signoff did not write; give another --out

The files were tracebacks written at 06:00 and 06:01 by a ``signoff run``
of the run stopped just before, whose process had survived the stop and
went on writing through the ``build`` link into the new build folder. The
folder was emptied and ``signoff run signoff/lim_tile.toml -j 4`` was run
by hand on the same checkout and build (06:40 to 06:53)::

    SIGNOFF PASS lim_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with the figures of runs 10 to 12 (setup +39.19 ps, hold +10.69 ps, 23,522
cells, 3,782.7 um2 of cells, 95.49 mW). ``lock`` is not applicable there
because the clone has no locked copy beside it; CI's function steps
compare the lock. The routed tile's picture drawn from this run is
byte-identical to ``doc/images/lim_tile.png``.

Top
~~~

``tile_views`` and ``top_flow`` passed (06:37 to 07:42). The flow, timed by
its logs: placement 4:06 (global), tree 5:21, global route 9:50, detailed
route 39:25 on 12 threads (peak 19.9 GB).

* Scan: ``FLW-0927 5 lockup latches`` (run 18: 9), 1,223 link clock flops
  last in their chains.
* Tree: setup +56.7 ps and hold -84.9 ps before repair (placement
  estimates, SS and FF), hold +10.0 ps after 1,775 hold buffers.
* Global route: overflow 1,214 (M6 298, M7 257, M5 248, M4 206, M2 166,
  M3 39).
* Detailed route, capped at six passes (``TOP_ROUTE_PASSES = 6``)::

      pass      1        2       3       4       5       6
      run 23    24,899   9,155   9,654   3,629   2,944   2,561
      run 19    25,125   9,435   9,299   3,831   2,997   2,654

  The route was kept with its markers (``FLW-0995``). Of the 2,561, 2,509
  lie in x 120 to 200 um, y 105 to 140 um; 1,144 on M7, 642 on M6, 416 on
  V6; 1,019 shorts, 685 end-of-line keep-outs, 376 cut spacing. Layout
  picture (M1 to M7): ``doc/images/lim_top_6_final.png``.

Sign-off of the top (``top_signoff``, 07:43 to 08:00)::

    figures: ... synth_cells=23226 die_area_um2=75686 core_area_um2=74492 cell_area_um2=4065.7 wire_length_um=6.6738e+05 power_mw=421.73 period_ns=0.8888 setup_slack_ns=-0.29474 hold_slack_ns=-0.14126 timed_endpoints=21624 exceptions=14 excepted_endpoints=728 max_delays_ns=5.8888
    SIGNOFF FAIL lim_top (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

* Passed: placement, grid, size, structure, design, crossings, equiv,
  corners, bench, macros, constrained, sdc, exceptions, gatesim, power,
  coverage (98.77% lines, 97.13% branches), mutants (29 of 30, 19 of 20),
  levels, goals.
* ``slack``: setup func SS -294.7 ps on 188 of 10,725 endpoints
  (``g_station[0].response[1][5]`` to ``g_station[2].gather_data[3][5]``);
  hold func -96.2 ps SS, -101.4 ps TT, -105.5 ps FF on 70 to 423 endpoints
  (``g_station[2].served_select`` into ``served_bank`` SI); hold shift
  -121.1 ps SS, -132.5 ps TT, -141.3 ps FF on 206 to 559 endpoints
  (``u_link_fifo/g_entry[7].entry_data[37]`` to ``read_data[37]`` D). The
  lockup path of run 19 (-175.5 ps) is gone.
* ``clocks``: ``clk`` port skew 91.0 ps at SS against 44.4 ps, 51 of 95
  port registers; slew 346.6 ps at TT on 562 of 4,636 clock pins.
* ``electrical``: slew up to 1.021 ns on 3,182 pins at SS; capacitance up
  to 75.6 fF on 21 to 24 pins; all crossbar nets.
* ``parasitics``: ``link_rx_p`` and ``link_rx_n`` have no or partial
  parasitics at every corner.
* ``routing``: 32 of 36 items fail on the markers; ``lvs``: 88 shorts,
  VDD to VSS to two clock nets among them; ``drc``: 161 markers in 8 rules
  on the 155 windows drawn; ``ir``: VDD 60.5%, VSS 19.3% on the shorted
  grid.
* ``rtl``: 1,089 of 4,569 registers differ (1,048 ``u_link_fifo`` entries,
  36 in ``u_link_rx``, 4 in the FIFO, 1 in the crossbar), 19 tile inputs
  unmatched (``cfg_target``, ``rst_n``), ``u_link_rx.state[2]`` and
  ``[3]`` only in the final netlist, 55 RTL registers without a partner
  (``cfg_target``, station 3's ``served_select``). Not diagnosed further.
* ``record``: ``runs/signoff.csv`` had no row for ``lim_top``. A second
  ``signoff run signoff/lim_top.toml --record`` on the same checkout and
  build wrote it (next section).

Own checks (08:00 to 08:06):

* ``flat_timing`` failed in 4 of 4 sessions: func SS -294.7 ps (tile port
  budgets NE -209.6, SE -208.8, SW -207.1, NW -25.0 ps), func FF -105.5 ps
  (NW -88.5 ps), shift FF -105.5 ps (NW -88.0, SW -22.3, NE -0.6 ps),
  shift SS +1,516.3 ps; each session also stops on ``link_rx_p`` and
  ``link_rx_n`` without complete parasitics.
* ``scan_tile`` passed (8 of 8 chains). ``scan_top`` failed on chains 0,
  1, 2 and 9 (583 to 635 of about 1,205 bits wrong), the chains that hold
  the link's falling-edge input register right after a ``clk`` flop. The
  tracer had counted one shift cycle a flop; a falling-edge flop after a
  rising-edge one takes the bit in the same cycle. With that counted
  (``9c7c997``), the same netlists shift 16 of 16 chains, those four one
  cycle short, and the damaged top netlists still fail (skip and cut 15 of
  16, enable 7 of 16). The corrected tracer also passes run 19's netlist,
  whose lockup latch raced the register: the zero-delay simulation cannot
  judge a hold race, which sign-off's shift timing does.
* ``fourstate``, ``tile_utilization`` (52.5%), ``tile_channels`` (9.828
  and 10.000 um), ``slvt_share_tile`` (22.3%), ``slvt_share_top`` (18.1%),
  ``gather_round_trip`` (7 cycles) and ``vdda_drop`` (0.18%) passed.

``make signoff`` ended with ``failed: tile_signoff top_signoff flat_timing
scan_top`` (exit 2) at 08:06, 2 hours 5 minutes after its start.

Pending rows
~~~~~~~~~~~~

``signoff/pending`` lists every item that run 23's sign-off of the top
failed. ``signoff run signoff/lim_top.toml --only
slack,clocks,electrical,parasitics,routing,rtl,ir,lvs,drc`` on the same
checkout and build, with the rows in place, gave ``OPEN`` for all nine
checks (``SIGNOFF PARTIAL ... open: rtl, routing, ir, drc, lvs,
parasitics, slack, clocks, electrical``). ``runs/signoff.csv`` now holds
the top's row from a ``--record`` run of that build. CI at ``8b20f62``
(fresh clone, empty HOME): ``ci: 15 passed, 0 failed``.
