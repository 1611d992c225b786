Runs 57 to 62: repair on the global route, the supply mesh, sign-off at ``98f472c``, hold repair
================================================================================================

Run 57: repair on the global route without its hold step
--------------------------------------------------------

Run 54 stopped in the hold step of ``grt_repair.tcl``, which chased tile
inputs that only the global route's estimate of the tiles' clock trunk
makes late. Run 57 takes run 55's tree and global route and runs the func
session of ``grt_repair.tcl`` with its electrical and setup repair and
with ``TOP_REPAIR_HOLD=0``, which leaves hold to the sessions after the
tree (a switch on the branch of this trial, not in the flow). The
detailed route then ran as ``make signoff`` runs it, ten passes with the
route kept, and ``signoff run --only slack,electrical,clocks,routing`` on
the result::

    [INFO FLW-0939] func setup before repair: 12 endpoints below zero, worst -45.6 ps
    [INFO FLW-0998] func slew before repair: 2154 violations, capacitance: 8 violations
    [INFO RSZ-0038] Inserted 521 buffers in 316 nets.
    [INFO FLW-0939] func setup after repair_design_helper : 120 endpoints below zero, worst -90.8 ps
    [INFO FLW-0939] func hold after repair_design_helper : 468 endpoints below zero, worst -90.7 ps
    [INFO FLW-0939] func setup after repair: 45 endpoints below zero, worst -113.9 ps
    [INFO FLW-0998] func slew after repair: 250 violations, capacitance: 1 violations

On the estimate the trunk got later again after the repair's incremental
route (``tile_clock_head_0`` to ``u_tile_nw_clock_delay_1`` 187.1 ps at
FF on 80.8 fF), so the figures after the repair are the trunk's as much
as the repair's. The detailed route fared far worse than run 55's::

    Number of violations = 27137, 10648, 11894, 4229, 2635, 2081, 1677, 1384, 1295, 1129

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 55
     - run 57
   * - setup, func SS (ps)
     - -221.9 (209 endpoints)
     - -148.0 (213)
   * - hold, func SS / TT / FF (ps)
     - -21.2 / -24.5 / -43.8
     - -30.2 / -62.3 / -81.8 (422 endpoints at FF)
   * - hold, shift FF (ps)
     - -60.2
     - -81.8 (445)
   * - slew, SS
     - 1.106 ns (3,092 pins)
     - 0.918 ns (1,024 pins; 234 at TT, 157 at FF)
   * - capacitance
     - up to 72.1 fF
     - one buffer output at 106.4 fF (limit 92.2 fF)
   * - ``clk`` port skew, SS (ps)
     - 70.2
     - 53.3 (19 of 104 registers over)
   * - clock slew, TT (ps)
     - 276.9 (663 pins)
     - 242.0 (660)
   * - router markers
     - 42
     - 1,118

The electrical repair does what it should on the real wires: two thirds
of the slew violations are gone, and the worst setup path moved from the
crossbar's response registers to a tile's probe output
(``u_tile_nw/prb_rsp_data[13]`` to ``u_probe/g_pair[6].pair_value[37]``).
Its 521 buffers, placed and legalized in the spine, cost the router its
convergence, and hold got worse on the crossbar's gather registers into
the tiles' ``gth_rsp_data`` pins, the paths that the trunk's estimate
distorts. The repair is not taken: ``TOP_GRT_REPAIR`` stays 0. It needs
the trunk's estimate to match its route first, and room for its buffers
outside the spine's routing.

Run 58: the supply mesh, judged on run 55's route
-------------------------------------------------

Run 55's sign-off put the top's static drop at 8.54% on VDD and 8.46% on
VSS against 1.5%. Its voltage file (``make top-ir-map``,
``doc/images/lim_top_ir_vdd_run55.png``) shows three separate causes:

* the mesh: 20 to 35 mV over most of the top's own cells, with 1.6 um
  straps on M8 at 12 um and on M9 at 16 um for each net, about 3 and
  4 ohm per square for each direction;
* the PHY: 59.8 mV at its pins. Nothing feeds the middle of the PHY but the
  M9 straps that cross it from its north and south edges, and sign-off
  drew 24.6 mW there, the Liberty's 14 mW (3.5 mW on VDD and 10.5 mW on
  VDDA) plus the 10.5 mW that ``bumps.tcl`` had added for VDDA a second
  time;
* the tiles: 45 to 47 mV. Sign-off draws a tile's current at the middle of
  each of its 79 M5 supply pins, so 136 mA a tile enters along one row at
  the tile's mid-height, through the top's M6 straps and their V5 vias
  onto 0.12 um pins.

Each trial rebuilt the grid on a copy of run 55's ``6_final.odb`` (the
supply wires removed, ``pdn.tcl`` and ``supply_pins.tcl`` sourced, signal
wires kept), wrote the feed points with ``bumps.tcl`` and ran ``signoff
run --only ir`` on it with the routed tile's power. The unchanged grid
repeats the sign-off's figures, 8.55% and 8.47%.

.. list-table::
   :header-rows: 1

   * - trial
     - VDD
     - VSS
     - worst place
   * - run 55's grid
     - 8.55% (59.8 mV)
     - 8.47% (59.3 mV)
     - PHY
   * - M8 and M9 at 2 um, 6 um for each net (v1)
     - 5.77% (40.4 mV)
     - 9.40% (65.8 mV)
     - PHY
   * - v1, the PHY's M9 in the core's columns, no PHY power added (v10)
     - 3.30% (23.1 mV)
     - 3.51% (24.6 mV)
     - north-east tile
   * - v10 with the PHY's VDDA power added again (v10m)
     - 3.96% (27.7 mV)
     - 3.51% (24.6 mV)
     - PHY on VDD, north-east tile on VSS
   * - v10 with M7 at 5.4 um (v11)
     - 2.63% (18.4 mV)
     - 2.82% (19.7 mV)
     - north-east tile
   * - v10 with M6 at 2.16 um (v12)
     - 2.70% (18.9 mV)
     - 2.71% (18.9 mV)
     - north-east tile

M8 and M9 carry no signal, so their straps go to the kit's widest, 2 um,
at its wide-metal spacing of 1 um. That took the top's own cells from
20 to 35 mV down to 1 to 12 mV, and the tiles from 46 to about 23 mV. In
v1 the PHY grid still had its old columns, and the bridges that
``supply_pins.tcl`` draws over the PHY joined core columns across straps
of other nets: nine M8 and M9 overlaps between nets, VSS worse than
before. v10 puts the PHY grid's M9 straps into the core's columns, one set
of six straps in 18 um (VDD, VSS, VDDA, VSS, VDD, VDDA), and the bridges
skip a gap that another net's strap crosses. VDDA straps in a set of their
own, 1.0 to 1.4 um from the VDD and VSS straps, were dropped by pdngen,
which reported only PDN-0213 (no shapes for VDDA). v10 has no overlap
between nets on M8 or M9 and passes ``grid_check.tcl``'s checks on the
floorplan::

    [INFO FLW-0908] VDD: 19 pads, 228 feed points
    [INFO FLW-0908] VSS: 19 pads, 228 feed points
    [INFO FLW-0908] VDDA: 4 pads, 30 feed points
    [INFO FLW-0973] grid checks passed on VDD, VSS and VDDA

The PHY's Liberty already carries its VDDA leakage, so ``bumps.tcl`` no
longer adds it as macro power; the PHY now draws its 14 mW, still 20 mA on
each supply against the 5 mA that it takes from VDD. Against run 55's 59.8 mV,
its pins come to 27.7 mV on the new mesh with the power added twice (v10m)
and to 17 mV without it (``doc/images/lim_top_ir_vdd_run58.png``).

What is left is the tiles' mid-height row, 15 to 25 mV, where the
current of 79 pins enters between two M6 straps. Denser M7 or M6 over the
whole die takes 4 to 5 mV off (v11, v12) but costs routing tracks on the
two layers that the crossbar climbs onto, so neither is taken. About
10 mV of the rest is the V5 vias onto the 0.12 um pins and the pins' own
M5 between the via and the pin's middle, which the top's grid cannot
shorten. The top stays open on IR at an expected 3.3% on VDD and 3.5% on
VSS; ``pdn.tcl``, ``supply_pins.tcl`` and ``bumps.tcl`` take v10, and
``signoff/lim_top.power.toml`` is written again from the new floorplan.
The DRC deck and LVS have not yet seen the new mesh; the next ``make
signoff`` shows them.

Run 59: make signoff at ``98f472c``
-----------------------------------

From a clean clone with an empty HOME, 03:38 to 06:38, beside the
scratch runs 57, 60 and 61 (load up to 19 on 15 cores). ``make signoff``
ended with exit 2 on the top's sign-off (the record, below) and the VDDA
check (below); the hand-off views were built and read back (9 passed). Against run 53 the
flow adds the tails' lockup latches (``5df8857``), the tile LEF's symmetry
(``5e3b101``), the grid halo by side (run 56) and the new mesh (run 58).
The top's placement moved with them again: overflow 753 at global route
(run 53: 656), and ten detailed route passes::

    Number of violations = 21861, 6535, 6741, 946, 351, 234, 164, 130, 104, 68
    marker_map: 68 markers (M2-M4 22, M5 37, M6 3, M7 3, V2-V4 2, V5 1)

The verdicts::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    fail setup/func/SS: -0.13092 ns (at least 0), u_reset/u_sync_core/q$_DFF_P_/QN to u_xbar/g_station[0].served[2][3]$_SDFF_PP0_/D; 126 of 10740 endpoints miss
    fail hold/shift/FF: -0.038242 ns (at least 0), u_link_fifo/g_entry[7].entry_data[43]$_DFF_P_/QN to u_link_fifo/read_data[43]$_DFF_P_/D; 156 of 10606 endpoints miss
    fail drop/VDD: 3.2856 % (at most 1.5), 23 mV at u_tile_ne (247.98, 186.987)
    fail rule/M5.S.2: 6 of 'Min. vertical spacing between M5 : 40nm' at (102.83, 129.19) in lim_top, (102.83, 129.18) in lim_top, (285.28, 113.52) in lim_top and 3 more
    fail setup_slack_ns: -0.13092, recorded as -0.16607 (within 0.0178)

The record failed only because setup, hold and power moved from run 53's
recorded figures, all for the better; ``signoff run --record --only
slack,power`` on run 59's databases wrote them again. Under ``--release``,
each level in a folder of its own::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lim_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 53
     - run 59
   * - setup, func SS (ps)
     - -166.1 (168 endpoints)
     - -130.9 (126)
   * - hold, func SS / TT / FF (ps)
     - -62.5 / -43.0 / -40.0
     - -20.8 / -18.5 / -35.3
   * - hold, shift SS / TT / FF (ps)
     - -123.4 / -102.6 / -96.8
     - -20.8 / -20.2 / -38.2
   * - ``clk`` port skew SS / TT / FF (ps)
     - 94.0 / 74.6 / 70.0
     - 62.0 / 68.1 / 72.3
   * - clock slew, TT (ps)
     - 242.7 (624 pins)
     - 240.1 (648)
   * - slew, SS
     - 1.017 ns (3,188 pins)
     - 0.963 ns (3,218)
   * - capacitance, SS
     - up to 72.1 fF (12 pins)
     - up to 70.1 fF (13)
   * - router markers
     - 85
     - 68
   * - DRC
     - 17 in 4 rules
     - 6 in 1 rule (M5.S.2)
   * - LVS shorts
     - 104
     - 120
   * - IR drop VDD / VSS
     - 8.54% / 8.46%
     - 3.29% / 3.49%
   * - power (mW)
     - 422.0
     - 411.5
   * - flat timing, func SS (ps)
     - -181.5
     - -130.9 (budgets NE -103.6, NW -44.6, SE -103.7, SW -44.9)
   * - flat timing, func FF / shift FF (ps)
     - -40.0 / -40.0
     - -38.0 / -35.3

The mesh did on the routed top what run 58 said it would (3.29% against
3.30%), and the grid drew no DRC marker in the 155 windows that the deck
ran; the 12 M5.AUX.3 markers are gone with the halo by side. The worst
hold paths are the link FIFO's entries into ``read_data`` in shift and
crossbar and link core scan inputs in func, where run 60's ECO shows the
way; setup is the crossbar again (the reset synchronizer's output into
station 0's ``served`` registers at the top of the list).

Own checks: scan shift through every chain of both levels, four-state
simulation, utilization, channels, SLVT share of both levels, gather round
trip and the PHY view check pass; flat timing misses in three of four
sessions (pending). The VDDA check measured 0.33% against 1.5% but
failed on its structure rule, which still expected a VDDA strap between
every VDD and VSS pair over the PHY, the grid of run 53. The rule now
asks for VDDA straps at one pitch (``591111f``); on run 59's database it
passes at 0.33%, and the damaged case with one strap removed fails
("no VDDA strap between the M9 straps at x 17.080 and 35.080 um").

Run 60: the hold ECO on run 55's route
--------------------------------------

``make top-eco`` had never finished: its setup repair crashed on run 33's
route (run 39) and stopped with EST-0104 on run 40's (run 45). The ECO is
now hold repair alone, one session for each mode, on parasitics extracted
once from the routed wires (``eco_extract.tcl``), as sign-off times the
top:

* The estimator is readied without annotating anything and set to
  estimate only the nets that the repair touches, as placed; every other
  net keeps its extracted parasitics. Neither the crash nor EST-0104 came
  back, and before the repair the session's figures matched run 55's
  sign-off exactly (func setup -221.9 ps, func hold -43.8 ps at FF).
* The kit's clock gates pass the clock only ``when "(ENA) + (!ENA * SE)"``,
  so with ``scan_en`` held at 1 OpenSTA times no register behind a gate in
  shift. Sign-off drops that condition; the ECO's sessions read run-time
  copies of the sequential libraries without it, and stop (FLW-0987) when
  the count of conditions dropped is not the count of clock gates (seen
  on a library with the condition already gone: "0 clock gate conditions
  dropped for 10 clock gates"). The repair sessions after the tree
  (``mode_repair.tcl``) have the same blind spot, which is why they never
  saw the link FIFO's shift paths into ``read_data``.
* Shift is repaired at the fast and the slow corner in sessions of their
  own: with both loaded, the FIFO's hold into ``read_data`` read -140.5 ps
  where sign-off read -60.2 ps, since ``link_clk``'s latency mixes the
  corners.
* Only new cells are legalized. The nets that the repair changed lose
  their wires (``eco_route.tcl``) and get a global route of their own;
  the detailed router's first three passes route only nets without wires
  and keep every other wire.

::

    [INFO FLW-0993] func hold before repair: 242 endpoints below zero, worst -43.8 ps
    [INFO RSZ-0032] Inserted 193 hold buffers.
    [INFO FLW-0993] func hold after repair: 1 endpoints below zero, worst -2.2 ps
    [INFO FLW-0993] shift hold before repair: 131 endpoints below zero, worst -60.2 ps
    [INFO RSZ-0032] Inserted 950 hold buffers.
    [INFO FLW-0993] shift hold after repair: 0 endpoints below zero, worst 0.0 ps
    [INFO FLW-0994] 3323 nets changed by the repair lose their wires
    Number of violations = 7896, 2296, 2026, 1037, 686, 508

``signoff run --only slack`` and ``--only routing`` on the ECO's final
database (``-D final=`` its results), each in a folder of its own:

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 55
     - run 60 (ECO)
   * - hold, func SS / TT / FF (ps)
     - -21.2 / -24.5 / -43.8
     - +17.0 / +14.1 / +8.2
   * - hold, shift SS / TT / FF (ps)
     - -21.2 / -43.2 / -60.2
     - +17.0 / +14.2 / +7.7
   * - setup, func SS (ps)
     - -221.9 (209 endpoints)
     - -223.7 (222)
   * - router markers
     - 42
     - 509

Hold is met at every corner in both modes. The worst setup path is run
55's, its launching register's output net 0.18 fF heavier; which hold
buffer or rerouted wire did it was not traced. The 950 buffers in shift
serve about 160 ``read_data`` endpoints, some six ``BUFx2`` each, since
the delay cells are among the cells not to use, and their nets against
the kept wires cost the route 467 markers after six passes. A further
route on the ECO's own route was started and stopped after its first
pass, which sweeps the whole die in about 20 minutes with nothing to
route. DRC and LVS of the ECO's GDS, setup repair in the ECO
(``TOP_ECO_SETUP=1``) and the TT corner in the repair were not run. The
ECO stays outside ``make signoff``.

Run 61: the repair sessions after the tree with the clock gates seen
--------------------------------------------------------------------

Run 60 found why the repair sessions after the tree never saw the link
FIFO's shift paths into ``read_data``: the clock gates' Liberty condition
hides every register behind a gate in shift. Run 61 is run 55's tree
(``4_1_cts.odb``) with ``mode_repair.tcl`` reading the same libraries
without the condition (``gate_liberty.tcl``, shared with ``eco.tcl``) and
with each shift session split by corner, five sessions in all, then the
global route and ten detailed route passes (six threads) and ``signoff
run --only slack,electrical,clocks,routing``. This is on the branch of
the trial, not in the flow::

    [INFO FLW-0935] shift hold before repair: 59 endpoints below zero, worst -27.5 ps
    [INFO RSZ-0032] Inserted 162 hold buffers.
    [INFO FLW-0935] shift hold after repair: 0 endpoints below zero, worst 0.0 ps
    [INFO FLW-0935] func hold before repair: 6 endpoints below zero, worst -0.7 ps
    Total          4320167       1158730           26.82%            10 / 14 / 736
    Number of violations = 21102, 6604, 6709, 1089, 398, 145, 116, 88, 87, 87

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 55
     - run 61
   * - hold, shift SS / TT / FF (ps)
     - -21.2 / -43.2 / -60.2 (355 endpoints at FF)
     - -51.1 / -41.9 / -59.1 (392)
   * - hold, func SS / TT / FF (ps)
     - -21.2 / -24.5 / -43.8
     - -51.1 / -41.9 / -48.9
   * - setup, func SS (ps)
     - -221.9 (209 endpoints)
     - -170.6 (133)
   * - router markers
     - 42
     - 87

The sessions now see the FIFO's paths, but on the placement's estimate
they miss by only 27.5 ps at FF, and the 162 buffers that meet them there
leave the routed paths where they were (-59.1 ps at FF, worst
``u_link_fifo/g_entry[7].entry_data[55]`` into ``read_data[55]``): the
link tree and the clk tree come about 70 ps further apart once routed
than the estimate puts them. The change is not taken. These paths need
the routed clock, as the hold ECO has it (run 60), or a clock estimate
that matches the route.

Run 62: the tiles' clock trunk on the global route's estimate
------------------------------------------------------------

Two query sessions on run 55's tree (``4_cts.odb``) route it globally as
the flow does and read the trunk (``tile_clock_trunk``, from
``tile_clock_head_0`` to the four tiles' buffers) at FF on the estimate:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - guides (um)
     - trunk load
     - ``tile_clock_head_0`` to ``u_tile_sw_clock_delay_1``
   * - the flow's (clock nets on M4 to M7)
     - 656
     - M4 8, M5 48, M6 135, M7 120
     - 54.9 to 56.1 fF
     - 93.5 ps
   * - clock nets on M6 and M7 only
     - 1,153
     - M6 130, M7 61
     - 35.9 to 37.1 fF
     - 38.6 ps

On the flow's own global route the trunk's estimate is close to run 53's
extraction (55.0 fF, 78.8 ps). The 139 ps that runs 54 and 57 saw came
after the repair's incremental route, which reroutes with two congestion
passes and congestion allowed (run 57: 80.8 fF and 187.1 ps after the
electrical repair). Keeping the clock nets' routes through the repair's
bracket is therefore the next thing to try for ``grt_repair.tcl``. Clock
nets on M6 and M7 alone shorten the trunk but nearly double the overflow,
so they are not taken.
