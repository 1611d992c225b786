# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed top of run 38, M1 to M7: the PHY and the link logic in the west, four tiles, the spine and the channel](doc/images/lim_top_6_final.png)

The block is **not signed off**. The last full run is run 38: one
uninterrupted `make signoff` from a clean checkout of `6f36fda` with an
empty HOME (record `runs/22-rtl-pairing-west-feed.rst`). It took both
levels to GDS and through `signoff run` in both modes, ran flat timing and
every own check on the final databases, and built the hand-off views from
them:

* the tile: `SIGNOFF PASS lim_tile` (setup +41.1 ps, hold +11.1 ps), the
  same tile as in run 33, and `signoff run --release` on run 38's
  databases gives `SIGNOFF PASS lim_tile: 28 passed`;
* the top: `SIGNOFF FAIL lim_top`, 20 checks passed. `rtl` now pairs every
  register and macro input with the RTL, and the `clk` port skew is within
  its bar (41.0 ps against 44.4 ps); both "failed" only because their
  pending rows had nothing left under them, and the rows are gone since.
  The detailed route is capped at ten passes and kept with 3,440 router
  markers, five times run 33's 678: this netlist's placement gave a global
  route overflow of 2,240 against run 33's 790, a spread that the
  placement has shown before on near-equal inputs. Routing, drc, lvs (148
  shorts, VDD to VSS among them), ir, electrical, clock slew and the timing
  figures describe that unfinished route: setup -487.6 ps, hold -63.5 ps.
  `signoff run --release` on the same databases gives `SIGNOFF FAIL lim_top
  (not signed off): 20 passed`, with every open row counted as failed;
* own checks: scan shift through every chain of both levels, four-state
  simulation, utilization, channels, SLVT share, gather round trip, VDDA
  drop and the PHY view check pass; flat timing fails (pending); the
  hand-off views are built and read back, 9 of 9 checks (the tile LEF's
  supply pins are no longer covered, `c5d5431`).

Commits since `6f36fda` change records, documents and one comment. Release
1.0 is not made: the top is not signed off.

![markers of run 38's detailed route after ten passes over the die (tiles grey): M2 to M4 blue, M5 green, M6 orange, M7 and V6 red](doc/images/lim_top_markers.png)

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

Figures of run 38, the `make signoff` run from a clean checkout of
`6f36fda`, unless the row names another source (run numbers as in
`runs/README.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +41.1 ps (extracted) | run 38 |
| hold, tile | >= 0 | +11.1 ps | run 38 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | -487.6 ps on 557 endpoints (and -73.1 ps at TT on 11), crossbar paths, extracted on a route with 3,440 markers | run 38 |
| hold, top | >= 0 | -63.5 ps (SS) and -51.3 ps (FF) in func and shift, the link FIFO's read data and station 0's response shift paths, extracted on the unfinished route | run 38 |
| `clk` port skew, top | within 5% of the period (44.4 ps) of the mean | 41.0 ps at SS, 41.7 ps at FF | run 38 |
| top layout | no routing, DRC or LVS error | 3,440 router markers, 363 DRC markers in 13 rules on the windows drawn, 148 shorts | run 38 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.33%; top 66.4% VDD, 8.4% VSS on a grid shorted by the route | run 38 |
| full-capacity step | <= 320 cycles | 315 (trigger to idle) | bench `workload`, run 38 |
| capture to first probe | <= 360 cycles | 306 | bench `workload`, run 38 |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload`, run 38 |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather`, run 38 |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 38 |
| channel and spine between tiles | <= 10 um | channel 9.828 um, spine 10.000 um | `make check-tile-channels`, run 38 |
| outline | tile <= 14,150 um2, top <= 76,000 um2 | tile 14,132 um2, top 75,686 um2 | run 38 |
| SLVT share | <= 35% of cells | tile 22.2%, top 19.1% | `make check-slvt-tile check-slvt-top`, run 38 |
| PHY VDDA drop | within the top's 1.5% | 0.18% at 15 mA | `make check-vdda`, run 38 |
| PHY views | the sheet | `make phy-check` passes (and fails on a late-launch view) | run 38, CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | run 33 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,287 after synthesis | run 38 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutant check at commit `92a15c7` |
| mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (29 of 30, 16 of 20 by the top's bench alone, which binds at a release) | mutant check at commit `92a15c7` |
| coverage, top | 90% lines and branches | 98.8%, 97.1% | run 33, and CI |
| coverage, tile | 90% lines and branches | 100%, 100% | run 33, and CI |
| tile port budgets, flat timing | hold and setup in all four placements | fails in 3 of 4 sessions: func SS -487.6 ps (at the tile ports NE configuration -237.3, gate vector -205.6 ps), func FF and shift FF -51.3 ps | `make flat-timing`, run 38 |
| scan shift, every chain | shifts end to end | tile 8 of 8, top 16 of 16 | `make scan-check`, `scan-check-top`, run 38 |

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

Figures from run 38 (`make signoff` at `6f36fda`) unless named otherwise.

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench, passing at both
  levels, with mutants and coverage above their bars in CI and in run 38;
* RTL freeze at `52e1a77`, with the changes since then listed above;
* the tile placed, routed and signed off, `SIGNOFF PASS lim_tile` in runs
  33 and 38 and under `signoff run --release` on the databases of both, with the spine
  band (M5 left to the top within 20 um of the spine edge) and the clock
  column (`a3c106e`), which mended run 32's clock slew of 0.3246 ns
  against 0.32 ns;
* one uninterrupted `make signoff` from a clean checkout (run 38, as run 33
  before it) that took both levels to GDS and through `signoff run`, with
  flat timing, every own check and the hand-off views built on its final
  databases;
* `rtl` on the routed top: every register and macro input pairs with the
  RTL in run 38. The synthesis hook (`flow/lim_top/synth_keep.tcl`, run by
  `make signoff`) maps each crossbar station's `served_select` to a register
  a word and keeps the four tile reset registers apart (`c573518`);
* the `clk` port skew at the top's 95 port registers: 41.0 ps against
  44.4 ps at SS (run 33: 82.3 ps), with the west clock feed's delay chain cut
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
  with 3,440 markers in run 38 (32,261 after pass 1, 3,842 after pass 8,
  falling 9 to 10% a pass at the end), in the spine over the west tiles at
  x 89 to 160 um and at the channel's edges beside the spine. Run 38's
  netlist differs from run 33's by three flops and 64 register names, yet
  its placement gave a global route overflow of 2,240 against 790 (runs 28
  to 31 spread between 646 and 6,607): the spine is over its tracks (the
  plan, section Spine cut budget), and the placement decides how far.
  Attempts recorded: the spine band (runs 30 to 33), the top's M6 straps
  off the bands beside the spine (run 34), the west tiles mirrored (run 35:
  148 markers against 678, but flat timing lost 120 to 360 ps on the
  sequencer and configuration ports; an option, off), and a further
  detailed route on run 33's kept route (run 36: 678 to 644 in six passes,
  the router's schedule starting again). `make signoff` does not yet run
  the route to convergence;
* everything that follows from the unfinished route in run 38's sign-off:
  drc (363 markers in 13 rules), lvs (148 shorts, VDD to VSS among them),
  ir (66.4% VDD, 8.4% VSS on the shorted grid), electrical (slew up to
  1.123 ns), clock slew (339.8 ps), setup -487.6 ps at SS and -73.1 ps at
  TT on crossbar paths, hold -63.5 ps at SS and -51.3 ps at FF in func and
  shift;
* the timing ECO (`make top-eco`) is not part of `make signoff`: on run
  33's route its setup repair ended the session with a segmentation fault,
  in buffer removal and, with that left out, in the Vt swap, through the
  global router's callbacks (run 39); on run 19's route its detailed route
  had stopped on a pin without access point (run 22);
* flat timing misses at the tile ports in three of four sessions: func SS
  -487.6 ps (NE configuration -237.3, gate vector -205.6 ps), func FF
  -51.3 ps, shift FF -51.3 ps;
* `runs/signoff.csv` holds run 24's figures for the top; run 38's moved by
  more than 2% (setup, hold, cell area, wire), so the record check fails
  until a kept run is recorded;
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
