Runs 32 and 33: make signoff on the spine band
==============================================

Run 32: make signoff at 31ef599 (cut off)
-----------------------------------------

``make signoff`` from a clean clone with an empty HOME, started at 18:47 on
the configuration of trial 31b (band, PHY at 0.3 um, shift hold), with the
fixed thread counts of ``23f5f95`` and ten detailed route passes. The
machine it ran on was shut down while the top's detailed route was in its
third pass, and its build folder was lost with it. What it had reached,
from its log as read during the run:

* ``tile_flow``: passed; the tile routed clean, as in run 30.
* ``tile_signoff``: ``SIGNOFF FAIL lim_tile``, 27 checks passed, failed:
  electrical. At SS, in func and in shift::

      slew  memory_clock_buffer_8/A   0.3246 ns   limit 0.32 ns
      slew  memory_clock_buffer_9/A   0.3244 ns   limit 0.32 ns

  Setup +42.4 ps, hold +3.2 ps, die 14,132 um2, cell area 3,790 um2. The
  memory clock trunk left the ``clk`` pin on M3 under the band, since the
  band had taken its M5.
* ``tile_views``: passed.
* ``top_flow``: the global route gave an overflow of 646, the figure of
  trial 31b, and the detailed route's first two passes left 28,211 and
  10,472 violations, as 31b did: the fixed thread counts repeat the trial.

Top sign-off and the project's own checks did not run.

The tile's clock column
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin keeps its M5 through the whole band, 1.5 um to each side
(``tile_clock_column`` in ``flow/lim_top/tile_band.tcl``), in the tile's
own blockage and in both LEF views. Tried on a scratch clone from run 32's
tile tree: the route was clean after five passes, and
``signoff run signoff/lim_tile.toml --only electrical,timing,routing`` passed
electrical 13 of 13 and slack 36 of 36 (setup +41.1 ps, hold +11.1 ps).
That scratch clone was lost with the machine; the change was written again
from its description and lands in ``a3c106e``, which run 33 builds.

Run 33: make signoff at a3c106e
-------------------------------

``make signoff`` from a clean clone with an empty HOME, started at 20:41 and
ended at 00:03 with ``failed: top_signoff handoff`` and ``pending own
checks: flat_timing``. Steps and times::

    tile_flow      20:41   PASS   38 min
    tile_signoff   21:19   PASS    9 min   SIGNOFF PASS lim_tile: 28 passed
    tile_views     21:28   PASS    1 min
    top_flow       21:29   PASS  111 min   global route 790, ten detailed route passes
    top_signoff    23:20   FAIL   28 min   failed: parasitics, slack, record
    own checks     23:48   flat_timing MISS (pending), handoff FAIL, the rest PASS

The tile
~~~~~~~~

With the clock column the tile signs off again::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup +41.1 ps, hold +11.1 ps, die 14,132 um2, cell area 3,789.5 um2,
    utilization 52.5%, IR drop 0.33%, 0 router violations, 0 DRC markers

The top's route
~~~~~~~~~~~~~~~

Global route (``5_1_grt.log``)::

    Layer   Resource   Demand    Overflow
    M2       197,874    65,772       47
    M3       302,582   120,137       17
    M4       281,056   109,082      167
    M5       430,463   169,519      194
    M6     1,407,767   411,194      273
    M7     1,700,934   345,026       92
    total  4,320,676 1,220,730      790

The placement differs from trial 31b's (overflow 646), since the tile's new
views changed the timing that the placer reads. Detailed route, violations
after each pass::

    pass         1       2       3      4      5      6     7     8     9    10
    run 31b 28,211  10,472  10,792  2,764  1,678  1,349
    run 33  27,740   9,547   9,616  2,025  1,281  1,071   913   788   774   678

Markers after pass 10 (``5_route_drc.rpt``): 274 shorts, 156 end-of-line
keep-outs, 132 metal spacing, 77 cut spacing, 32 end-of-line spacing, 7 cut
shorts; M6 226, M5 182, M7 110, V6 50, V5 25, M2 to M4 76, V3 and V4 9. All
678 lie at x 120 to 200 um, y 105 to 140 um; by 20 um of x: 36 at 120, 377
at 140, 117 at 160 and 148 at 180. The marker map
(``doc/images/lim_top_markers.png``, drawn by ``make top-markers``) shows
two clusters: along both west tiles' spine edges at x 130 to 165 um, which
is the tile's east third, where its 128 ``gate_data`` pins, the probe pins
and the gather and serve ports 2 and 3 stand, and along the channel's two
edges within 15 um of the spine.

Cut budget on this global route (``flow/budget/cut_budget.py``)::

    worst spine cut, x = 177.3 um: 527 nets (247 crossbar logic, 150 response bus, 86 request bus, 33 clock)
      spine          M2 131 / 102   M4 143 / 135   M6 127 / 123   (guides / free tracks)
      edge bands     M6 103 / 98 (south), 106 / 102 (north)
    channel crossing, x = 183.0 um: 604 nets (262 crossbar logic, 207 response bus, 73 request bus)
    link logic above the PHY, x = 57.8 um: 565 nets (386 gate vector)
    M7 across the tile edges, x 120 to 200 um: 250 to 322 guides against 274 free tracks per 20 um

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``SIGNOFF FAIL lim_top (not signed off): 19 passed; failed: parasitics,
slack, record; open: rtl, routing, ir, drc, lvs, clocks, electrical``.

* parasitics passes: ``link_rx_p`` and ``link_rx_n`` have their wire to the
  PHY (``510635c``), and the check fails only on the pending row that no
  longer matches anything (``nothing fails under the pending row
  lim_top:parasitics:*: remove the row``). The row is removed.
* slack: setup -321.0 ps at SS (155 endpoints, step_trigger to
  ``u_seq/trigger``), and a new miss at TT, -48.6 ps on 21 endpoints
  (``scan_in[4]`` to ``scan_in_stage[4]``), which had no row; hold -72.7 ps
  SS, -76.7 ps TT, -79.5 ps FF in func and shift, all on station 0's gather
  shift paths (``gather_data[1][9]`` QN to ``gather_data[0][9]`` SI). The
  shift hold stage removed run 24's -141.3 ps on the link FIFO.
* record: the top's figures moved from run 24's in ``runs/signoff.csv``.
* clocks: ``clk`` port skew 82.3 ps at SS (91.0 in run 24), clock slew
  330.4 ps at TT on 933 pins.
* routing 678 markers, lvs 101 shorts (VDD to VSS among them), drc 58
  markers in 10 rules (161 in 8 in run 24), IR 40.5% VDD and 8.4% VSS on the
  shorted grid (60.5% and 19.3%), electrical slew up to 1.205 ns on 3,041
  pins.
* rtl: 73 of 4,575 registers differ (1,161 in run 24), all in crossbar
  station 3, and the ``rst_n`` inputs of three tiles, whose reset registers
  synthesis merged into one. The link's state machine and ``cfg_target``
  now pair (``synth_keep.tcl``).

``signoff run --release`` on run 33's databases, at each level with the
pending file of ``a3c106e``::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lim_top (not signed off): 19 passed; failed: rtl, routing, ir, drc, lvs,
      parasitics, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

At a release an open item fails, so the top's pending rows count as
failures. Release 1.0 is not made.

Own checks
~~~~~~~~~~

Scan shift through every chain (tile 8 of 8, top 16 of 16), four-state
simulation, tile utilization, channels, SLVT share at both levels, gather
round trip, VDDA drop and the PHY view check pass. Flat timing now runs to
the end in all four sessions (run 24 stopped on the two nets without
parasitics) and fails in three::

    mode  corner  worst    failing  tile port budgets (ps)
    func  ss     -338.8      222    NE -120.4  NW -55.5  SE -140.5  SW -62.1
    func  ff      -79.4      208    NE  -35.5  NW -45.1  SE  -26.9  SW  +6.6
    shift ss    +1414.6        0
    shift ff      -79.4       47    NE  +35.3  NW -30.7  SE  -15.2  SW  +6.6

The hand-off views were built from run 33's databases and eight of their
nine checks pass; the ninth found that ``lim_tile.lef`` obstructs two of its
own pins, VDD and VSS, under the clock column's M5 obstruction. The column
is cut around the supply pins in ``c5d5431``; the slow abstract written from
run 33's tile with that change has no covered pin, and it has not been
through ``make signoff``.

Run 34: the top's M6 straps taken off the bands beside the spine (trial)
------------------------------------------------------------------------

The cut budget counts 98 and 102 free M6 tracks in the 8 um bands over the
tile edges, of about 125, and the top's M6 straps with their V5 arrays to
the tiles' M5 straps and V6 arrays to M7 take the rest. On a copy of run
33's ``4_cts.odb``, ``flow/lim_top/spine_straps.tcl`` with
``TOP_STRAP_BAND=8`` removed the straps that lie within 8 um of the spine
over the tiles::

    [INFO FLW-0932] M6 straps within 8 um of the spine removed: 7 straps, 1329 V5 and V6 vias

(the message numbers were changed after the run). The placement is run
33's, so the comparison is of the route alone. Global route, 4 threads::

    Layer   run 33 overflow   run 34 overflow
    M2             47               37
    M3             17               23
    M4            167              108
    M5            194              204
    M6            273              225
    M7             92              102
    total          790              699

M6 resources rose by 15,294 (1.1%), the free M6 tracks in the bands from
98 and 102 to 119 and 118, and the router filled them (126 and 117 guides).
Detailed route on 5 threads, violations after each pass::

    pass          1       2
    run 33   27,740   9,547   (10 threads)
    run 34   27,032   9,821   (5 threads)

No gain after two passes, and the marker map of run 33 puts the markers at
the tiles' pin rows rather than under the straps. The run was stopped after
pass 2 to free the cores, and the IR drop without the straps was not
judged. Not kept.

Run 35: the west tiles mirrored (trial)
---------------------------------------

Run 33's marker map puts 377 of its 678 markers along the west tiles'
spine edges at x 140 to 160 um. That is the tile's east third, where
``flow/lim_tile/pins.tcl`` places the 128 ``gate_data`` pins, the probe
pins and ``sts_sched_error``, beside gather and serve ports 2 and 3, and it
lies next to the channel crossing, where the crossbar is densest. The gate
vector comes from the link logic in the north-west. Mirrored about y, a
west tile shows its gate pins to the west, toward the link logic that drives
them, and its configuration, scan and sequencer pins, which carry far fewer
crossbar nets, to the channel. The probe pins move west too, away from the
probe stream's registers at the spine's east end. The tile and its views are
unchanged: the trial ran on a scratch clone of ``60cd013`` with run 33's tile
views, which predate the LEF fix of ``c5d5431``.

``TOP_WEST_MIRROR=1`` places ``u_tile_nw`` MY and ``u_tile_sw`` R180, at
x = 58.332 um instead of 58.320 um, so that the mirrored pins stay on the
top's M5 tracks; the channel is then 9.816 um. From run 33's synthesis and
tile views, on 6 threads to the global route::

    Placed u_tile_nw (lim_tile) at 58.332 127.990 MY
    Placed u_tile_sw (lim_tile) at 58.332 0.000 R180

    Layer   run 33 overflow   run 35 overflow
    M2             47               30
    M3             17               32
    M4            167               64
    M5            194              181
    M6            273              259
    M7             92               63
    total          790              629
    demand   1,220,730        1,188,248

Detailed route on 10 threads, capped at ten passes as in ``make signoff``::

    pass         1       2       3      4      5      6     7     8     9    10
    run 33  27,740   9,547   9,616  2,025  1,281  1,071   913   788   774   678
    run 35  22,998   7,342   7,548  1,224    499    299   219   190   169   148

The 148 markers left (47 shorts, 40 end-of-line keep-outs, 22 metal
spacing, 15 rechecks, 14 cut spacing; M2 to M4 86, M5 29, M7 12, M6 6) lie
at x 100 to 150 um, along the west tiles' spine edges over their middle
third and in the spine at x 117 um, with four on the channel's west edge
(``doc/images/lim_top_markers_mirror.png``): 76 at x 115 to 120 um and 52
at x 130 to 140 um, around the west tiles' clock pins and their gather and
serve ports 0 and 1, which now face the channel. The markers moved as well
as fell. The placement differs from run
33's, and placement alone moved the overflow between 646 and 6,607 on
near-equal inputs in runs 28 to 31, so a single trial does not separate the
orientation from the placer's spread. The fall of the markers in every pass,
by four to five times from pass 5 on, is beyond what the spread of runs 31b
and 33 showed (about a fifth); the overflow's fall, 790 to 629, is not.

Flat timing on the capped route, after the flow's finish stage
(extraction) on the same scratch build and ``make flat-timing`` with run
33's tile netlist and SPEF::

    mode  corner   run 33    run 35
    func  ss       -338.8    -568.9   (u_probe/request_tile[0] to u_link_fifo/read_data[85])
    func  ff        -79.4     -51.5
    shift ss      +1414.6    -325.7   (1 endpoint, u_link_rx/word[27] to scan_out[1])
    shift ff        -79.4     -51.5

    func SS tile port groups (ps)   NW      SW      NE      SE
    sequencer, run 33             +128.2  +123.2   +65.6   +45.0
    sequencer, run 35             -162.3  -161.5  -197.7  -197.2
    configuration, run 33          -55.5   -62.1  -119.0  -140.5
    configuration, run 35         -236.1  -234.9  -266.4  -265.9
    gate vector, run 33             +7.8    +6.3  -120.4   -50.1
    gate vector, run 35            +36.2    +7.5  -135.4   -91.1

The gate vector gains at the west tiles, as intended, but the sequencer and
configuration broadcasts, which reach all four tiles from the north-west
block, lose 120 to 360 ps at every tile: their west-tile pins now stand 75
to 95 um further east, and the nets and buffers that they share with the
east tiles grew with them. The review's serious finding stands, with a
figure: as it is, the mirror trades route markers for setup at the tile
ports. A sequencer and configuration path with a register stage near the
channel, or their pins kept in the tile's middle third, would be needed
before the mirror can be taken.

The change departs from the plan, which places the north tiles R0 and the
south tiles MX, so it stays an option. The plan's review of it (``doc/design_review.rst``,
section Review of the west tile mirror) found one serious gap: the tile port
budgets are not measured in the mirrored placements. Timing, the clock tree to the mirrored tiles'
clock pins, flat timing over the mirrored placements and the sign-off
checks were not run on this trial.
