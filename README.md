# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed top of run 75, M1 to M7: the PHY and the link logic in the west, four tiles (the west ones mirrored), the spine and the channel](doc/images/lim_top_6_final.png)

The block is **not signed off**. The last full run is run 76 (record
`runs/30-full-die-drc.rst`): one uninterrupted `make signoff` at `a509030`
from a fresh clone with an empty HOME. It gave run 75's figures in every
check (`SIGNOFF PASS lim_tile: 28 passed`, `SIGNOFF OPEN lim_top (not
signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks,
electrical`), so the figures below are quoted from run 75. The full-die DRC
check, newer than `a509030`, ran on run 76's layouts and fails at both
levels (pending): the top has 500,406 markers in 14 rules, among them a
9 nm M3 gap, an M6 jog and M6 and M7 end-to-end gaps at the channel
crossing, and 438 M5.S.2 markers along the south tiles' north edges, none
of which sign-off's DRC windows judged; the tile has 1,340 in three M4
rules that sign-off treats as broken by stock blocks. A bench case added
since catches a probe fault that no test caught before (a PHY read word
kept through a core reset), and sign-off now plants that fault.

Run 75 (record `runs/29-lock-bridge.rst`) was `make signoff` at `3928eaf` with an empty HOME,
in a clone whose tile stages had been built at `73b0c17` and top stages at
`64e3526`, the commit of the last RTL change; no file that either flow
reads changed between those commits and `3928eaf`. It ran `signoff run` at
both levels in both modes, flat timing and every own check on the final
databases, and built the hand-off views from them (`handoff-check: 9
passed, 0 failed`; the tree then held a record run's rewritten
`runs/signoff.csv`, so the manifest says "with local changes"):

* the tile: `SIGNOFF PASS lim_tile: 28 passed` (setup +41.1 ps, hold
  +11.1 ps), the same tile as in runs 33 to 72;
* the top: `SIGNOFF FAIL lim_top (not signed off): 21 passed; failed:
  clocks, record; open: routing, ir, drc, lvs, slack, electrical`. Clocks
  failed only because clock slew now passes under its pending row, which
  is removed since, and record because the slacks moved from run 72's
  figures; `signoff run --record` on run 75's databases wrote them again;
* the RTL change of this run (`64e3526`): a lock loss counts only when
  `rx_locked` is seen low at 4 `rx_clk` edges in a row, decided by one
  register that both domains take, and the PHY register bridge keeps its
  request up through a core reset until the acknowledge. The bench runs
  `lock_dip`, `phy_reset_core` and `phy_reset_link` fail on the RTL before
  it and pass now. Flat timing checks hold at SS as well (`44a00b0`);
* against run 72 the synthesized top has 28 more cells, and placement,
  tree and route differ: hold at SS -21.5 ps (from -78.0), at FF -56.2 ps
  (from -67.0), `clk` port skew 49.3 to 52.4 ps (from 62.9 to 65.3), clock
  slew met, setup -304.6 ps (from -276.4, 100 of 108 endpoints in the
  crossbar), 103 router markers (103), DRC 4 (3), LVS shorts 22 (10);
* own checks: scan shift through every chain of both levels, four-state
  simulation, utilization, channels, SLVT share, gather round trip (7
  cycles), VDDA (0.33%), the PHY view check and the hand-off read-back
  pass. Flat timing fails in 4 of 4 sessions (pending); hold at SS meets
  every tile port budget.

Release 1.0 is not made: the top is not signed off. `signoff run
--release` on run 75's databases gives `SIGNOFF PASS lim_tile: 28 passed`
and `SIGNOFF FAIL lim_top (not signed off): 22 passed; failed: routing, ir,
drc, lvs, slack, clocks, electrical`. Since `3928eaf` the RTL, the
constraints and the flow's stages to GDS have not changed; the bench, the
own checks and their place in `make signoff`, the sign-off configuration's
faults, records and documents have.

![markers of run 75's detailed route after ten passes over the die (tiles grey): M2 to M4 blue, M5 green, M6 orange, M7 and V6 red](doc/images/lim_top_markers.png)

![markers of the full-die DRC check on run 76's top (make top-drc-map), tiles grey: red the rules with up to 50 markers, at the channel crossing; orange M5.S.2 along the south tiles' north edges; blue the other rules, among them the via arrays of the M7 and M8 straps](doc/images/lim_top_drc_full.png)

![static VDD drop of run 75 in 2 um bins, from sign-off's voltage file (make top-ir-map): green 0 mV, yellow at the top's 10.5 mV, red at 30 mV; the squares are the tiles' and the PHY's supply points](doc/images/lim_top_ir_vdd.png)

![routed tile of run 33](doc/images/lim_tile.png)

RTL freeze is declared at commit `52e1a77`, the last RTL change, made for
the reasons in its message (a probe reset stage and scan input registers
for the top's timing, and `status_link_up` held until the link FIFO is
clear). From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit. Since the freeze: the link input
register on the falling edge and the CRC as parallel XOR masks (`cc29564`,
from run 15's hold report), and the masks as one flat vector (`95339a5`,
for the four-state simulation, which failed to build). The crossbar's
gather select split by tile column (`22a36ee`, from run 19's route report)
was reverted (`83d56d3`) once it had added half again to the crossbar's
wire at placement (run 20). A reset register for each crossbar station
(`b181ede`, from run 59's setup report, where the core reset into the
stations missed by up to 130.9 ps on 75 endpoints) makes a station leave
reset one cycle after the rest of the core domain. The lock qualification
and the PHY bridge's handshake across a core reset (`64e3526`) mend two
faults that bench runs written from the interface showed.

## Targets

Figures of run 75, `make signoff` at `3928eaf`, unless the row names another source (run numbers as in
`runs/README.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +41.1 ps (extracted) | run 75 |
| hold, tile | >= 0 | +11.1 ps | run 75 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | -304.6 ps on 108 endpoints: crossbar responses into `gather_data` (100), the link core into the east tiles' `gate_data` (4, from the frame buffers) and `cfg_data` (4), extracted on a route with 103 markers; shift met (run 72: -276.4 ps on 177) | run 75 |
| hold, top | >= 0 | func -21.5 ps (SS), -38.1 ps (TT), -56.2 ps (FF); shift the same; at SS 20 of the 21 misses are the link core's frame buffers behind their late gated clock branches, at FF the crossbar's responses from the north-west tile add 80; output hold met (run 72: -78.0 and -67.0 ps; run 59: -20.8 and -38.2 ps; +7.7 ps at worst after the hold ECO on run 55's route, run 60) | run 75 |
| `clk` port skew, top | within 5% of the period (44.4 ps) of the mean | 49.3 ps at SS, 50.2 ps at TT, 52.4 ps at FF, 6 to 22 of 104 registers over (run 72: 62.9 to 65.3 ps) | run 75 |
| top layout | no routing, DRC or LVS error | 103 router markers, 4 DRC markers in three rules on the windows drawn, at the router's markers, 22 shorts (run 72: 103, 3 and 10; run 66: 208, 13 and 26) | run 75 |
| DRC over the whole die | no class of error beyond a stock block's | top 500,406 markers in 14 rules, tile 1,340 in 3 rules, not counting the rules that the flow's `gcd` example breaks (`runs/30-full-die-drc.rst`) | `make check-drc-full-top check-drc-full-tile` on run 76's layouts |
| static IR drop | 0.5% tile, 1.5% top | tile 0.33%; top 3.29% VDD, 3.49% VSS, worst at the tiles' nodes, where sign-off draws each tile's current over its 0.12 um M5 supply pins (run 53: 8.54%) | run 75 |
| full-capacity step | <= 320 cycles | 315, from the trigger edge to the edge that samples `status_busy` low (block plan, Step sequence) | bench `workload`, run 75 |
| capture to first probe | <= 360 cycles | 306, from the capture edge to the edge that samples the first word | bench `workload`, run 75 |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload`, run 75 |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather`, run 75 |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 75 |
| channel and spine between tiles | <= 10 um | channel 9.816 um, spine 10.000 um | `make check-tile-channels`, run 75 |
| outline | tile <= 14,150 um2, top <= 76,000 um2 | tile 14,132 um2, top 75,686 um2 | run 75 |
| SLVT share | <= 35% of cells | tile 22.2%, top 19.8% | `make check-slvt-tile check-slvt-top`, run 75 |
| PHY VDDA drop | within the top's 1.5% | 0.33% at 15 mA | `make check-vdda`, run 75 |
| PHY views | the sheet | `make phy-check` passes (and fails on a late-launch view) | run 75, CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | run 33 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,315 after synthesis | run 75 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | run 75 |
| mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (29 of 30, 16 of 20 by the top's bench alone, which binds at a release) | mutant check at commit `92a15c7` |
| coverage, top | 90% lines and branches | 98.8%, 97.2% | run 75, and CI |
| coverage, tile | 90% lines and branches | 100%, 100% | run 33, and CI |
| tile port budgets, flat timing | hold and setup in all four placements | setup at SS misses in func: -304.6 ps (tile port budgets NE -177.1, NW -79.4, SE -133.8, SW -77.9 ps); hold at SS meets every tile's budgets, the top's own frame buffers miss by 21.5 ps (func) and 0.6 ps (shift); hold at FF -56.2 ps (func, NW -13.7, SE -6.1 ps) and -30.6 ps (shift, NW -13.7 ps); shift SS setup passes | `make flat-timing`, run 75 |
| scan shift, every chain | shifts end to end | tile 8 of 8, top 16 of 16 | `make scan-check`, `scan-check-top`, run 75 |

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the unit tests, the four-state simulation of the top, the model's
tests, a check that the committed bench scripts equal a fresh run of their
generator, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the PHY view check, the tile flow through placement with its gate,
the floorplan check and a scan shift through the placed tile's chains, the
full-die DRC check's clean and faulty layouts, the faults that sign-off
plants,
`signoff run --early` at both levels and the top's synthesis. It takes about
20 minutes and closes with a line `ci: N passed, M failed`. Other targets:

| target | what it does |
|---|---|
| `make vectors` | regenerates `tests/cases/vectors/` from the model |
| `make function-top` | bench and mutants of the top |
| `make scan-check NETLIST=...` | scan shift through every chain of a netlist |
| `sh tests/fourstate/run.sh` | four-state simulation of the top after reset |
| `make tile-place`, `tile-cts`, `tile-route`, `tile-views` | tile flow stages in `build/lim_tile/` |
| `make tile-abstract` | the tile's LEF and Liberty (SS, TT, FF) from the routed tile, one corner a session |
| `make top-place`, `top-cts`, `top-global-route`, `top-route`, `top-gds` | top flow stages in `build/lim_top/` |
| `make top-global-route TOP_GRT_REPAIR=1` | the global route followed by repair on its parasitics in func, shift and func again (`grt_repair.tcl`); off in `make signoff`, since on the global route's estimate the tiles' clock trunk arrives 139 ps late at FF and the hold repair chases it (run 54) |
| `make top-picture TOP_STAGE=6_final`, `make top-markers` | the routed top's picture, and the detailed router's markers drawn over the die by layer |
| `make top-bumps` | writes `signoff/lim_top.power.toml` (bump feed points) from the top's floorplan |
| `make phy-views phy-check` | PHY views and their check against the sheet |
| `make scan-check-top`, `scan-damaged-top` | scan shift through the top's 16 chains and the tiles, and its damaged cases |
| `make flat-timing`, `flat-timing-damaged` | flat timing of both levels, four tiles, func and shift, setup and hold at SS, hold at FF |
| `make own-checks`, `own-checks-fail` | utilization, channels, SLVT share, gather round trip, VDDA drop, and their bad cases |
| `make check-drc-full-tile`, `check-drc-full-top` | the flow's DRC deck from M2 up over the whole layout, and the M2 and M3 spacing by edge length that the deck leaves out; rules that the flow's stock `gcd` example breaks too are not counted (`doc/verification.rst`, Checks of our own) |
| `make top-drc-map` | the full-die check's counted markers on the top drawn over the die, into `build/checks/lim_top_drc_full.png` |
| `make drc-full-cases` | the full-die DRC check on a clean layout, which must pass, and on one with six planted faults, which must fail on each |
| `make top-eco` | hold ECO on the routed top (parasitics extracted from the routed wires, hold repair one mode a session, reroute of the changed nets) in the flow variant `eco`; not part of `make signoff` and not run on run 75's layout. Its scripts last changed at `e2ede29`, and run 60 ran them on run 55's route (hold met, 509 router markers left) |
| `make handoff` | the chip team's views of both levels and the PHY (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of both modes) and the flat timing reports, into `build/handoff/` from the build folder that `make signoff` leaves |
| `make handoff-check`, `handoff-check-damaged` | each hand-off view read back once by a tool that uses it, and damaged copies that must fail |
| `make tile-budget-timing`, `tile-budgets` | flat timing with figures by tile port group, and `doc/tile_budgets.rst` written from it |
| `make signoff` | both levels from sources to GDS (the top's detailed route capped at 10 passes and kept with its markers), `signoff run` at each level, and the project's own checks; summary in `build/release/` |

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator,
Python 3 with pytest, and KLayout for pictures. `build/` is a scratch folder
and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM models |
| `tb/` | top-level testbench and the PHY's behavioural model |
| `model/` | bit-exact reference model, schedule compiler, frame writer, script builder |
| `tests/` | model tests, unit tests, the bench on the tile's pins (`tests/tile/`), circuits and generated bench scripts in `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts, driven by make |
| `views/` | PHY LEF and Liberty, generated by `flow/phy/make_phy_views.py` |
| `signoff/` | sign-off configuration; the limits files are locked copies |
| `doc/` | block plan, interface, design review, verification plan, integration notes, tile budgets |
| `runs/` | run table and records |

## Status

Figures from run 75 (`make signoff` at `3928eaf`), which run 76 (`make
signoff` at `a509030`) gave again, unless named otherwise.

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench, passing at both
  levels, with mutants and coverage above their bars in CI and in runs 38,
  43, 50, 53, 59, 66, 72 and 75;
* RTL freeze at `52e1a77`, with the changes since then listed above, the
  last of them the lock qualification and the PHY bridge across a core
  reset (`64e3526`), each with a bench run that fails without it;
* the tile placed, routed and signed off, `SIGNOFF PASS lim_tile` in runs
  33, 38, 43, 50, 53, 59, 66, 72 and 75, and under `signoff run --release` on the databases of
  runs 33, 38, 53, 59, 66 and 72, with the spine band (M5 meant for the top within 20 um of
  the spine edge, which the tile's own blockage leaves partly open; see
  Open) and the clock column (`a3c106e`), which mended run 32's
  clock slew of 0.3246 ns against 0.32 ns;
* one uninterrupted `make signoff` from a clean checkout (run 72, as runs
  33, 38, 43, 50, 53, 59 and 66 before it) that took both levels to GDS and through
  `signoff run`, with flat timing, every own check and the hand-off views
  built on its final databases; run 75 ran the same steps at `3928eaf` on
  stages built at the two earlier commits named above, and run 76 ran them
  uninterrupted at `a509030`;
* `rtl` on the routed top: every register and macro input pairs with the
  RTL in runs 38, 43, 50, 53, 59, 66, 72 and 75. The synthesis hook
  (`flow/lim_top/synth_keep.tcl`, run by `make signoff`) maps each crossbar
  station's `served_select` to a register a word and keeps the four tile
  reset registers apart (`c573518`);
* `link_rx_p` and `link_rx_n` have a wire to the PHY (`510635c`), and their
  parasitics pass; flat timing runs to the end in all four sessions;
* repair in each mode in turn after the tree (`b4f1554`, `0a79c39`): shift,
  func and shift again, each with the flow's cells not to use (run 43's
  shift session had put 555 `HB4xp67` delay cells in the top) and the
  clock wire estimate that the tree was built with. At global route the
  worst setup went from -367.7 ps to -47.4 ps (runs 40 and 48b), and the
  sign-off's from -488.2 ps to -162.5 ps (runs 43 and 50; -166.1 ps in run 53);
* every top chain ends on its tail of clk flops by its port (`b4f1554`):
  the shift output miss at `scan_out[1]` (-314.2 ps in run 43) is gone;
* the spine's edge rails next to the tiles get their via stacks from a
  grid halo of one row (`993a1df`): the top's IR drop went from 62.2% to
  8.54% on VDD (runs 50 and 53). The halo is two rows beside the tiles
  since (run 56), which took away the 12 M5.AUX.3 markers of run 53, and
  the mesh is 2 um M8 and M9 straps at 6 um with the PHY's straps in the
  core's columns (run 58): 3.29% on VDD in runs 59, 66, 72 and 75;
* lockup latches where a chain leaves rising-edge link flops for its tail
  of clk flops (`5df8857`): shift hold went from -123.4 ps (run 53) to
  -38.2 ps (run 59);
* the crossbar stations take the core reset through registers of their
  own (`b181ede`): no failing setup path starts at the reset synchronizer
  since run 66 (75 endpoints, -130.9 ps, in run 59);
* the clock tree's leaf buffers stand at their sinks (`8590623`): clock
  slew over 60 ps on one clock pin in runs 66 and 72 (109.2 and 105.8 ps)
  and on none in run 75, against 648 pins up to 240.1 ps in run 59; and the builder's dummy loads beside their
  drivers (`31a2eb1`), with the late clock gates resized (`82849c6`):
  hold at SS from -116.1 to -78.0 ps, the `clk` port skew from 92.8 to
  62.9 ps, router markers from 208 to 103 and LVS shorts from 26 to 10
  (runs 66 and 72);
* the tile's abstract names the tile's own M5 wires in the spine band
  (`2801157`), so the top's router keeps off them: LVS shorts went from 120
  to 26, and the M5.S.2 markers at the tiles' band wires are gone from
  sign-off's DRC windows (run 66); over the whole die 438 remain along the
  south tiles' north edges (run 76, see Open);
* the project's own checks, each seen to fail on its bad case: scan shift
  through every chain of both levels, four-state simulation, tile
  utilization, channel widths, SLVT share, gather round trip, VDDA drop,
  the PHY views and the hand-off read-back (9 passed) pass; flat timing
  and the full-die DRC check run and fail (pending);
* a faults check in sign-off (`[[fault]]`): the probe's PHY read buffer
  kept through a core reset must fail the bench, and does since
  `phy_reset_core` holds a read word behind pair words across a core reset.

Open:

* DRC over the whole die (run 76's layouts, `make check-drc-full-top
  check-drc-full-tile`): sign-off's drc judges the deck's markers on 155 of
  the top's 775 windows of 10 um, and the flow's deck drops each M2 and M3
  spacing marker at an edge of 36 nm or less, so the project's own
  full-die check stands in (a `tool:` row in `signoff/pending`). The top
  has 500,406 markers in 14 rules: the router's unfinished places at the
  channel crossing (an M3 gap of 9 nm, M5 and M6 bends, M6 and M7
  end-to-end gaps, V4 and V6 spacing, 21 markers), 438 M5.S.2 markers where the south
  tiles' M5 ends face the top's M5 in the spine, and six rules over the
  die (M4.S.3, M4.S.4, M4.S.5, M5.S.5, V6.M7.AUX.2, V7.M8.AUX.2) that the
  flow's `gcd` example does not break but sign-off treats as broken by
  stock blocks. The tile has 1,340 markers, all in three of those M4
  rules. The check leaves the wells to M1 to sign-off's windows;
* the top's detailed route: capped at ten passes in `make signoff` and kept
  with 103 markers in run 75 (run 72: 103, run 66: 208, run 59: 68), 89 of
  them at the west tiles' pins by the channel crossing (x 130 to 150 um, y
  110 to 130 um) on M5 to M7, where 537 tile pins per tile stand on M5 at
  down to 0.096 um pitch and the crossbar's nets climb to M6 and M7. The
  global route's overflow is 1,231 (run 59: 753, before the tiles' band wires
  became obstructions: the climbs had used that M5). Run 43's route
  uncapped held between 17 and 24 markers from pass 22 to pass 43 (run
  44), so more passes alone do not end it. Earlier attempts: the spine
  band (runs 30 to 33), the top's M6 straps off the bands beside the spine
  (run 34), the mirror (runs 35, 40, 43), a further route on a kept route
  (run 36);
* the tile's spine band blockage (`spine_band.tcl`) joins pin holes by x
  alone and leaves x 39.5 to 81.8 and 82.8 to 108.6 um of the band open,
  where the tile routes about 3,000 M5 shapes of its own. With the holes
  clipped to the band the tile's global route overflowed, 377 at 20 um
  (run 64) and 272 at 12 um (run 69), so the tile keeps its route and the
  top works round its wires;
* what follows from the unfinished route and the crossbar's long wires:
  drc (4 markers at the router's markers in run 75 on sign-off's windows,
  and over the whole die the full-die check's markers at the channel
  crossing in run 76), lvs (22 shorts),
  setup -304.6 ps at SS, of which 100 endpoints are crossbar responses,
  whose routed nets carried 2.5 to 3.5 times the placement's capacitance
  estimate in run 72, electrical (slew up to 1.14 ns on 2,959 pins,
  capacitance up to 86.0 fF on crossbar response registers). Repair with 50% slew and capacitance
  margins at placement put 1,363 buffers on the crossbar's nets and took
  the global route's overflow from 1,456 to 3,192 (run 70); repair on the
  global route's parasitics without its hold step took slew to 1,024 pins
  and setup to -148.0 ps on run 55's route but left 1,118 router markers
  (run 57); neither is taken;
* the link core's gated frame branches still come late: on run 72's
  global route 105 to 205 ps after the mean of clk's registers (run 71,
  the same tree), and on run 75's extraction they give 20 of the 21 hold
  misses at SS and the 4 setup misses of the frame buffers into the east
  tiles' `gate_data` (84 in run 72). The
  resized gates took 30 to 40 ps off; below each gate the subtree's root
  drives 16 leaves over the link core. Letting the gates move up the tree
  against their enables' repair (run 74) took two of the four branches
  about 100 ps earlier on the global route, not yet in a full run;
* hold on extracted parasitics in run 75: -21.5 ps (SS), -38.1 ps (TT)
  and -56.2 ps (FF) in both modes (run 72: -78.0 to -67.0 ps); the repair
  sessions after the tree run on the placement's estimate only;
* the `clk` port skew: 49.3 ps at SS to 52.4 ps at FF against 44.4 ps in
  run 75 (run 72: 62.9 to 65.3 ps), worst at `u_probe/probe_data[7]`,
  early against the mean;
* IR drop: VDD 3.29% and VSS 3.49% against 1.5% in runs 59, 66, 72 and 75
  (8.54% in run 53). The worst nodes are the tiles', where sign-off draws
  each tile's 136 mA over its 0.12 um M5 supply pins through the top's M6
  straps and V5 vias. On copies of run 66's top with the grid rebuilt (run
  73), tile pins of 0.408 um with M6 at 2.16 um and M7 at 5.4 um took the
  tiles to 7.1 to 11.3 mV against 10.5 mV, but the tile's pin plan does
  not fit straps of 0.216 um or wider (FLW-0901), the denser straps take
  the crossbar's tracks over the tiles, and the PHY's node stays at 15.6 mV,
  where sign-off draws the PHY's whole 14 mW on VDD (20 mA against the
  specification's 5 mA);
* the ECO (`make top-eco`) is hold repair on the routed top, one mode a
  session on the extracted wires, and is not part of `make signoff`. On
  run 55's route (run 60) it met hold at every corner in both modes (worst
  +7.7 ps, from -60.2 ps) with setup 1.8 ps worse, but its 1,143 buffers,
  950 of them on the link FIFO's shift paths into `read_data`, left the
  route with 509 markers after six passes, from 42. It also found that
  the kit's clock gates hide every register behind them from a shift
  session unless their Liberty condition is dropped, as sign-off drops it.
  The repair sessions after the tree (`mode_repair.tcl`) keep that blind
  spot: with it removed they saw the paths (run 61), but on the placement's
  estimate they miss by 27.5 ps where the route gives 59.1 ps, so their
  buffers left the routed miss where it was;
* repair before the detailed route, on the global route's parasitics in
  each mode (run 54, `TOP_GRT_REPAIR=1`): electrical and setup repair work
  (slew violations 2,183 to 207, setup -71.5 to -58.1 ps on the estimate),
  but after the repair's incremental route the estimate puts the tiles'
  clock trunk 139 ps later at FF than extraction does, so its hold repair
  pads tile inputs that sign-off passes. On the flow's own global route the
  trunk's estimate is close to extraction (run 62, 93.5 ps against
  78.8 ps), so the trunk's route has to be kept through the repair first;
* flat timing misses in all four sessions: func SS setup -304.6 ps (tile
  port budgets NE -177.1, NW -79.4, SE -133.8, SW -77.9 ps), hold at SS
  -21.5 ps (func) and -0.6 ps (shift) on the top's own frame buffer paths
  with every tile port budget met, hold at FF -56.2 ps (func) and -30.6 ps
  (shift), where the north-west tile's budgets miss by 13.7 ps
  (`doc/tile_budgets.rst`, from run 75);
* release 1.0 is not made: the top is not signed off, and `signoff run
  --release` on run 75's top fails on the open classes above;
* the zero-delay shift simulation cannot see a hold race in a chain: it
  also passes run 19's netlist, whose lockup latch opened at the falling
  edge that the link input register captures on. Only sign-off's shift
  timing judges that;
* `make signoff` does not notice a leftover process of a stopped run that
  writes into a new build folder through the `build` link;
* the general schedule compiler cannot place the full-capacity circuit or a
  1,024-node radial network (two expected failures in `tests/test_model.py`);
  the workload's full-capacity circuit is built together with its schedule
  (`model/lim_lattice.py`);
* surviving mutants in the mutant check at commit `92a15c7`, above the
  bars: tile `rtl/lim_tile.sv:321` (`probe_read` stuck at 1), `:345`
  (`srv_req_valid[0]` stuck at 1) and `rtl/lim_lane.sv:133` (the last
  control stage kept through the first reset edge); top
  `rtl/lim_lane.sv:434` (`write_valid` of `u_tile_nw` lane 1 stuck at 1)
  and `:133` (`u_tile_ne.reset` stuck at 0 in control stage 9). None of
  them changes a top port under inputs that the interface allows, and the
  tile's change its pins only in cycles that the tile interface leaves open
  or after a tile reset shorter than the top gives. The bench on the tile's
  pins (`tests/tile/lim_tile_pins_tb.sv`) catches the two others that the
  top's bench missed, `rtl/lim_tile.sv:57` and `rtl/lim_lane.sv:288`, but
  counts only outside a release. The reasons are in
  `doc/verification.rst`.

The SRAM views of the kit are typical only, so every timing figure through a
memory is an estimate with a 10% derate.
