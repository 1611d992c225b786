# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed top of run 43, M1 to M7: the PHY and the link logic in the west, four tiles (the west ones mirrored), the spine and the channel](doc/images/lim_top_6_final.png)

The block is **not signed off**. The last full run is run 43: one
uninterrupted `make signoff` from a clean checkout of `0aa8633` with an
empty HOME (record `runs/23-west-mirror-broadcast.rst`). It took both
levels to GDS and through `signoff run` in both modes, ran flat timing and
every own check on the final databases, and built the hand-off views from
them:

* the tile: `SIGNOFF PASS lim_tile: 28 passed` (setup +41.1 ps, hold
  +11.1 ps), the same tile as in runs 33 and 38; `signoff run --release`
  was last run on run 38's databases (`SIGNOFF PASS lim_tile: 28 passed`)
  and not on run 43's;
* the top: `SIGNOFF FAIL lim_top (not signed off): 21 passed; failed:
  slack; open: routing, ir, drc, lvs, clocks, electrical, record` (record since
  written from run 43, run 46). Since
  `0aa8633` the west tiles are mirrored (MY and R180) and the registers
  that drive the tiles' sequencer, configuration and gate pins are left to
  the main placement: the global route's overflow fell from 2,240 to 928,
  the detailed route, still capped at ten passes, keeps 107 markers (run
  38: 3,440), the DRC finds 10 markers in 3 rules (363 in 13), LVS 121
  shorts (148), hold -40.0 ps (-63.5), and flat timing's worst tile port
  budget -97.3 ps (-237.3). Setup stays at -488.2 ps on crossbar response
  nets, and a new shift-mode miss stands at `scan_out[1]` (-314.2 ps),
  which was not on the pending list, so `slack` failed rather than stayed
  open (it has a row since);
* own checks: scan shift through every chain of both levels, four-state
  simulation, utilization, channels, SLVT share, gather round trip, VDDA
  drop, the PHY view check and the hand-off read-back pass; flat timing
  fails in 4 of 4 sessions (pending).

Commits since `0aa8633` change records, documents and pictures only.
Release 1.0 is not made: the top is not signed off.

![markers of run 43's detailed route after ten passes over the die (tiles grey): M2 to M4 blue, M5 green, M6 orange, M7 and V6 red](doc/images/lim_top_markers.png)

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

Figures of run 43, the `make signoff` run from a clean checkout of
`0aa8633`, unless the row names another source (run numbers as in
`runs/README.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +41.1 ps (extracted) | run 43 |
| hold, tile | >= 0 | +11.1 ps | run 43 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | -488.2 ps on 325 endpoints (TT met), crossbar response paths, extracted on a route with 107 markers; shift output `scan_out[1]` -314.2 ps | run 43 |
| hold, top | >= 0 | -40.0 ps (SS) and -23.0 ps (FF) in func and shift, scan input paths of the link core and the probe stream, extracted on the unfinished route | run 43 |
| `clk` port skew, top | within 5% of the period (44.4 ps) of the mean | 37.7 ps at SS, 42.0 ps at FF | run 43 |
| top layout | no routing, DRC or LVS error | 107 router markers, 10 DRC markers in 3 rules on the windows drawn, 121 shorts | run 43 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.33% (run 38, the same tile); top 73.8% VDD, 8.5% VSS on a grid shorted by the route | run 43 |
| full-capacity step | <= 320 cycles | 315 (trigger to idle) | bench `workload`, run 43 |
| capture to first probe | <= 360 cycles | 306 | bench `workload`, run 43 |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload`, run 43 |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather`, run 43 |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 43 |
| channel and spine between tiles | <= 10 um | channel 9.816 um, spine 10.000 um | `make check-tile-channels`, run 43 |
| outline | tile <= 14,150 um2, top <= 76,000 um2 | tile 14,132 um2, top 75,686 um2 | run 43 |
| SLVT share | <= 35% of cells | tile 22.2%, top 19.4% | `make check-slvt-tile check-slvt-top`, run 43 |
| PHY VDDA drop | within the top's 1.5% | 0.18% at 15 mA | `make check-vdda`, run 43 |
| PHY views | the sheet | `make phy-check` passes (and fails on a late-launch view) | run 43, CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | run 33 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,287 after synthesis | run 43 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutant check at commit `92a15c7` |
| mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (29 of 30, 16 of 20 by the top's bench alone, which binds at a release) | mutant check at commit `92a15c7` |
| coverage, top | 90% lines and branches | 98.8%, 97.1% | run 33, and CI |
| coverage, tile | 90% lines and branches | 100%, 100% | run 33, and CI |
| tile port budgets, flat timing | hold and setup in all four placements | fails in 4 of 4 sessions: func SS -488.2 ps (tile port budgets NE -97.3, SE -97.6, NW -36.1, SW -36.3 ps), func FF -23.0 ps, shift SS -324.2 ps (`scan_out[1]`), shift FF -8.8 ps | `make flat-timing`, run 43 |
| scan shift, every chain | shifts end to end | tile 8 of 8, top 16 of 16 | `make scan-check`, `scan-check-top`, run 43 |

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
| `make top-eco` | timing ECO on the routed top (extracted parasitics, tile trunk re-balance, setup and hold repair, reroute) in the flow variant `eco`; not part of `make signoff`, and on run 33's route its setup repair crashes (run 39) |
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

Figures from run 43 (`make signoff` at `0aa8633`) unless named otherwise.

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench, passing at both
  levels, with mutants and coverage above their bars in CI and in runs 38 and 43;
* RTL freeze at `52e1a77`, with the changes since then listed above;
* the tile placed, routed and signed off, `SIGNOFF PASS lim_tile` in runs
  33 and 38 and under `signoff run --release` on the databases of both, with the spine
  band (M5 left to the top within 20 um of the spine edge) and the clock
  column (`a3c106e`), which mended run 32's clock slew of 0.3246 ns
  against 0.32 ns;
* one uninterrupted `make signoff` from a clean checkout (run 43, as runs 33
  and 38 before it) that took both levels to GDS and through `signoff run`, with
  flat timing, every own check and the hand-off views built on its final
  databases;
* `rtl` on the routed top: every register and macro input pairs with the
  RTL in runs 38 and 43. The synthesis hook (`flow/lim_top/synth_keep.tcl`, run by
  `make signoff`) maps each crossbar station's `served_select` to a register
  a word and keeps the four tile reset registers apart (`c573518`);
* the `clk` port skew at the top's 95 port registers: 37.7 ps at SS and
  42.0 ps at FF against 44.4 ps (run 33: 82.3 ps), with the west clock feed's delay chain cut
  back to the mean before repair (`6f36fda`) on a new placement;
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
  with 107 markers in run 43 (run 38: 3,440), along the west tiles' spine
  edges at x 107 to 158 um and at the channel's west edge at y 133 um. The
  west tiles are mirrored and the tiles' broadcast registers left to the
  main placement since `0aa8633` (runs 40 and 41: global route overflow
  928 against 2,240 in run 38 and 5,084 in the plan's orientation). The
  same route uncapped held between 17 and 24 markers from pass 22 to pass
  43 (run 44), so more passes alone do not end it. Earlier attempts: the
  spine band (runs 30 to 33), the top's M6 straps off the bands beside the
  spine (run 34), the mirror alone (run 35), a further route on a kept
  route (run 36);
* everything that follows from the unfinished route in run 43's sign-off:
  drc (10 markers in 3 rules), lvs (121 shorts), ir (73.8% VDD, 8.5% VSS on
  the shorted grid), electrical (slew up to 1.131 ns), clock slew
  (254.2 ps at TT), setup -488.2 ps at SS on crossbar response nets that
  the shift-mode hold repair buffered after the last setup repair, hold
  -40.0 ps at SS and -23.0 ps at FF in func and shift;
* a new shift-mode miss in run 43: `u_link_rx/word[63]` to `scan_out[1]`,
  -314.2 ps at SS. It was not on the pending list in run 43, so `slack`
  failed there rather than stayed open; it has a pending row since;
* the timing ECO (`make top-eco`) is not part of `make signoff`: on run
  33's route its setup repair ended the session with a segmentation fault
  (run 39); on run 40's route, with the placement's estimate set first or
  with the global route's parasitics instead of the SPEF, it stops with
  EST-0104 (run 45); repair on a trial global route followed by a new
  route raised the overflow to 2,515 (run 42);
* flat timing misses in four of four sessions: func SS -488.2 ps (tile
  port budgets NE -97.3, SE -97.6, NW -36.1, SW -36.3 ps), func FF
  -23.0 ps, shift SS -324.2 ps (`scan_out[1]`), shift FF -8.8 ps; the tile
  budget table (`doc/tile_budgets.rst`) still gives run 38's figures;
* `runs/signoff.csv` holds run 43's figures for the top, written by
  `signoff run signoff/lim_top.toml --record` on run 43's databases in a
  run of its own (run 46), whose other checks gave the same results as run
  43's sign-off;
* release 1.0 is not made: the top is not signed off;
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
