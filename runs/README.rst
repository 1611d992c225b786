Runs
====

One row for each run that reached a stage of the flow. WNS and TNS are at SS
with OCV derates and uncertainty, hold at FF, all before extraction unless the
stage says otherwise. Records of the runs that decided something are beside
this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 1
     - tile
     - detailed placement
     - +37.6 (func +130.0)
     - 0
     - -1.8 (no tree)
     - 0
     - not run
     - 13,623 um2 core, 50.1%
     - ``01-tile-first-place.rst``
   * - 2
     - top
     - floorplan (stand-in tile)
     - not timed
     -
     -
     -
     - not run
     - 307.7 x 246.0 um die
     - ``02-top-floorplan.rst``
   * - 3
     - top
     - global placement, stopped
     - not valid
     -
     -
     -
     - not run
     -
     - ``03-top-place-regions.rst``
   * - 4
     - top
     - detailed placement
     - -105.6 (own paths)
     - -238.3
     - not run
     - not run
     - not run
     - 30,135 instances, spine 62-89%
     - ``05-top-place-legal.rst``
   * - 5
     - tile
     - GDS (pass 6)
     - +39.2 (SS, extracted)
     - 0
     - +10.7
     - 0 (27.6%)
     - 0
     - 27,318 cells, 52.5%
     - ``06-tile-route.rst``
   * - 6
     - tile
     - sign-off, SIGNOFF PASS
     - +39.2 (extracted)
     - 0
     - +10.7
     - 0
     - 0
     - 27,318 cells, 52.5%
     - ``07-tile-signoff.rst``
   * - 7
     - top
     - detailed placement
     - +24.6 (own paths)
     - 0
     - not run
     - not run
     - not run
     - spine 61-63%, channel 35%
     - ``08-top-place-west-units.rst``
   * - 8
     - top
     - clock tree; global route failed (DRT-0073)
     - -104.6 (own paths)
     - -417.0
     - -0.5
     - not run
     - not run
     - spine 70-74%
     - ``09-top-clock-tree.rst``
   * - 9
     - top
     - clock tree (routed tile's views)
     - +36.7 (all groups)
     - 0
     - +5.0
     - 57,122 after 3 passes (scratch)
     - not run
     - 5,716 hold buffers
     - ``10-top-clock-gates.rst``
   * - 10
     - both
     - ``make signoff`` from a clean checkout of ``ad6732a`` (pulled to
       ``107d646`` before the top): tile flow, tile SIGNOFF PASS, tile views;
       stopped in the top's global route, whose repair had stalled
     - tile +39.2 (extracted)
     - 0
     - tile +10.7
     - tile 0
     - tile 0
     - tile 27,318 cells, 52.5%
     - ``11-release-run.rst``
   * - 11
     - tile
     - GDS and sign-off, SIGNOFF PASS, on a replaced machine with an empty
       ``build/`` at ``4bb5724``; the top was not run
     - +39.2 (extracted)
     - 0
     - +10.7
     - 0
     - 0
     - 27,318 cells, 52.5%
     - ``12-tile-rebuild.rst``
   * - 12
     - tile
     - GDS and sign-off at ``e3cb87d`` on an empty ``build/``, SIGNOFF PASS
       (28 passed, lock included); flow 30 minutes on 8 threads
     - +39.2 (extracted)
     - 0
     - +10.7
     - 0
     - 0
     - 27,318 cells, 52.5%
     - ``13-top-m6-halving.rst`` (first lines)
   * - 13
     - top
     - global route at ``a08b285`` (tile routing view), stopped after the
       route by antenna repair (EST-0005)
     - not read
     -
     -
     - 4,887 (M6 846)
     - not run
     - 5,716 hold buffers
     - ``13-top-m6-halving.rst``
   * - 14
     - top
     - global route at ``663efa4`` (adjustments 0.05/0/0); detailed route
       stopped in its second pass, not converging
     - -110.4 (global route)
     - -525.7
     - -86.0 (global route)
     - 942
     - 111,176 after pass 1; 99,589 after pass 2 (scratch variant)
     - 5,716 hold buffers
     - ``13-top-m6-halving.rst``, ``14-top-first-detailed-route.rst``
   * - 15
     - top
     - placement with the north-west block spread, global route, detailed
       route capped at four passes with unrouted nets kept, GDS merged
       (``17520c4``)
     - not read
     -
     -
     - 330
     - 98,187 after pass 1, 72,987 after pass 4; nets left unrouted
     - 6,348 hold buffers
     - ``15-top-dirty-pass.rst``
   * - 16
     - top
     - global route at ``0b0d561`` with the falling-edge link capture and
       the serial CRC; detailed route stopped in its first pass (scratch
       variant, 6 threads)
     - -51.5 (tree, placement estimates)
     -
     - +10.0 (tree, after repair)
     - 28
     - 61,270 at 80% of pass 1
     - 1,183 hold buffers
     - ``16-top-link-capture-and-chains.rst``
   * - 17
     - top
     - global route at ``0b0d561`` with the parallel CRC; detailed route
       stopped in its sixth pass, not converging
     - 0.0 own paths, -2.6 into tiles (global route)
     - -4.5
     - -60.4 (global route)
     - 27
     - 52,810, 36,263, 35,059, 25,053, 22,021 after passes 1 to 5
     - 1,791 hold buffers
     - ``16-top-link-capture-and-chains.rst``
   * - 18
     - top
     - global route at ``fa36e58`` (west units at 0.62); detailed route
       stopped in its third pass
     - -97.9 (global route)
     - -505.4
     - -70.9 (global route)
     - 31
     - 48,765, 31,160 after passes 1 and 2
     - 1,537 hold buffers
     - ``17-top-west-density-and-layers.rst``
   * - 19
     - top
     - run 18's clock tree, global route with the derated lower layers at
       ``9ef122f``, detailed route capped at twelve passes with the markers
       kept, final report, GDS merged
     - -210.4 (partial sign-off, extracted, unfinished route)
     - -6,863
     - -49.8 func FF, -175.5 shift SS
     - 1,175
     - 25,125 after pass 1, 2,059 after pass 12
     - 1,537 hold buffers
     - ``17-top-west-density-and-layers.rst``
   * - 20
     - top
     - global placement at ``22a36ee`` (gather select split by tile
       column, variant ``xb``), stopped before the clock tree; RTL change
       reverted
     - not timed
     -
     -
     -
     - not run
     - crossbar 12,086 cells; placer's HPWL 551,852 um (run 18: 460,366)
     - ``18-first-full-pass.rst``
   * - 21
     - top
     - global route from run 19's tree with M6 and M7 derated over the tile
       edges (variant ``band``), not kept
     - not timed
     -
     -
     - 15,952
     - not run
     -
     - ``18-first-full-pass.rst``
   * - 22
     - top
     - ECO stage on run 19's route (variant ``ecotest``): repair, global
       route, detailed route restarted after ``DRT-1231``; stopped in its
       second pass
     - -210.4 before, +0.1 after the repair (extracted, unfinished route)
     - -6,863 before, 0 after
     - -50.8 before; 546 hold buffers, +8.7 left against a 10 ps margin
     - 2,187 (changed nets)
     - 24,728 after the first pass (started from 2,059)
     - 95 cells resized
     - ``18-first-full-pass.rst``
   * - 23
     - both
     - ``make signoff`` from a clean checkout of ``e36bf9b``: tile to GDS
       and ``SIGNOFF PASS`` (its sign-off step run again by hand, see the
       record); top to GDS with the detailed route capped at six passes
       and kept, ``signoff run`` in func and shift, flat timing, own checks
     - tile +39.2; top -294.7 (extracted, unfinished route)
     - top -10,690
     - tile +10.7; top -105.5 func FF, -141.3 shift FF
     - top 1,214
     - top 2,561 router markers; 161 DRC markers on 155 of 775 windows;
       88 LVS shorts
     - top 23,226 cells after synthesis, 4,065.7 um2 of top cells, 1,775
       hold buffers at the tree
     - ``18-first-full-pass.rst``
   * - 24
     - both
     - ``make signoff`` from a clean checkout of ``ec998da``, uninterrupted,
       ``failed: none``: tile to GDS and ``SIGNOFF PASS``; top to GDS with
       the detailed route capped at six passes and kept, ``SIGNOFF OPEN``
       (every failed item pending), flat timing (pending), own checks
     - tile +39.2; top -294.7 (extracted, unfinished route)
     - top -10,690
     - tile +10.7; top -105.5 func FF, -141.3 shift FF
     - top 1,214
     - top 2,561 router markers; 161 DRC markers on 155 of 775 windows;
       88 LVS shorts
     - top 23,226 cells after synthesis, 4,065.7 um2 of top cells
     - ``19-clean-release.rst``
   * - 25
     - top
     - clock tree on the working build with the synthesis hook, the PHY at
       the core's edge and the shift hold stage
     - shift +1,472.9 (placement estimates)
     -
     - func +9.2; shift -176.9 before the stage, 0 after 1,309 buffers
     - not run
     - not run
     -
     - ``19-clean-release.rst``
   * - 26
     - both
     - ``make signoff`` from a clean checkout of ``b3bb3e9`` (the three
       changes of run 25): tile ``SIGNOFF PASS``; top stopped in detailed
       route pass 5; PHY move and shift stage taken out again
     - not timed after the tree
     -
     - func +9.2 at the tree
     - top 6,607
     - 25,846 router violations after pass 4
     - 2,764 hold buffers at the tree
     - ``19-clean-release.rst``
   * - 27
     - top
     - global route from run 24's tree with M6 and M7 derated by 0.15 and
       0.25 (measures the shortfall, not kept)
     - not timed
     -
     -
     - top 11,991
     - not run
     -
     - ``20-spine-band.rst``
   * - 28
     - top
     - shift hold stage alone on run 24's tree, global route
     - not timed
     -
     - shift -150.0 before the stage (179 endpoints), 0 after 559 buffers
     - top 1,358
     - not run
     -
     - ``20-spine-band.rst``
   * - 29
     - top
     - PHY 0.3 um in from the west edge alone, from run 24's synthesis to
       global route
     - not timed
     -
     -
     - top 1,800
     - not run
     -
     - ``20-spine-band.rst``
   * - 30
     - tile
     - route from run 24's tree with M5 left to the top within 20 um of the
       spine edge
     - not timed
     -
     -
     - 0
     - 0 router violations after pass 9
     -
     - ``20-spine-band.rst``
   * - 31
     - top
     - on run 30's tile views, from synthesis: band alone (31a) to global
       route; band, PHY at 0.3 um and shift hold (31b) to global route and
       six detailed route passes
     - not timed
     -
     - shift -125.9 before the stage (229 endpoints), 0 after 610 buffers
       (31b)
     - top 5,400 (31a), 646 (31b)
     - 31b: 1,349 router markers after pass 6 (M7 123, V6 42, M6 353)
     -
     - ``20-spine-band.rst``
   * - 32
     - both
     - ``make signoff`` at ``31ef599``, cut off by the machine's shutdown in
       the top's third detailed route pass
     - tile +42.4
     -
     - tile +3.2
     - top 646
     - tile signoff failed on clock slew (0.3246 ns against 0.32 ns)
     - tile 14,132 um2
     - ``21-band-release.rst``
   * - 33
     - both
     - ``make signoff`` at ``a3c106e``: both levels to GDS and sign-off, own
       checks, hand-off views
     - tile +41.1, top -321.0 (extracted)
     -
     - tile +11.1, top -79.5 (extracted)
     - top 790
     - top: 678 router markers after ten passes, 58 DRC markers, 101 shorts
     - tile 14,132 um2, top 75,686 um2
     - ``21-band-release.rst``
   * - 34
     - top
     - run 33's tree with the M6 straps within 8 um of the spine removed,
       to global route and two detailed route passes
     - not timed
     -
     -
     - top 699
     - 27,032 and 9,821 violations after passes 1 and 2 (run 33: 27,740,
       9,547)
     -
     - ``21-band-release.rst``
   * - 35
     - top
     - run 33's tile views with the west tiles mirrored (MY and R180), from
       synthesis to global route, ten detailed route passes, finish and
       flat timing
     - flat func SS -568.9 (run 33: -338.8)
     -
     -
     - top 629
     - 148 router markers after ten passes (run 33: 678)
     -
     - ``21-band-release.rst``
   * - 36
     - top
     - run 33's kept route, six more detailed route passes (stopped)
     - not timed
     -
     -
     -
     - 678 router markers before, 644 after (the router started its
       schedule again from pass 0)
     -
     - ``22-rtl-pairing-west-feed.rst``
   * - 37
     - top
     - synthesis with the pairing hook (``c573518``), placement, the tree
       with and without the west feed cut (``6f36fda``), global route
     - port inputs -292.4 without, -273.3 with the cut (placement
       estimates)
     -
     -
     - top 2,329 without, 2,251 with the cut
     - not run
     -
     - ``22-rtl-pairing-west-feed.rst``
   * - 38
     - both
     - ``make signoff`` at ``6f36fda``: both levels to GDS and sign-off, own
       checks, hand-off views
     - tile +41.1, top -487.6 (extracted)
     -
     - tile +11.1, top -51.3 (extracted)
     - top 2,240
     - top: 3,440 router markers after ten passes, 363 DRC markers, 148
       shorts; rtl pairs, port skew 41.0 ps
     - tile 14,132 um2, top 75,686 um2
     - ``22-rtl-pairing-west-feed.rst``
   * - 39
     - top
     - ``make top-eco``'s scripts on run 33's routed database (stopped by a
       crash in setup repair)
     - -357.9 (the ECO's own extraction)
     -
     - -76.1
     -
     - not reached
     -
     - ``22-rtl-pairing-west-feed.rst``
   * - 40
     - top
     - run 38's synthesis and tile views, west tiles mirrored and the
       tiles' broadcast registers free, to global route and ten detailed
       route passes
     - -367.7 (global route estimate)
     - -11,304.5
     -
     - top 928 (demand 1,169,960)
     - 107 router markers after ten passes (run 38: 3,440)
     -
     - ``23-west-mirror-broadcast.rst``
   * - 41
     - top
     - as run 40 in the plan's orientation, to global route
     - -225.1 (global route estimate)
     - -15,506.5
     -
     - top 5,084 (demand 1,499,111)
     - not run
     -
     - ``23-west-mirror-broadcast.rst``
   * - 42
     - top
     - run 40's tree repaired on its global route, then routed globally
       again
     - -184.5 (global route estimate)
     - -1,801.7
     - +9.8 (at the repair)
     - top 2,515 (demand 1,247,276)
     - not run
     -
     - ``23-west-mirror-broadcast.rst``
   * - 43
     - both
     - ``make signoff`` at ``0aa8633``: both levels to GDS and sign-off, own
       checks, hand-off views
     - tile +41.1, top -488.2 (extracted)
     - top -31,864.0 (flat func SS)
     - tile +11.1, top -40.0 (extracted)
     - top 928
     - top: 107 router markers after ten passes, 10 DRC markers in 3
       rules, 121 shorts
     - tile 14,132 um2, top 75,686 um2
     - ``23-west-mirror-broadcast.rst``
   * - 44
     - top
     - run 40's global route, detailed route uncapped (stopped in pass 44)
     -
     -
     -
     - top 928
     - 17 to 24 router markers from pass 22 to 43
     -
     - ``23-west-mirror-broadcast.rst``
   * - 45
     - top
     - the ECO on run 40's route, two variants (stopped with EST-0104)
     - -488.2 extracted, -367.7 global route estimate
     -
     - -40.0
     -
     - not reached
     -
     - ``23-west-mirror-broadcast.rst``
   * - 46
     - top
     - ``signoff run signoff/lim_top.toml --record`` on run 43's databases
     - -488.2 (extracted)
     -
     - -40.0
     -
     - as run 43
     -
     - ``23-west-mirror-broadcast.rst``
   * - 47
     - top
     - run 43's tree, the three mode repair sessions, without (a) and with (b) the cells not to use, to global route
     - a -363.8, b -186.6 (global route estimate)
     -
     -
     - a 906, b 926
     -
     -
     - ``24-mode-repair.rst``
   * - 48
     - top
     - ``b4f1554`` from placement (chain tails by the port), to global route
     - -211.7 (global route estimate)
     - -6,664.0
     -
     - 800
     -
     -
     - ``24-mode-repair.rst``
   * - 48b
     - top
     - run 48's tree, sessions with the clock wire on M5 (``0a79c39``), to global route
     - -47.4 (global route estimate)
     - -312.0
     -
     - 684
     -
     -
     - ``24-mode-repair.rst``
   * - 49
     - top
     - run 48's placement, leaf buffers moved to their sinks, to global route (not taken)
     - -230.4 (global route estimate)
     -
     -
     - 1,973
     -
     -
     - ``24-mode-repair.rst``
   * - 51
     - top
     - repair inside the incremental global route bracket on run 43's route (no detailed route)
     - -194.9 (global route estimate)
     - -2,220.7
     - +8.8
     -
     -
     -
     - ``24-mode-repair.rst``
   * - 52
     - top
     - run 48b's inputs with a grid halo of one row (``993a1df``), to global route
     - -57.9 (global route estimate)
     - -125.7
     -
     - 656
     -
     -
     - ``24-mode-repair.rst``
   * - 50
     - both
     - ``make signoff`` at ``0a79c39`` from a clean checkout, empty HOME (tile SIGNOFF PASS; top FAIL)
     - tile +41.1, top -162.5 (extracted)
     -
     - tile +11.1, top -86.5
     - top 684
     - top 58 router markers, 2 DRC markers, 108 shorts
     -
     - ``24-mode-repair.rst``
   * - 53
     - both
     - ``make signoff`` at ``2f3a64f`` from a clean checkout, empty HOME (tile SIGNOFF PASS; top FAIL on the record alone, since written)
     - tile +41.1, top -166.1 (extracted)
     -
     - tile +11.1, top -96.8
     - top 656
     - top 85 router markers, 17 DRC markers, 104 shorts
     -
     - ``25-route-repair.rst``
   * - 54
     - top
     - repair on run 53's global route in each mode (``grt_repair.tcl``), stopped in the hold repair
     - -58.1 (global route estimate)
     -
     - -129.6 (tile clock trunk 139 ps late on the estimate)
     - 609
     -
     -
     - ``25-route-repair.rst``
   * - 55
     - top
     - run 53's flow with lockup latches into the chains' tails (``5df8857``), routed ten passes and signed off in a run of its own
     - -221.9 (extracted)
     -
     - -60.2 (shift, extracted)
     - 676
     - 42 router markers, 15 DRC markers, 108 shorts
     -
     - ``25-route-repair.rst``
   * - 56
     - top
     - the grid's tile halo by side (0.54 um beside, 0.27 um above and below), supply grid stage only
     -
     -
     -
     -
     -
     -
     - ``25-route-repair.rst``
   * - 57
     - top
     - run 55's global route, the func session of ``grt_repair.tcl`` without its hold step, ten detailed route passes, ``signoff run --only slack,electrical,clocks,routing``
     - -148.0 (extracted)
     -
     - -81.8 (extracted)
     -
     - 1,118 router markers
     -
     - ``26-mesh-and-eco.rst``
   * - 58
     - top
     - the supply mesh rebuilt on run 55's routed database, five trials, ``signoff run --only ir`` on each (VDD 8.55% to 3.30%, VSS 8.47% to 3.51%)
     -
     -
     -
     -
     -
     -
     - ``26-mesh-and-eco.rst``
   * - 59
     - both
     - ``make signoff`` at ``98f472c`` from a clean checkout, empty HOME (tile SIGNOFF PASS; top FAIL on the record alone, since written; VDDA check failed on a structure rule of the old grid)
     - tile +41.1, top -130.9 (extracted)
     -
     - tile +11.1, top -38.2
     - top 753
     - top 68 router markers, 6 DRC markers, 120 shorts
     -
     - ``26-mesh-and-eco.rst``
   * - 60
     - top
     - the hold ECO (``make top-eco``'s scripts) on run 55's route, six detailed route passes, ``signoff run --only slack`` and ``--only routing``
     - -223.7 (extracted)
     -
     - +7.7 (extracted)
     -
     - 509 router markers
     -
     - ``26-mesh-and-eco.rst``
   * - 61
     - top
     - run 55's tree with the repair sessions reading the clock gates without their enable condition and shift split by corner, to global route, ten detailed route passes, ``signoff run --only slack,electrical,clocks,routing``
     - -170.6 (extracted)
     -
     - -59.1 (extracted)
     - top 736
     - 87 router markers
     -
     - ``26-mesh-and-eco.rst``
   * - 62
     - top
     - query sessions on run 55's tree: the tiles' clock trunk on the global route's estimate, with the flow's clock layers and with M6 and M7 alone
     -
     -
     -
     - 656, 1,153
     -
     -
     - ``26-mesh-and-eco.rst``
   * - 63
     - top
     - run 59's placement, the tree with the builder's leaf buffers moved to their sinks, to the repair sessions after the tree (``make top-cts``)
     - +42.3
     - 0
     - clock slew at clk's registers 37.0 ps (run 59's tree: 115.9)
     -
     -
     -
     - ``27-leaves-band-reset.rst``
   * - 64
     - tile
     - run 59's tree with the spine band blockage's holes clipped to the band, to global route
     -
     -
     -
     - 377 (282 on M5)
     -
     -
     - ``27-leaves-band-reset.rst``
   * - 65
     - top
     - ``2801157`` with the west feed's dummy-load fix (``a28a0c2``) on run 59's tile, synthesis to global route
     -
     -
     -
     - 1,473 (run 59: 753)
     -
     -
     - ``27-leaves-band-reset.rst``
   * - 66
     - both
     - ``make signoff`` from a clean checkout of ``a28a0c2`` with an empty HOME: tile ``SIGNOFF PASS`` (run 59's tile), top ``SIGNOFF FAIL`` (failed: slack, record; open: routing, ir, drc, lvs, clocks, electrical)
     - -272.1 (extracted)
     -
     - -75.7 at FF, -116.1 at SS (extracted)
     - 1,473
     - 13 markers, 26 LVS shorts, 208 router markers
     - 75,686 um2 die
     - ``27-leaves-band-reset.rst``
   * - 67
     - top
     - run 65's placement (run 66's synthesis), the tree with the clustered leaves alone moved, stopped after the tree stage's balancing
     -
     -
     - frame branches +52.8 to +112.5 ps after the mean (run 66: +59.0 to +126.1)
     -
     -
     -
     - ``27-leaves-band-reset.rst``
   * - 68
     - top
     - run 66's placement, tree with the clock gates sized (``82849c6``), global route
     - -203.3 (global route)
     - -1,337 (global route)
     - -75.8 at FF (global route)
     - 1,456
     -
     -
     - ``28-gates-dummies.rst``
   * - 69
     - tile
     - run 59's tile tree, the spine band blockage corrected at 12 um, global route
     -
     -
     -
     - 272 (stopped with congestion)
     -
     -
     - ``28-gates-dummies.rst``
   * - 70
     - top
     - run 66's global placement, repair with 50% slew and capacitance margins and the sized gates, global route
     -
     -
     -
     - 3,192
     -
     -
     - ``28-gates-dummies.rst``
   * - 71
     - top
     - run 66's placement, tree with the gates sized and the dummy loads beside their drivers (``31a2eb1``), global route
     - -142.3 (global route)
     - -1,262 (global route)
     - -84.3 at FF (global route)
     - 1,381
     -
     -
     - ``28-gates-dummies.rst``
   * - 73
     - top
     - copies of run 66's routed top with the supply grid rebuilt: tile supply pins widened to 0.216 or 0.408 um, M6 and M7 straps denser; ``signoff run --only ir`` alone
     -
     -
     -
     -
     -
     -
     - ``28-gates-dummies.rst``
   * - 74
     - top
     - run 71 with the frame gates allowed to move up against -120 ps of enable slack, global route
     - -230.7 (global route)
     - -2,666 (global route)
     - -85.2 at FF (global route)
     - 1,347
     -
     -
     - ``28-gates-dummies.rst``
   * - 72
     - both
     - ``make signoff`` from a clean checkout of ``31a2eb1`` with an empty HOME: tile ``SIGNOFF PASS`` (the tile of runs 59 and 66), top ``SIGNOFF FAIL`` (failed: slack, record; open: routing, ir, drc, lvs, clocks, electrical)
     - -276.4 (extracted)
     -
     - -67.0 at FF, -78.0 at SS (extracted)
     - 1,381
     - 3 markers, 10 LVS shorts, 103 router markers
     - 75,686 um2 die
     - ``28-gates-dummies.rst``
   * - 75
     - both
     - lock qualification and PHY bridge (``64e3526``): tile stages built at ``73b0c17``, top stages at ``64e3526``, then ``make signoff`` at ``3928eaf`` with an empty HOME; tile ``SIGNOFF PASS``, top ``SIGNOFF FAIL`` (failed: clocks, record; open: routing, ir, drc, lvs, slack, electrical)
     - -304.6 (extracted)
     - -10,330 (extracted)
     - -56.2 at FF, -21.5 at SS (extracted)
     - 1,231
     - 4 markers, 22 LVS shorts, 103 router markers
     - 75,686 um2 die
     - ``29-lock-bridge.rst``
   * - 76
     - both
     - ``make signoff`` at ``a509030`` from a fresh clone with an empty HOME, run 75's figures in every check; tile ``SIGNOFF PASS``, top ``SIGNOFF OPEN`` (open: routing, ir, drc, lvs, slack, clocks, electrical); then the full-die DRC check on its layouts
     - -304.6 (extracted)
     - -10,330 (extracted)
     - -56.2 at FF, -21.5 at SS (extracted)
     - 1,231
     - 4 markers on sign-off's windows; full die 500,406 markers in 14 rules (tile 1,340 in 3); 22 LVS shorts, 103 router markers
     - 75,686 um2 die
     - ``30-full-die-drc.rst``
