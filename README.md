# tubuai-lim

tubuai-lim is the network solver of a power-electronics hardware-in-the-loop
simulator ASIC, with the SerDes team's receive PHY, in ASAP7 at 1.125 GHz. Each
step advances a circuit of up to 1,024 nodes and 1,024 branches by the latency
insertion method. Four hardened tiles (`lim_tile`, 12 SRAMs each) hold the
lanes and banks, and the top (`lim_top`) holds the gather crossbar, the link
receive layer, the step sequencer and the probe stream.

![routed tile](doc/images/lim_tile.png)

The block is **not signed off**. The tile signs off alone (`SIGNOFF PASS` on
its routed database, rebuilt from an empty build folder in runs 10, 11 and
12 to the same figures). The top's detailed route does not reach zero
markers yet. Three changes removed most of its congestion (runs 16 to 19):
the link's input register captures on the falling edge of the link clock,
which took the tree's hold buffers from 6,348 to about 1,500; the top's
scan chains stay local (shift wire 94,124 um to 15,684 um); and the global
router derates M2 to M5 by what the detailed router finds there. The
detailed route now falls from 25,125 markers after its first pass to about
2,300 after its ninth (run 15: 98,187 after the first, 72,987 after the
fourth), but the rest
sits in one place on M6 and M7, around the spine's crossing with the
channel, among the crossbar's own nets. A GDS of run 19's route
(2,059 markers kept after twelve passes) was merged, and a partial
sign-off ran on it: placement, grid, structure, crossings and macros pass;
setup misses by -210.4 ps, hold by -49.8 ps in func and -175.5 ps in
shift, clock slew and routing fail.

![top after twelve detailed-route passes (run 19), M1 to M7](doc/images/lim_top_5_route.png)

RTL freeze is declared at commit `52e1a77`, the last RTL change, made for
the reasons in its message (a probe reset stage and scan input registers
for the top's timing, and `status_link_up` held until the link FIFO is
clear). From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit. Since the freeze: the link input
register on the falling edge and the CRC as parallel XOR masks (`cc29564`,
from run 15's hold report), and the masks as one flat vector (`95339a5`,
for the four-state simulation, which failed to build).

## Targets

Figures from the runs named (run numbers as in `runs/README.rst`); the tile's from runs 10 and 11 (`107d646`, `4bb5724`), the bench's from CI at `9e724c1`, the top's from run 9 at `107d646`, run 18 at `fa36e58` and run 19 at `9ef122f` (its crossbar partial sign-off on an unfinished route).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, tile | 888.8 ps, setup slack >= 0 | +39.2 ps (extracted) | 6, 10, 11 |
| hold at FF, tile | >= 0 | +10.7 ps | 6, 10, 11 |
| core clock at SS, top | 888.8 ps, setup slack >= 0 | +50.7 ps at the clock tree, placement estimates (18); -210.4 ps extracted on an unfinished route (19) | 18, 19 |
| hold at FF, top | >= 0 | +9.0 ps at the clock tree, placement estimates (18); -49.8 ps func, -175.5 ps shift (SS) extracted on an unfinished route (19) | 18, 19 |
| full-capacity step | <= 320 cycles | 315 (trigger to idle) | bench `workload` |
| capture to first probe | <= 360 cycles | 306 | bench `workload` |
| capture to probe, spread | 0 | 0 over 130 steps | bench `workload` |
| gather round trip | <= 12 cycles | 7 in all 512 gathers | `make check-gather` |
| tile utilization | 53% | 52.5% (routed) | `make check-tile-utilization`, run 10 |
| channel and spine between tiles | <= 10 um | channel 9.828 um, spine 10.000 um (placed top) | `make check-tile-channels` |
| SLVT share | <= 35% of cells | tile 22.3%, top 20.1% (placed) | `make check-slvt-tile check-slvt-top` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.33%, top not run | 6, 9 |
| PHY VDDA drop | within the top's 1.5% | 0.18% (placed top's grid) at 15 mA | `make check-vdda` |
| PHY views | the sheet | checked by `make phy-check` (fails on a late-launch view) | CI |
| tile cells | 22,000 planned (24,000 since the first synthesis), 44,000 ceiling | 23,522 | 1 |
| top cells | 17,000 planned (24,000 since the first synthesis), 34,000 ceiling | 23,245 at the first synthesis | 9 |
| mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | CI, `9e724c1` |
| mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | 10 |
| coverage, top | 90% lines and branches | 98.8%, 97.1% | CI, `9e724c1` |
| coverage, tile | 90% lines and branches | 100%, 100% | 10 |
| tile port budgets, flat timing | hold and setup in all four placements | not run on final databases; development run without top parasitics misses hold (func FF -50.1 ps) | `make flat-timing` |
| scan shift, every chain | shifts end to end | tile 8 chains; top 12 of 16 chains on run 19's netlist (4 fail at the link's falling-edge register) | `make scan-check`, `scan-check-top` |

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
| `make signoff` | both levels from sources to GDS, `signoff run` at each level, and the project's own checks |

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
| `tests/` | model tests, unit tests, circuits and generated bench scripts in `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Tcl flow library on OpenROAD-flow-scripts, driven by make |
| `views/` | PHY LEF and Liberty, generated by `flow/phy/make_phy_views.py` |
| `signoff/` | sign-off configuration; the limits files are locked copies |
| `doc/` | block plan, interface, design review, verification plan |
| `runs/` | run table and records |

## Status

Closed:

* specification, interface and review table (`doc/`), reference model,
  schedule compiler and the twelve-run self-checking bench (with the
  `link_up` run chained to `reset_link`), passing at both levels, with
  mutants and coverage above their bars in CI;
* RTL freeze at `52e1a77`;
* the tile placed, routed, signed off, and rebuilt from a clean checkout
  by `make signoff` to the same figures (run 10);
* the project's own checks: scan shift through every chain of the tile,
  four-state simulation of the top, flat timing over both levels, tile
  utilization, channel widths, SLVT share, gather round trip and the PHY's
  VDDA drop, each seen to fail on its bad case;
* the top's clock tree meets setup and hold at placement estimates (run 9).

Open:

* the top's detailed route (run 19): about 2,300 markers are left after
  nine passes, nearly all on M6, M7 and V6 in one area (x 120 to 190 um,
  y 110 to 140 um) where the crossbar's middle logic sits at the spine's
  crossing with the channel and its buses climb over the tile edges. Each
  late pass removes only 4 to 6% of them. The crossbar's placement or
  structure in the middle of the spine is the next cause to remove;
* timing of the top on the routed wires: run 18's global route missed setup
  by -97.9 ps on 14 endpoints and hold at FF by -70.9 ps on 195
  tile-to-station endpoints, because the stations' registers came about
  70 ps after the west tiles' registers once the wires were routed, where
  the tree had balanced them on placement estimates. The ECO stage
  (`make top-eco`, `flow/lim_top/eco.tcl`) re-balances the tile trunk and
  repairs setup and hold on extracted parasitics; it has run on run 15's
  route through the repair only, never through its own routing, since no
  clean top route exists yet;
* the cause of the clock spread at global route is not settled: placing
  the leaf buffers back at their registers made it worse (run record 16);
* the partial sign-off of run 19's unfinished route (run record 17): setup
  -210.4 ps on 93 crossbar endpoints (station 2's responses into station
  1); hold -49.8 ps at FF in func on 173 shift paths, and -175.5 ps in
  shift from the lockup latch into the link's falling-edge input register,
  a path that only the shift mode times, so the flow's repair never sees
  it; clock slew up to 283 ps on 588 pins; routing fails on the 2,059
  markers. No `signoff/pending` rows are written for the top, since these
  figures describe a route with shorts;
* scan shift through the top (run 19's netlist, `make scan-check-top
  SCAN_TOP_NETLIST=.../base/6_final.v`): 12 of 16 chains shift end to end;
  chains 0, 1, 2 and 9 fail (about half their bits wrong). They hold the
  link's falling-edge input register right after a lockup latch that opens
  on the same falling edge, so the register takes the latch's new bit in
  the zero-delay simulation, as sign-off's shift hold of -175.5 ps says it
  would in silicon. A rising-edge flop in shift is needed there, for
  example a clock mux that gives the register an inverted `rx_clk` in
  func and `clk` in shift. The tracer now follows lockup latches, which it
  had counted as plain flops;
* the top's full sign-off in both modes, IR drop, flat timing and scan
  shift on its final netlist, `signoff/pending` rows for the top, and a
  complete `make signoff` run;
* the general schedule compiler cannot place the full-capacity circuit or a
  1,024-node radial network (two expected failures in `tests/test_model.py`);
  the workload's full-capacity circuit is built together with its schedule
  (`model/lim_lattice.py`).

The SRAM views of the kit are typical only, so every timing figure through a
memory is an estimate with a 10% derate.
