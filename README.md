# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed tile](doc/images/lim_tile.png)

The block is **not signed off**. One uninterrupted `make signoff` from a
clean checkout of `ec998da` (run 24, record `runs/19-clean-release.rst`)
took both levels to GDS and through `signoff run` in both modes, with flat
timing and the project's own checks, and ended with `failed: none`; its
figures equal run 23's (`e36bf9b`) in every row below:

* the tile: `SIGNOFF PASS lim_tile` (setup +39.2 ps, hold +10.7 ps), the
  same figures as runs 10 to 12 and 23;
* the top: `SIGNOFF OPEN lim_top`, 20 checks passed (placement, grid,
  size, structure, design, macros, crossings, corners, equiv, bench,
  constrained, sdc, exceptions, gatesim, coverage, power, mutants, levels,
  goals, record), and every failed item is in `signoff/pending`. Its
  detailed route is capped at six passes and kept with 2,561 router
  markers, nearly all where the crossbar's spine nets climb to M6 and M7
  over the tile edges, so routing, drc, lvs (88 shorts, VDD to VSS among
  them) and ir fail, and the timing figures describe an unfinished route:
  setup -294.7 ps, hold -105.5 ps in func and -141.3 ps in shift. `rtl`
  finds 1,161 registers whose next states differ from the RTL;
* own checks: scan shift through every chain of both levels (tile 8 of 8,
  top 16 of 16), four-state simulation, utilization, channels, SLVT share,
  gather round trip and VDDA drop pass; flat timing fails and is pending.

Since `ec998da` the top's synthesis keeps the link's state encoding and two
registers apart (`flow/lim_top/synth_keep.tcl`, for `rtl`); that change has
not been through `make signoff`. Two more changes, tried with it in run 26,
made the top's route far worse and were taken out again (record
`runs/19-clean-release.rst`).

![top after six detailed-route passes, runs 23 and 24 (the same picture), M1 to M7](doc/images/lim_top_6_final.png)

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

Figures of run 24, the `make signoff` run from a clean checkout of
`ec998da`, unless the row names another source (run numbers as in
`runs/README.rst`; the bench's from CI and run 24 alike). Run 23 gave the
same figures in every row.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +39.2 ps (extracted) | run 24 |
| hold at FF, tile | >= 0 | +10.7 ps | run 24 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | -294.7 ps on 188 endpoints, extracted on a route with 2,561 markers; +56.7 ps at the clock tree on placement estimates | run 24 |
| hold, top | >= 0 | func -105.5 ps (FF), shift -141.3 ps (FF), extracted on the unfinished route; +10.0 ps at the clock tree after repair | run 24 |
| top layout | no routing, DRC or LVS error | 2,561 router markers, 161 DRC markers on 155 of 775 windows, 88 shorts | run 24 |
| static IR drop | 0.5% tile, 1.5% top | tile within its bar (sign-off passes); top 60.5% VDD, 19.3% VSS on a grid shorted by the route | run 24 |
| full-capacity step | <= 320 cycles | 315 (trigger to idle) | bench `workload` |
| capture to first probe | <= 360 cycles | 306 | bench `workload` |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload` |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather`, run 24 |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 24 |
| channel and spine between tiles | <= 10 um | channel 9.828 um, spine 10.000 um | `make check-tile-channels`, run 24 |
| SLVT share | <= 35% of cells | tile 22.3%, top 18.1% | `make check-slvt-tile check-slvt-top`, run 24 |
| PHY VDDA drop | within the top's 1.5% | 0.18% at 15 mA | `make check-vdda`, run 24 |
| PHY views | the sheet | checked by `make phy-check` (fails on a late-launch view) | CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | run 24 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,226 after synthesis | run 24 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | mutant check at commit `92a15c7` |
| mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (29 of 30, 16 of 20 by the top's bench alone, which binds at a release) | mutant check at commit `92a15c7` |
| coverage, top | 90% lines and branches | 98.8%, 97.1% | run 24, and CI |
| coverage, tile | 90% lines and branches | 100%, 100% | run 24, and CI |
| tile port budgets, flat timing | hold and setup in all four placements | fails: setup -209.6 ps (NE), hold -88.5 ps (NW) at the tile ports; every session also stops on two analog nets without parasitics | `make flat-timing`, run 24 |
| scan shift, every chain | shifts end to end | tile 8 of 8, top 16 of 16 | `make scan-check`, `scan-check-top`, run 24 |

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
| `make top-bumps` | writes `signoff/lim_top.power.toml` (bump feed points) from the top's floorplan |
| `make phy-views phy-check` | PHY views and their check against the sheet |
| `make scan-check-top`, `scan-damaged-top` | scan shift through the top's 16 chains and the tiles, and its damaged cases |
| `make flat-timing`, `flat-timing-damaged` | flat timing of both levels, four tiles, func and shift, SS and FF |
| `make own-checks`, `own-checks-fail` | utilization, channels, SLVT share, gather round trip, VDDA drop, and their bad cases |
| `make top-eco` | timing ECO on the routed top (extracted parasitics, tile trunk re-balance, setup and hold repair, reroute) in the flow variant `eco`; not yet part of `make signoff` |
| `make handoff` | the chip team's views of both levels and the PHY (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, SDC of both modes) and the flat timing reports, into `build/handoff/` from the build folder that `make signoff` leaves |
| `make handoff-check`, `handoff-check-damaged` | each hand-off view read back once by a tool that uses it, and damaged copies that must fail |
| `make tile-budget-timing`, `tile-budgets` | flat timing with figures by tile port group, and `doc/tile_budgets.rst` written from it |
| `make signoff` | both levels from sources to GDS (the top's detailed route capped at 6 passes and kept with its markers), `signoff run` at each level, and the project's own checks; summary in `build/release/` |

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

Figures from run 24 (`make signoff` at `ec998da`, equal to run 23 at
`e36bf9b`) unless named otherwise.

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench (with the
  `link_up` run chained to `reset_link`), passing at both levels, with
  mutants and coverage above their bars in CI and in runs 23 and 24;
* RTL freeze at `52e1a77`, with the changes since then listed above;
* the tile placed, routed and signed off (`SIGNOFF PASS lim_tile`),
  rebuilt from a clean checkout to the same figures in runs 10, 11, 12, 23
  and 24;
* one uninterrupted `make signoff` from a clean checkout (run 24, at
  `ec998da`) that took both levels to GDS and through `signoff run` in
  both modes, with flat timing and every own check run on its final
  databases, and ended with `failed: none`; each miss stands in
  `signoff/pending` with its figure;
* the project's own checks, each seen to fail on its bad case: scan shift
  through every chain of both levels (top 16 of 16 with the corrected
  tracer; damaged top netlists fail), four-state simulation, tile
  utilization, channel widths, SLVT share, gather round trip and VDDA drop
  pass; flat timing runs and fails (pending).

Open:

* the top's detailed route: capped at six passes in `make signoff` and
  kept with 2,561 markers (24,899 after pass 1), 2,509 of them at x 120 to
  200 um, y 105 to 140 um, on M7, M6 and V6. There 767 to 811 crossbar
  nets cross each cut of the spine (run 19's global route), where its 10
  um hold about 408 horizontal tracks after the route's adjustments; the
  rest climbs to M6 over the tile edges, where the top has M5 only in the
  1 um band at each tile edge and reaches further M6 tracks through M7 and
  V6. Two trials did not help: the gather select split by tile column
  (more wire, run 20) and M6 and M7 derated over the tile edges (overflow
  1,214 to 15,952, run 21). The causes left to remove are the M5 band (a
  wider M5-free band along each tile's spine edge, a tile change) and the
  spine's horizontal demand;
* everything that follows from the unfinished route in the sign-off of
  runs 23 and 24:
  drc (161 markers on the 155 windows drawn), lvs (88 shorts, VDD to VSS
  among them), ir (60.5% VDD, 19.3% VSS on the shorted grid), electrical
  (slew up to 1.021 ns), clocks (slew 346.6 ps, `clk` port skew 91.0 ps),
  setup -294.7 ps (crossbar, station 0's responses into station 2), hold
  -105.5 ps in func (crossbar shift paths) and -141.3 ps in shift (link
  FIFO entries into `read_data` D, which the shift mode times across the
  link and `clk` trees);
* the timing ECO (`make top-eco`) is not part of `make signoff`: on run
  19's route its incremental global route did not end, its full global
  route did, and its detailed route stopped on a pin without access point
  (`DRT-1231`), then restarted past it, but its first pass came out with
  24,728 markers against the 2,059 it started from (run 22). Its repair
  alone reached setup +0.1 ps with 95 resized cells and hold +8.7 ps
  (against its 10 ps margin) with 546 buffers, on that route's
  extracted parasitics and before any rerouting;
* `rtl` (run 24): 1,161 of 4,569 registers' next states differ from the
  RTL, and 19 tile inputs are unmatched. Yosys re-encoded `u_link_rx.state`
  as one-hot and merged `cfg_target` with `engine_target`; with both kept
  (`synth_keep.tcl`, since run 24) the check on a synthesized top finds 73
  registers of crossbar station 3 and 3 tile `rst_n` inputs (the four tile
  reset registers are still merged). Not yet run on a routed top;
* `link_rx_p` and `link_rx_n` have no parasitics because they have no wire:
  the PHY's `rx_p` and `rx_n` pins lie exactly under the ports at the die's
  edge. Moving the PHY to the core's edge gives each a wire, but was taken
  out again with run 26 (see the next item);
* hold in shift mode: the flow repairs hold in func only. A stage that
  repaired it in shift after the tree (1,309 buffers, run 25) went into run
  26 with the PHY's move, and that run's global route ended with 6,607 of
  overflow against 1,214; which change caused it is not found, and both are
  out of the flow;
* flat timing (run 24) misses at the tile ports in all four placements:
  setup -209.6 ps (NE) and hold -88.5 ps (NW);
* the zero-delay shift simulation cannot see a hold race in a chain: it
  also passes run 19's netlist, whose lockup latch opened at the falling
  edge that the link input register captures on. Only sign-off's shift
  timing judges that (run 19: -175.5 ps; run 23 has no such path);
* `make signoff` does not notice a leftover process of a stopped run that
  writes into a new build folder through the `build` link (run 23's tile
  sign-off step; run 24 was started with no such process left);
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
