Runs 40 to 43: the west tiles mirrored, with the broadcast registers free
=========================================================================

Run 38's flat timing put the configuration ports of every tile 67 to
237 ps over their budget and the gate vector's 114 to 206 ps, and its
global route ended with an overflow of 2,240 on a demand of 1,300,456.
The worst paths into the tiles start at registers of the link core and the
sequencer that ``west_units.tcl`` holds in the north-west block while the
rest is placed: ``u_link_core/cfg_data[40]`` (NE, -237.3 ps),
``u_link_core/gate_load`` (NE, -205.6 ps) and ``u_seq/seq_slot[1]``
(NE, -15.0 ps), each broadcast to all four tiles (flat timing of run 38,
``func_ss_groups.txt``)::

    u_tile_ne.configuration = input slack -237.3 ... start u_link_core/cfg_data[40]$_DFF_P_/QN end u_tile_ne/u_cfg/write_data[40]$_DFF_P_/D
    u_tile_ne.gate_vector = input slack -205.6 ... start u_link_core/gate_load$_SDFF_PN0_/QN end u_tile_ne/u_gate/load_q$_SDFF_PP0_/D
    u_tile_ne.sequencer = input slack -15.0 ... start u_seq/seq_slot[1]$_SDFF_PN0_/QN end u_tile_ne/slot_q[1]$_DFF_P_/D

Run 35 had mirrored the west tiles (``TOP_WEST_MIRROR=1``) on run 33's
inputs: the detailed route's markers after ten passes fell from 678 to 148,
but the sequencer and configuration ports lost 120 to 360 ps, since their
west-tile pins then stand beside the channel crossing, 75 to 95 um further
from the north-west block. With the mirror, the sequencer and configuration
pins of all four tiles stand within about 50 um of the channel crossing, so
the registers that drive them can serve all four from one place.

The change
----------

``west_units.tcl`` now finds the cells that drive the tiles' ``seq_``,
``cfg_`` and ``gate_`` pins, walking back from each pin through inverters
and buffers to the register, and leaves them out of the north-west block,
as the gate vector's frame buffers already were. The main placement then
takes them towards the tiles. It stops (FLW 958) if it finds fewer than
the 605 registers (12 sequencer, 80 configuration, 512 gate data and the
gate load). In both runs below::

    [INFO FLW-0959] 1210 cells driving the tiles' seq_, cfg_ and gate_ pins (605 registers) left to the main placement
    [INFO FLW-0940] 7810 cells of the link layer, sequencer and resets placed in the north-west block

Both runs start from run 38's synthesis and tile views (the RTL and the
synthesis scripts are unchanged since ``6f36fda``), on scratch clones, with
the flow's thread counts for placement and the tree (6) and shift hold (4),
and 7 threads for the global route (the flow uses 8).

Run 40: mirror and free broadcast registers, to global route
------------------------------------------------------------

::

    Placed u_tile_nw (lim_tile) at 58.332 127.990 MY
    Placed u_tile_ne (lim_tile) at 187.920 127.990 R0
    Placed u_tile_sw (lim_tile) at 58.332 0.000 R180
    Placed u_tile_se (lim_tile) at 187.920 0.000 MX

Run 41: free broadcast registers in the plan's orientation, to global route
---------------------------------------------------------------------------

The same change with ``TOP_WEST_MIRROR=0``.

Global route
------------

Final congestion reports (overflow by layer)::

    layer    run 38   run 40   run 41
    M2          206       50      656
    M3           27       66      159
    M4          432       70    1,269
    M5          551      263      842
    M6          761      392    1,748
    M7          263       87      410
    total     2,240      928    5,084
    demand  1,300,456 1,169,960 1,499,111
    wire (um) 849,379  768,326  965,603

Run 40's demand is the lowest of any top placement so far (run 33:
1,220,730; run 35: 1,188,248). Run 41's placement spread 114 um2 of the
crossbar outside the spine and the channel (run 40: 0.2 um2), which its
wire length follows; placement alone has moved the overflow between 646
and 6,607 on near-equal inputs before (runs 28 to 31), so run 41 does not
show that the free registers harm the plan's orientation, only that they
do not rescue it.

Worst setup slack at SS into each tile pin group, on the global route's
parasitics (``estimate_parasitics -global_routing``, the flow's SDC, in ps)::

    tile  group           run 38   run 40   run 41
    NW    sequencer       +198.4   +163.7   +365.7
          configuration    +83.2   +119.3    +47.2
          gate vector      -37.6   +208.9    +99.7
          probe request   +129.9   +415.6    +57.1
    NE    sequencer       +108.8   +120.7   +223.8
          configuration    -48.9    +52.8   -105.7
          gate vector     -137.7    +85.7    -27.2
          probe request    -79.6   +178.6    -89.0
    SW    sequencer       +197.4   +163.7   +367.0
          configuration    +83.0   +120.1    +51.5
          gate vector      -37.8   +284.6    -15.9
          probe request   +129.6   +357.3    +57.3
    SE    sequencer       +131.3   +120.6   +223.9
          configuration    -25.8    +53.1   -105.7
          gate vector     -114.6    +52.5     -5.9
          probe request    -56.4   +178.2    -89.0

    whole design: WNS  run 38 -390.3, run 40 -367.7, run 41 -225.1
                  TNS  run 38 -19,164.0, run 40 -11,304.5, run 41 -15,506.5

Every group of every tile is positive in run 40. The worst paths left are
the crossbar's own, from a station's response register to a gather
register, on nets that the shift-mode hold repair buffered at the driver::

    u_xbar/g_station[2].response[0][23]$_DFF_P_/QN (SDFHx1)  fanout 5, 57.7 fF, slew 741.3 ps
    hold8845/Y (HB4xp67)                                      fanout 3, 15.3 fF, 536.5 ps
    ...
    u_xbar/g_station[2].gather_data[3][23]$_DFF_P_/D          slack -367.7 ps

After the tree's functional repair run 40 read a worst setup slack of
+74.0 ps on placement parasitics; the shift-mode hold repair that follows
(205 endpoints, worst -149.9 ps before) puts hold buffers on nets that the
functional paths share, and no setup repair sees the design after it.

Detailed route of run 40
------------------------

Ten passes on 7 threads from run 40's global route, as ``make signoff``
caps them (``DETAILED_ROUTE_END_ITERATION=9``), 75 minutes, 17.9 GB at
peak::

    pass         1       2       3      4      5      6     7     8     9    10
    run 33  27,740   9,547   9,616  2,025  1,281  1,071   913   788   774   678
    run 35  22,998   7,342   7,548  1,224    499    299   219   190   169   148
    run 38  32,261  14,424  15,699  7,527  5,801  5,037 4,190 3,842 3,795 3,440
    run 40  22,852   7,658   7,665  1,510    749    493   337   238   210   107

The 107 markers left are the fewest of any top route so far.

The mirror is taken (``TOP_WEST_MIRROR ?= 1`` in ``config.mk``), with the
free broadcast registers, at ``0aa8633``.

Run 42: repair on a trial global route, then a new global route (trial)
-----------------------------------------------------------------------

The flow skips repair after the global route (``SKIP_INCREMENTAL_REPAIR``)
since run 19, when it ran on for over 30 minutes on a congested route, and
``route_layers.tcl`` skips the incremental routes that bracket it
(FLW 981). With run 40's overflow of 928 the repair was tried again on a
scratch copy of run 40's tree, with ``SKIP_INCREMENTAL_REPAIR=0`` on 8
threads::

    repair_design:  367 slew violations; 177 resized, 545 buffers in 336 nets   742 s
    repair_timing:  setup 137 endpoints, WNS -156.5 ps to +2.5 ps (39 buffers
                    removed, 23 resized); hold 392 endpoints to +9.8 ps with
                    32 hold buffers ("Unable to repair all hold checks within
                    margin")                                                    980 s

With the incremental routes skipped, the repaired nets have no route, so
the repaired database was then routed again from scratch, as the flow's
global route stage on 6 threads::

    layer    run 40   run 42
    M2           50      284
    M3           66      106
    M4           70      383
    M5          263      600
    M6          392      853
    M7           87      289
    total       928    2,515
    demand  1,169,960 1,247,276

    WNS  run 40 -367.7 ps, run 42 -184.5 ps
    TNS  run 40 -11,304.5 ps, run 42 -1,801.7 ps

The repair's 577 buffers and the legalizing that follows raised the demand
by 6.6% and the overflow nearly three times, and the new route detoured
other nets: ``cfg_data[16]`` now misses at NW, NE and SE by 139.3 to
179.7 ps, and the worst crossbar paths moved to other bits
(``g_station[1].gather_data[1][6]``, -184.5 ps). Repair on a route that is
then thrown away does not carry over. Not taken; the misses that remain
after the route are for a repair on the routed database.

Run 43: ``make signoff`` at ``0aa8633``
---------------------------------------

One uninterrupted ``make signoff`` from a clean clone of ``0aa8633``, with
an empty HOME, 09:35 to 12:31 (tile flow 38 minutes, top flow 100 minutes,
top sign-off 20 minutes). The top's placement and global route repeat run
40's exactly (overflow 928, demand 1,169,960), and so do its ten detailed
route passes, which end with 107 markers. The run's own lines::

    PASS tile_signoff
    SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: slack; open: routing, ir, drc, lvs, clocks, electrical, record
    flat_timing: FAIL in 4 of 4 sessions
    PASS scan_tile, scan_top, fourstate, tile_utilization, tile_channels, slvt_share_tile,
         slvt_share_top, gather_round_trip, vdda_drop, phy_check, handoff

Before and after, at the top::

    figure                               run 38                run 43
    global route overflow                2,240                 928
    router markers after ten passes      3,440                 107
    DRC markers on the windows drawn     363 in 13 rules       10 in 3 rules
    LVS shorts                           148                   121
    setup, func SS                       -487.6 ps (557)       -488.2 ps (325)
    setup, func TT                       -73.1 ps (11)         met
    hold SS / TT / FF                    -63.5 / -41.3 / -51.3 -40.0 / -27.5 / -23.0 ps
    clock slew at TT                     339.8 ps              254.2 ps
    signal slew at SS                    1.123 ns, 3,341 pins  1.131 ns, 3,219 pins
    IR drop VDD / VSS (shorted grid)     66.4% / 8.4%          73.8% / 8.5%

    flat timing, func SS tile port budgets (worst group, ps)
                                         NW      NE      SW      SE
    run 38                             -114.4  -237.3  -133.6  -212.9
    run 43                              -36.1   -97.3   -36.3   -97.6

    flat timing worst slack (ps)         func SS  func FF  shift SS  shift FF
    run 38                               -487.6   -51.3    +1401.2   -51.3
    run 43                               -488.2   -23.0    -324.2    -8.8

The route, the DRC, the tile port budgets and hold all moved the right
way. The worst setup path did not: it is the crossbar response net of
run 40's global route (``g_station[2].response[0][23]`` to
``gather_data[3][23]``), which the shift-mode hold repair buffered at its
driver after the last setup repair, and the extracted wires confirm it.
A new miss appeared in shift: ``u_link_rx/word[63]`` to ``scan_out[1]``
(-314.2 ps at SS against its output budget), a chain whose last flop now
stands far from its port. ``signoff run --release`` was not run on this
run's databases.

Run 44: the same route uncapped (trial)
---------------------------------------

On a scratch copy of run 40's global route, ``detailed_route`` with the
router's default 64 passes on 5 threads. Passes 1 to 10 repeat run 40's;
then::

    pass   11  12  13  14  15  16  17  18  19  20  21  22 ... 40  41  42  43  44
           83  75  75  37  37  37  32  64  31  31  31  24 ... 17  17  20  20  20

It held between 17 and 24 markers from pass 22 and was stopped in pass 44
to free the cores. More passes do not end the route; the last markers need
a change at their place.

Run 45: the ECO on the global route's parasitics (trial)
--------------------------------------------------------

Run 39's ECO stopped with a segmentation fault in setup repair on the
extracted parasitics. On run 40's route (extracted: setup -488.2 ps, hold
-40.0 ps, the same as run 43's sign-off), two variants of ``eco.tcl`` were
tried on a scratch copy:

* the placement's estimate set before the SPEF is read: setup repair stops
  at once with ``[ERROR EST-0104] inconsistent parasitics state``;
* no SPEF; a global route of every net, ``estimate_parasitics
  -global_routing`` (setup -367.7 ps, hold -36.1 ps), the tile trunk check
  (two or three delay buffers at NE, SW and SE), a second global route for
  the new buffers' nets, then ``repair_design``: it stops with the same
  EST-0104.

The ECO stays out of ``make signoff`` and its script is unchanged. Both
variants keep ``define_process_corner`` from the extraction setup, which
is the one parasitics setting they share with the run that crashed; it was
not tried without it.

Run 46: the record
------------------

``signoff run signoff/lim_top.toml --record`` on run 43's databases, in a
run of its own, wrote the top's 16 figures to ``runs/signoff.csv`` (setup
-0.488168 ns, hold -0.040028 ns, cell area 4,091.92 um2, wire 674,282 um,
in place of run 24's). Its other checks gave run 43's results::

    record: fail pending/*: nothing fails under the pending row lim_top:record:*: remove the row
            note: 16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: slack, record; open: routing, ir, drc, lvs, clocks, electrical

The record's pending row is removed with the new figures.
