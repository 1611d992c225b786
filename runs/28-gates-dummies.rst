Runs 68 to 72: clock gate sizes, dummy loads at their drivers, repair margins, a shallower tile band
====================================================================================================

Run 66's sign-off at ``a28a0c2`` was read again on its extracted
parasitics (SS, ``signoff/lim_top`` layout and SPEF, one corner loaded)
before these runs.

* The link core's gated frame branches. The worst hold path at SS ended at
  ``u_link_core/g_frame[0].buffer[5]``, launched by
  ``u_link_fifo/read_data[5]`` from a leaf of the west clock feed at
  571.8 ps and captured at 753.6 ps. On the capture side the clock gate
  ``g_frame[0].u_clock_gate/u_icg``, the RTL's ``ICGx1``, drove 18.9 fF
  with 240.7 ps of slew and took 128.0 ps from ``CLK`` to ``GCLK``; the
  subtree's root buffer after it took 68.8 ps more on that slew. All five
  of the link core's and the probe's working gates were ``ICGx1`` with
  117 to 241 ps of slew on ``GCLK``.
* The frame gates could not be moved up the tree (``clock_repair.tcl``,
  FLW-0976): their enables had 8.7 to 52.6 ps of slack. The worst enable
  path starts at ``u_link_core/engine_index[2]``, whose leaf
  (``clkbuf_leaf_19_west_clock_regs``) delivered the clock at 678.0 ps,
  146 ps after the mean of ``clk``'s registers (531.9 ps); 1,544 of the
  4,656 registers of ``clk`` came more than 100 ps after that mean, most
  of them below the west clock feed.
* Dummy loads. The clock tree builder balances a net's load with dummy
  cells (``clkload*``, an inverter or buffer with its output open) placed
  at the net's H-tree point. ``clock_leaves.tcl`` (run 63) moves a leaf
  buffer to its sinks but left its dummy behind, and counted the dummy
  among the sinks. On run 66's routed top 173 of the 236 dummies stood
  more than 10 um from the mean of their net's other sinks, up to
  90.5 um; leaf nets reached 201 and 216 um of routed wire
  (``clkbuf_leaf_8_clk_regs``, ``clkbuf_leaf_19_clk_regs``), and the
  leaves of the frame clocks had their dummies 60 to 77 um away
  (``clkbuf_4_2_0_u_link_core/frame_clk[2]``: 98.9 um of wire). Query:
  a Python session on ``final.odb`` that measures each ``clkload*``
  against its net's other sinks.
* The clock trunk to the west feed: ``wire7164`` to ``west_clock_feed``
  is 187.1 um of routed wire for pins 102.7 um apart (Manhattan), 83.8 ps
  of delay at SS. Not addressed here.

Two changes came of this, each in the tree stage:

* ``82849c6``: a clock gate whose registers come more than 12 ps late
  takes the smallest size (``ICGx1`` to ``ICGx5``, same threshold voltage)
  whose ``GCLK`` slew is within 60 ps, before the move up the tree
  (FLW-1005).
* ``31a2eb1``: a leaf's position is its registers' mean, without the
  dummies, and every dummy goes beside its driver before legalization
  (FLW-1006).

Run 68: clock gates sized, on run 66's placement
------------------------------------------------

``make top-cts top-global-route`` from run 66's ``3_place.odb`` with
``82849c6`` (the tile's abstract and thread counts as in run 66)::

    [INFO FLW-1005] u_link_core/g_frame\[0\].u_clock_gate/u_icg: ICGx1_ASAP7_75t_L to ICGx3_ASAP7_75t_L, gated clock slew 46.1 ps
    [INFO FLW-0976] u_link_core/g_frame\[0\].u_clock_gate/u_icg: 128 registers +84.5 ps about the mean, enable slack 51.1 ps, moved up 0 levels
    [INFO FLW-1005] u_link_core/g_frame\[1\].u_clock_gate/u_icg: ICGx1_ASAP7_75t_L to ICGx2_ASAP7_75t_L, gated clock slew 55.4 ps
    [INFO FLW-0976] u_link_core/g_frame\[1\].u_clock_gate/u_icg: 128 registers +30.9 ps about the mean, enable slack 6.5 ps, moved up 0 levels
    [INFO FLW-1005] u_link_core/u_staged_clock_gate/u_icg: ICGx1_ASAP7_75t_L to ICGx3_ASAP7_75t_L, gated clock slew 44.8 ps
    [INFO FLW-0976] u_link_core/u_staged_clock_gate/u_icg: 210 registers +9.8 ps about the mean, enable slack 177.1 ps, moved up 0 levels

On the tree stage's estimate the frame branches came 59.0 to 126.1 ps
late in run 66 and 30.9 to 84.5 ps late here; the staged branch (the
worst port register's in run 66) 50.2 ps and 9.8 ps. The link FIFO's
gates (early, on ``link_clk``) and the probe's pair gates (``GCLK`` slew
18 to 23 ps) keep ``ICGx1``.

Run 69: the tile's spine band at 12 um, corrected
-------------------------------------------------

Run 64 had routed the tile with the band blockage corrected (holes
clipped to the band before they are joined) and found 377 of overflow at
20 um. Run 69 took the same correction with a band of 12 um to the
tile's global route (run 59's tile tree, 8 threads)::

    M2              280965         92804           33.03%             1 /  0 / 46
    M3              329171        144952           44.04%             0 /  2 / 78
    M4              270062         54822           20.30%             2 /  1 / 21
    M5              204267         23578           11.54%             0 /  2 / 127
    Total          1084465        316156           29.15%             3 /  5 / 272
    [ERROR GRT-0116] Global routing finished with congestion.

Still congested (272 against none with the blockage as committed), so a
band that the tile really leaves free costs the tile's route at 12 um as
at 20 um. The tile keeps its blockage and the abstract keeps the
obstructions over the tile's own band wires (``2801157``).

Run 70: repair with slew and capacitance margins
------------------------------------------------

Sign-off at SS found 3,176 pins over the 0.32 ns slew bar in run 66,
where the placement's repair had found 75 slew violations on its
estimate. Run 70 set ``SLEW_MARGIN = 50`` and ``CAP_MARGIN = 50`` (per
cent) and ran from run 66's ``3_3_place_gp.odb`` with ``82849c6``::

    repair_design -verbose -cap_margin 50 -slew_margin 50
    [INFO RSZ-0034] Found 1051 slew violations.
    [INFO RSZ-0038] Inserted 1363 buffers in 766 nets.

(run 66: 75 violations, 135 buffers in 73 nets). The global route::

    M2              197941         64181           32.42%             3 /  1 / 305
    M3              302304        114662           37.93%             1 /  4 / 141
    M4              280889        104212           37.10%             3 /  1 / 421
    M5              404866        164017           40.51%             1 /  5 / 541
    M6             1391335        380817           27.37%             4 /  2 / 1433
    M7             1699974        374292           22.02%             1 /  3 / 351
    Total          4277309       1202181           28.11%            13 / 16 / 3192

Overflow 3,192 against 1,456 in run 68: the buffers land on the
crossbar's nets in the spine. The margins are not taken.

Run 71: dummy loads beside their drivers, with the sized gates
--------------------------------------------------------------

``make top-cts top-global-route`` from run 66's ``3_place.odb`` with
``31a2eb1``::

    [INFO FLW-1002] leaf buffers as built: 407 leaf buffers, 309 more than 5.0 um from their sinks' mean, worst 96.9 um
    [INFO FLW-1003] 309 leaf buffers moved to their sinks
    [INFO FLW-1006] dummy loads moved to their drivers: 176 more than 5.0 um away, worst 96.5 um
    [INFO FLW-1002] leaf buffers after legalization: 407 leaf buffers, 0 more than 5.0 um from their sinks' mean, worst 4.9 um
    [INFO FLW-0957] port registers of clk: 103, from -31.3 to +29.3 ps about the mean of 546.1 ps, 0 beyond 44.4 ps

The three global routes, read by one query session each on the global
route's parasitics (``estimate_parasitics -global_routing``, the flow's
SDC, derate and layer values, both corners loaded; a query of this work,
not a sign-off):

.. list-table::
   :header-rows: 1

   * - global route of run 66's placement
     - run 66
     - run 68 (gates sized)
     - run 71 (gates sized, dummies moved)
   * - overflow
     - 1,473
     - 1,456
     - 1,381
   * - setup at SS, worst / total
     - -158.3 / -2,804 ps
     - -203.3 / -1,337 ps
     - -142.3 / -1,262 ps
   * - hold at SS, worst / total
     - -94.1 / -10,524 ps
     - -68.0 / -4,670 ps
     - -64.3 / -1,174 ps
   * - hold at FF, worst / total
     - -65.5 / -11,528 ps
     - -75.8 / -20,772 ps
     - -84.3 / -15,482 ps
   * - clock pins of ``clk``'s registers over 60 ps, SS
     - 47 (worst 121.9 ps)
     - 44 (113.2 ps)
     - 1 (115.6 ps)
   * - frame registers about ``clk``'s mean, SS
     - +118.5 to +270.2 ps
     - +97.7 to +226.6 ps
     - +105.2 to +204.8 ps
   * - slew and capacitance violators, SS
     - 2,240
     - 2,235
     - 2,362

The dummies' move took the clock slew misses of the global route away and
most of the hold misses at SS. The frame branches stay 105 to 205 ps late
on this estimate against 31 to 94 ps on the tree stage's: below the gate,
the subtree's root buffer drives 16 leaf buffers spread over the link
core (47.1 fF, 72.4 ps), and the leaf after it takes 100.8 ps on the
global route's wire. The worst hold at FF is ``scan_en`` into a frame
buffer's scan enable (-84.3 ps), whose input budget counts from a
register of the probe at 300.6 ps while the frame register's clock comes
at 481.7 ps. Both changes go to run 72.

Run 73: the top's drop against the tiles' supply pin width, on run 66's layout
------------------------------------------------------------------------------

A study of the IR class, not a flow change. Run 66's routed top
(``final.odb`` of its sign-off) was copied, its supply grid removed and
built again by ``pdngen`` with the committed ``pdn.tcl`` or a variant of
it, and ``signoff run --only ir`` judged each copy with the feed points
that ``bumps.tcl`` wrote for it. In two of the copies the tile master's
M5 supply pins (0.12 um, VDD and VSS at 0.072 um spacing, one pair every
1.488 um) were widened to 0.408 um, each away from its partner, so that
the top's V5 via arrays onto them hold more cuts and the pin's own M5
carries the current at less resistance. The tile itself was not changed
or routed: this measures what the top's grid would give if the tile's
straps were that wide. Drop at the worst node, VDD / VSS:

.. list-table::
   :header-rows: 1

   * - copy of run 66's top
     - worst drop
     - tiles' nodes, VDD
     - PHY's node, VDD
   * - grid as committed (check of the method; run 66: 3.29% / 3.49%)
     - 3.30% / 3.51% (``u_tile_ne``)
     - 18.0 to 23.1 mV
     - 17.1 mV
   * - M6 straps at 2.16 um instead of 4.32 um
     - 2.70% / 2.71% (``u_tile_ne``)
     -
     -
   * - tile pins 0.408 um
     - 2.40% / 2.14% (``u_phy`` / ``u_tile_nw``)
     - 11.1 to 16.7 mV
     - 16.8 mV
   * - tile pins 0.408 um, M6 at 2.16 um
     - 2.34% / 2.03% (``u_phy``)
     -
     - 16.4 mV
   * - tile pins 0.408 um, M6 at 2.16 um, M7 at 5.4 um
     - 2.23% / 1.90% (``u_phy``)
     - 7.1 to 11.3 mV
     - 15.6 mV
   * - tile pins 0.408 um, M7 at 5.4 um
     - 2.29% / 1.95% (``u_phy``)
     - 8.5 to 13.5 mV
     - 16.0 mV
   * - tile pins 0.216 um, M6 at 2.16 um, M7 at 5.4 um
     - 2.25% / 1.91% (``u_phy``)
     - 8.9 to 14.6 mV
     - 15.7 mV

The bar is 1.5% (10.5 mV). With wider tile pins and the denser M6 and M7
the tiles come within 0.8 mV of it, and the PHY becomes the worst node.
Sign-off draws the PHY's whole 14 mW on each of its supplies (the note of
``signoff/lim_top.power.toml``), 20 mA on VDD, where the specification
gives 5 mA from VDD, a quarter of what sign-off draws there; how much of
the PHY's 15.6 mV comes from its own current was not measured. The tile's own flow does not take 0.408 um straps as it stands: its
floorplan stopped at the pin plan, which spreads the signal pins over the
M5 tracks between the straps at two tracks or more a pin::

    [ERROR FLW-0901] 108 pins do not fit between 11.6 and 39.924 um

and with 0.216 um straps::

    [ERROR FLW-0901] 132 pins do not fit between 39.924 and 58.886 um

None of this is in the flow: the wider straps take M5 from
the tile's route and from the top's climbs in the spine band, and the
denser M6 and M7 take the tracks over the tiles that the crossbar uses,
so each needs a route of its own before it is taken.

Run 74: frame gates moved up against their enables' repair
----------------------------------------------------------

After run 71 the frame branches still came 105 to 205 ps late on the
global route. A gate moves up the tree only while its enable keeps 20 ps
of slack after the move, and the frame gates' enables had 10.8 to 56.0
ps. Their worst path (run 66, extracted) runs from
``u_link_core/engine_index[2]`` through a ``BUFx2`` that drives 35.1 fF
at 200.7 ps of slew and an ``OA21x2`` that takes 120.3 ps on that slew:
a path that repair can shorten once it fails. Run 74 let a gate move as
long as its enable keeps -120 ps or more, so that the tree stage's setup
repair takes the rest, on run 71's inputs otherwise (a local edit of the
floor in ``clock_repair.tcl``, not committed)::

    [INFO FLW-0976] u_link_core/g_frame\[0\].u_clock_gate/u_icg: 128 registers +94.3 ps about the mean, enable slack 56.0 ps, moved up 3 levels
    [INFO FLW-0976] u_link_core/g_frame\[1\].u_clock_gate/u_icg: 128 registers +31.1 ps about the mean, enable slack 10.8 ps, moved up 0 levels
    [INFO FLW-0976] u_link_core/g_frame\[2\].u_clock_gate/u_icg: 128 registers +66.2 ps about the mean, enable slack 32.2 ps, moved up 2 levels
    [INFO FLW-0976] u_link_core/g_frame\[3\].u_clock_gate/u_icg: 130 registers +34.1 ps about the mean, enable slack 50.9 ps, moved up 1 levels
    worst slack max 26.9

(the lateness and slack are the figures before the move; the last line is
the stage's setup after its repair, on the placement's estimate). Global
route overflow 1,347. The same query as above:

.. list-table::
   :header-rows: 1

   * - global route
     - run 71
     - run 74
   * - frame registers about ``clk``'s mean, SS
     - +105.2 to +204.8 ps
     - +42.1 to +133.9 ps (frames 0 and 2: +42.1 to +81.7)
   * - setup at SS, worst / total
     - -142.3 / -1,262 ps
     - -230.7 / -2,666 ps
   * - hold at SS, worst / total
     - -64.3 / -1,174 ps
     - -45.3 / -925 ps
   * - hold at FF, worst / total
     - -84.3 / -15,482 ps
     - -85.2 / -18,996 ps

Frames 0 and 2 came about 100 ps earlier; frame 1 did not move (the net
above it came more than 6 ps too early). The worst setup endpoints are
the crossbar's ``gather_data`` in both runs (``g_station[1].gather_data[0][20]``),
so the setup figures follow the crossbar's paths on a new route more than
the gates; the enable checks are not among the five worst setup
endpoints of run 74's ``clk`` group (-135.3 ps and worse). Not taken into
run 72, which was already running; a candidate for the next full run,
with the crossbar's own setup judged on extraction.

Run 72: ``make signoff`` at ``31a2eb1``
---------------------------------------

One uninterrupted ``make signoff`` from a clean checkout of ``31a2eb1``
with an empty HOME, 13:56 to 16:31 (the CI dry run of the same commit ran
beside it and gave ``ci: 15 passed, 0 failed``). Synthesis, floorplan and
placement gave byte-identical databases to run 66 (``3_place.odb``
compared), and the global route repeated run 71's (overflow 1,381). The
tile, unchanged, signed off again::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the top::

    SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: slack, record; open: routing, ir, drc, lvs, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Slack failed because output hold now passes under its pending row
(``nothing fails under the pending row lim_top:slack:output_hold/*:
remove the row``), and record because hold moved from the recorded
-116.1 ps to -78.0 ps. ``signoff run --record --only slack,power`` on
run 72's databases wrote the figures again, and the pending rows were
brought to run 72 (``signoff/pending``); ``signoff run --only
slack,clocks,electrical,lvs,routing,ir`` and ``--only drc,slack`` on run
72's databases with the new rows gave each of these groups OPEN, every
failing item under its row. Under ``signoff run --release``
on run 72's databases::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lim_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The detailed route, ten passes::

    Number of violations = 23646, 8311, 8590, 1967, 713, 358, 257, 191, 139, 103
    marker_map: 103 markers (M2-M4 29, M5 58, M6 5, M7 7, V2-V4 3, V6 1)

The M5 markers stand at the west tiles' pins by the channel crossing (x
142 to 155 um, y 117 to 128 um), the M3 and M4 markers in the spine (x 118
to 182 um).

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 59 (``98f472c``)
     - run 66 (``a28a0c2``)
     - run 72 (``31a2eb1``)
   * - global route overflow
     - 753
     - 1,473
     - 1,381
   * - router markers
     - 68
     - 208
     - 103
   * - LVS shorts
     - 120
     - 26
     - 10
   * - DRC markers on the deck's windows
     - 6
     - 13
     - 3 (M5.AUX.3 2, V6.S.1-2-3 1), at router markers
   * - clock slew, TT
     - 240.1 ps on 648 pins
     - 109.2 ps on 1 pin
     - 105.8 ps on 1 pin (``u_probe/phy_word[3]``)
   * - ``clk`` port skew, SS / TT / FF
     - 62.0 / 68.1 / 72.3 ps
     - 92.8 / 78.9 / 70.6 ps
     - 62.9 / 64.1 / 65.3 ps (57 / 33 / 38 of 103 over 44.4 ps)
   * - setup, func SS
     - -130.9 ps (126 endpoints)
     - -272.1 ps (215)
     - -276.4 ps (177)
   * - hold, func SS / TT / FF
     - -20.8 / -18.5 / -35.3 ps
     - -116.1 / -86.4 / -75.7 ps
     - -78.0 / -70.4 / -67.0 ps (121 / 361 / 649 endpoints)
   * - hold, shift FF
     - -38.2 ps (156)
     - -75.7 ps (696)
     - -67.0 ps (780)
   * - output hold at FF
     - met
     - -0.5 ps
     - met
   * - slew over 0.32 ns, SS
     - 3,218 pins, up to 0.963 ns
     - 3,176 pins, up to 1.181 ns
     - 3,420 pins, up to 1.175 ns
   * - capacitance
     - up to 70.8 fF
     - up to 78.9 fF
     - up to 81.8 fF (14 to 17 pins)
   * - IR drop, VDD / VSS
     - 3.29% / 3.49%
     - 3.29% / 3.49%
     - 3.29% / 3.49%
   * - power
     - 411.5 mW
     - 411.3 mW
     - 411.2 mW
   * - flat timing, func SS
     - -130.9 ps
     - -286.5 ps
     - -298.8 ps (tile port budgets NE -228.6, NW -95.0, SE -298.8, SW -95.3)

The 177 setup misses at SS, by endpoint (the sign-off's own STA session
on run 72's layout and SPEF, with a report of the failing endpoints
added; a query, not a second sign-off): the link core into the east
tiles' ``gate_data`` (84, from the frame buffers: south-east 67, north-east
17) and ``cfg_data`` (14), the crossbar's ``gather_data`` (58, worst
``g_station[2].response[0][20]`` to ``g_station[1].gather_data[0][20]``,
-276.4 ps), ``scan_in_stage`` (19) and two others. Of the 121 hold misses
at SS, 107 end at the frame buffers (worst ``u_link_core/cfg_data[0]`` to
``g_frame[3].buffer[5]`` SI, -78.0 ps).

Against run 66 the two tree-stage changes took hold at SS from -116.1 to
-78.0 ps, the port skew from 92.8 to 62.9 ps at SS, and, through a route
that started from less overflow, the router's markers from 208 to 103 and
the LVS shorts from 26 to 10. Setup did not move (-272.1 to -276.4 ps),
and the slew class grew by 244 pins. Run 59 is still the better top on
setup and hold at FF; run 72 is the better one on every layout class, on
the worst port skew over the corners (65.3 against 72.3 ps) and on clock
slew.

The project's own checks on run 72's databases: scan shift through every
chain (tile 8, top 16), four-state simulation, tile utilization (52.5%),
channels, SLVT share (tile 22.2%, top 19.8%), gather round trip (7
cycles), VDDA drop (0.33%), the PHY views and the hand-off read-back
(``handoff-check: 9 passed, 0 failed``) pass. Flat timing fails in 3 of 4
sessions (pending)::

    flat_timing: FAIL func_ss: worst slack -298.8 ps
    flat_timing: FAIL func_ff: worst slack -67.0 ps
    flat_timing: shift_ss: pass in 88 s
    flat_timing: FAIL shift_ff: worst slack -24.4 ps

The routed top and its marker map:

.. image:: ../doc/images/lim_top_6_final_run72.png
   :alt: run 72's routed top

.. image:: ../doc/images/lim_top_markers_run72.png
   :alt: run 72's router markers
