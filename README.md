# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed top of run 33, M1 to M7: the PHY and the link logic in the west, four tiles, the spine and the channel](doc/images/lim_top_6_final.png)

The block is **not signed off**. The last full run is run 33: one
uninterrupted `make signoff` from a clean checkout of `a3c106e` with an empty
HOME (record `runs/21-band-release.rst`). It took both levels to GDS and
through `signoff run` in both modes, ran flat timing and every own check on
the final databases, and built the hand-off views from them:

* the tile: `SIGNOFF PASS lim_tile` (setup +41.1 ps, hold +11.1 ps), and
  `signoff run --release` on the same databases gives `SIGNOFF PASS
  lim_tile: 28 passed`;
* the top: `SIGNOFF FAIL lim_top`, 19 checks passed. Its detailed route is
  capped at ten passes and kept with 678 router markers, all in the spine's
  middle (x 120 to 200 um), so routing, drc, lvs (101 shorts, VDD to VSS
  among them), ir, electrical, clocks and the timing figures describe an
  unfinished route: setup -321.0 ps, hold -79.5 ps. Three items failed that
  `signoff/pending` did not hold: a stale row (parasitics, which now pass),
  a setup miss at TT (-48.6 ps on 21 port paths) and the record of figures.
  `signoff/pending` has been brought up to date since;
* own checks: scan shift through every chain of both levels, four-state
  simulation, utilization, channels, SLVT share, gather round trip, VDDA
  drop and the PHY view check pass; flat timing fails (pending); the
  hand-off view check passes 8 of 9 (the tile LEF's clock column covered a
  supply strap pair, mended in `c5d5431` after the run).

Commits since `a3c106e` change documents, add the marker map
(`make top-markers`), add the trials of runs 34 and 35 as options that are
off in the flow, let `route_layers.tcl` stop a tile whose spine edge does
not face the spine, and mend the tile LEF's clock column (`c5d5431`). The
last two have not been through `make signoff`. Release 1.0 is not made: the top is not
signed off.

![markers of run 33's detailed route after ten passes over the die (tiles grey): M2 to M4 blue, M5 green, M6 orange, M7 and V6 red](doc/images/lim_top_markers.png)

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
wire at placement (run 20).

## Targets

Figures of run 33, the `make signoff` run from a clean checkout of
`a3c106e`, unless the row names another source (run numbers as in
`runs/README.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +41.1 ps (extracted) | run 33 |
| hold, tile | >= 0 | +11.1 ps | run 33 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | -321.0 ps on 155 endpoints (and -48.6 ps at TT on 21), extracted on a route with 678 markers | run 33 |
| hold, top | >= 0 | -79.5 ps (FF) in func and shift, station 0's gather shift paths, extracted on the unfinished route | run 33 |
| top layout | no routing, DRC or LVS error | 678 router markers, 58 DRC markers in 10 rules on the windows drawn, 101 shorts | run 33 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.33%; top 40.5% VDD, 8.4% VSS on a grid shorted by the route | run 33 |
| full-capacity step | <= 320 cycles | 315 (trigger to idle) | bench `workload`, run 33 |
| capture to first probe | <= 360 cycles | 306 | bench `workload`, run 33 |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload`, run 33 |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather`, run 33 |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 33 |
| channel and spine between tiles | <= 10 um | channel 9.828 um, spine 10.000 um | `make check-tile-channels`, run 33 |
| outline | tile <= 14,150 um2, top <= 76,000 um2 | tile 14,132 um2, top 75,686 um2 | run 33 |
| SLVT share | <= 35% of cells | tile 22.2%, top 18.2% | `make check-slvt-tile check-slvt-top`, run 33 |
| PHY VDDA drop | within the top's 1.5% | 0.18% at 15 mA | `make check-vdda`, run 33 |
| PHY views | the sheet | `make phy-check` passes (and fails on a late-launch view) | run 33, CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | run 33 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,438 after synthesis | run 33 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutant check at commit `92a15c7` |
| mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (29 of 30, 16 of 20 by the top's bench alone, which binds at a release) | mutant check at commit `92a15c7` |
| coverage, top | 90% lines and branches | 98.8%, 97.1% | run 33, and CI |
| coverage, tile | 90% lines and branches | 100%, 100% | run 33, and CI |
| tile port budgets, flat timing | hold and setup in all four placements | fails in 3 of 4 sessions: func SS -338.8 ps (NE -120.4, SE -140.5 ps at the tile ports), func FF and shift FF -79.4 ps | `make flat-timing`, run 33 |
| scan shift, every chain | shifts end to end | tile 8 of 8, top 16 of 16 | `make scan-check`, `scan-check-top`, run 33 |

## Use

The test command, which CI runs from a clean checkout:

    make ci

It runs the unit tests, the four-state simulation of the top, the model's
tests, a check that the committed bench scripts equal a fresh run of their
generator, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the PHY view check, the tile flow through placement with its gate,
the floorplan check and a scan shift through the placed tile's chains,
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
| `make top-picture TOP_STAGE=6_final`, `make top-markers` | the routed top's picture, and the detailed router's markers drawn over the die by layer |
| `make top-bumps` | writes `signoff/lim_top.power.toml` (bump feed points) from the top's floorplan |
| `make phy-views phy-check` | PHY views and their check against the sheet |
| `make scan-check-top`, `scan-damaged-top` | scan shift through the top's 16 chains and the tiles, and its damaged cases |
| `make flat-timing`, `flat-timing-damaged` | flat timing of both levels, four tiles, func and shift, SS and FF |
| `make own-checks`, `own-checks-fail` | utilization, channels, SLVT share, gather round trip, VDDA drop, and their bad cases |
| `make top-eco` | timing ECO on the routed top (extracted parasitics, tile trunk re-balance, setup and hold repair, reroute) in the flow variant `eco`; not yet part of `make signoff` |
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

Figures from run 33 (`make signoff` at `a3c106e`) unless named otherwise.

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench, passing at both
  levels, with mutants and coverage above their bars in CI and in run 33;
* RTL freeze at `52e1a77`, with the changes since then listed above;
* the tile placed, routed and signed off, `SIGNOFF PASS lim_tile` in run
  33 and under `signoff run --release` on its databases, with the spine
  band (M5 left to the top within 20 um of the spine edge) and the clock
  column (`a3c106e`), which mended run 32's clock slew of 0.3246 ns
  against 0.32 ns;
* one uninterrupted `make signoff` from a clean checkout (run 33) that took
  both levels to GDS and through `signoff run`, with flat timing, every own
  check and the hand-off views built on its final databases;
* `link_rx_p` and `link_rx_n` have a wire to the PHY (`510635c`), and their
  parasitics pass; flat timing now runs to the end in all four sessions;
* hold repair in scan shift after the clock tree (`046cc4a`): run 24's
  -141.3 ps on the link FIFO into `read_data` is gone;
* the project's own checks, each seen to fail on its bad case: scan shift
  through every chain of both levels, four-state simulation, tile
  utilization, channel widths, SLVT share, gather round trip, VDDA drop and
  the PHY views pass; flat timing runs and fails (pending); the hand-off
  view check runs and fails on one item (below).

Open:

* the top's detailed route: capped at ten passes in `make signoff` and kept
  with 678 markers (27,740 after pass 1, 1,071 after pass 6, falling 12 to
  15% a pass at the end). The marker map shows two clusters: along the west
  tiles' spine edges at x 130 to 165 um, over the tiles' east third where
  the 128 `gate_data` pins, the probe pins and gather and serve ports 2 and
  3 stand, and along the channel's edges beside the spine. The cut budget
  (the plan, section Spine cut budget) shows the spine over its tracks on
  M2, M4 and M6 at the worst cut, with half the crossing nets the stations'
  own logic. Three attempts are recorded: the spine band (runs 30 to 33:
  markers after six passes from 2,561 to 1,071), the top's M6 straps taken
  off the bands beside the spine (run 34: overflow 790 to 699, no gain in
  the first detailed passes) and the west tiles mirrored so that their
  gate pins face the link logic (run 35: 148 markers after ten passes
  against 678, record `runs/21-band-release.rst`), but its flat timing lost
  120 to 360 ps on the sequencer and configuration ports of every tile
  (func SS -568.9 ps against -338.8 ps), as the review of the mirror had
  warned. It departs from the plan's tile orientations and stays an option
  (`TOP_WEST_MIRROR=1`), off in the flow. `make signoff` does not yet run the route to convergence;
* everything that follows from the unfinished route in run 33's sign-off:
  drc (58 markers in 10 rules), lvs (101 shorts, VDD to VSS among them), ir
  (40.5% VDD, 8.4% VSS on the shorted grid), electrical (slew up to
  1.205 ns), clocks (slew 330.4 ps, `clk` port skew 82.3 ps against
  44.4 ps), setup -321.0 ps at SS and -48.6 ps at TT, hold -79.5 ps in
  func and shift (station 0's gather shift paths);
* the timing ECO (`make top-eco`) is not part of `make signoff`: on run
  19's route its detailed route stopped on a pin without access point
  (`DRT-1231`) and came out with 24,728 markers against 2,059 (run 22). It
  waits for a route without markers;
* `rtl`: 73 of 4,575 registers' next states differ from the RTL, all in
  crossbar station 3, and the `rst_n` inputs of three tiles differ because
  synthesis merged the four tile reset registers into one; the link's
  state machine and `cfg_target` now pair (`synth_keep.tcl`);
* flat timing misses at the tile ports in three of four sessions: func SS
  -338.8 ps (NE -120.4, SE -140.5 ps), func FF -79.4 ps, shift FF -79.4 ps;
* the hand-off view check: run 33's tile LEF obstructs its VDD and VSS pins
  under the clock column; mended in `c5d5431` and checked on a slow
  abstract from run 33's tile, not yet through `make signoff`;
* `runs/signoff.csv` holds run 24's figures for the top; run 33's moved by
  more than 2% (setup, hold, cell area, wire), so the record check fails
  until a kept run is recorded;
* release 1.0 (`signoff run --release`: tile PASS, top not signed off) is
  not made;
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
