Runs 36 to 38: route continuation, register pairing and the west clock feed
===========================================================================

Run 36: the capped route continued (trial)
------------------------------------------

Run 33 kept its top route after ten passes with 678 markers, falling by 12
to 15% a pass. The trial asked whether a further detailed route on the
kept database ends the markers, without a new global route. On a scratch
copy of run 33's ``5_2_route.odb``, one ``detailed_route`` with its guides
and 30 passes allowed, on 6 threads::

    pass          0      1      2      3      4      5
    violations  678    678    678    677    645    644
    minutes      13     13    0.6    2.1    1.8    1.8

The router starts its schedule again from pass 0, which walks the whole die
(13 minutes each for passes 0 and 1) and leaves the markers as they are;
from pass 3 it repairs about 5% a pass, a third of the rate that run 33 had
at passes 6 to 10. The trial was stopped after pass 5 to free the cores.
A continuation on the kept route is no shorter way to zero markers than the
uncapped route itself, which was not run.

Run 37: synthesis hook and west clock feed, to global route (trial)
-------------------------------------------------------------------

Register pairing
~~~~~~~~~~~~~~~~

Run 33's ``rtl`` check failed on two causes that lie in synthesis, not in
the layout (``signoff/lim_top/rtl/points.txt`` of that run)::

    registers  73 of 4575 registers' next states differ from the RTL:
               u_xbar.g_station[3].served_select[0], u_xbar.g_station[3].gather_data[1][0], ...
    macros     3 of 1493 macro inputs differ from the RTL: u_tile_sw/rst_n, u_tile_se/rst_n, u_tile_ne/rst_n
    notes      51 registers of the RTL have no partner: u_xbar.g_station[3].served_select[3][14], ...

In run 33's netlist station 3's ``served_select`` was one register of 64
bits (``g_station[3].served_select[0][0]`` to ``[63]``), while stations 0
to 2 had four of 16 bits each: the front end reads the array as a memory,
and synthesis gave station 3's four words one wide write port. The three
other tile reset registers (``tile_reset_n[1]`` to ``[3]``) had been merged
into ``tile_reset_n[0]``, with buffers to the tiles' pins.

``flow/lim_top/synth_keep.tcl`` now maps the four ``served_select``
memories to registers a word (``memory_collect`` and ``memory_map``) before
the memory passes run, and splits the tile reset register into bits
(``simplemap``) with a keep on each; a keep on the 4-bit register alone did
not stop the merge in a trial. The synthesis of ``c573518``::

    station 0: served_select[0..3][0..15]   (64 registers, as in run 33)
    station 3: served_select[0..3][0..15]   (run 33: served_select[0][0..63])
    tile_reset_n[0]$_DFF_P_ tile_reset_n[1]$_DFF_P_ tile_reset_n[2]$_DFF_P_ tile_reset_n[3]$_DFF_P_

The netlist has 4,507 flops of the top's own against 4,504, and 23,287
cells against 23,438. Whether the check now pairs every register is read
from run 38.

The same netlist placed again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist above, placed with the flow's fixed thread counts (6 for
placement and the tree, 4 for shift hold, 8 for global route) on run 33's
tile views, gave a global route overflow of 2,329 against run 33's 790,
with 1,296,867 of demand against 1,220,730. The congestion markers moved
west, to x 100 to 140 um along the spine (361 in the 20 um square at x 100,
y 120, against 71 in run 33). The netlist differs from run 33's by three
flops and the names of 64, so this is the placement's spread on near-equal
inputs, which runs 28 to 31 put between 646 and 6,607, not an effect of the
change. It is the placement that run 38 builds.

West clock feed
~~~~~~~~~~~~~~~

In run 33 at sign-off, ``u_seq/trigger`` and eleven ``scan_in_stage``
registers, all below the west clock feed, were clocked 130 to 160 ps after
the mean clock arrival at SS, against which the port budgets count. The
flow's hold repair gave their input paths the delay that this asks for at
FF, and at SS that delay broke setup: the worst setup paths of the top
were these ports (sign-off's ``timing/func/SS``, run 33)::

    -321.02 step_trigger to u_seq/trigger$_SDFF_PN0_/D
    -319.41 scan_in[4] to scan_in_stage[4]$_DFF_P_/D
    -308.51 scan_in[6] to scan_in_stage[6]$_DFF_P_/D

The step_trigger path held eleven hold cells, eight at the top and three in
``u_seq`` (hold8347 to hold10317), about 600 ps at SS; the hold slack of
that path at FF was +145.9 ps at sign-off, so the cells outlast the need.
The builder had balanced the feed's branch with seven delay buffers
(``delaybuf_31_clk`` to ``delaybuf_37_clk`` in this build) against its own
estimate.

``flow/lim_top/clock_repair.tcl`` now cuts such a chain back before repair,
to the mean of the registers of clk alone (the link FIFO's entries, which
link_clk reaches as well, about 200 ps before the rest, are left out; with
them the mean came 45 ps earlier), and logs the port registers' offsets.
On the placement above::

    [INFO FLW-0969] west feed chain ending at delaybuf_37_clk: 457 registers +30.7 ps about the mean of 560.1 ps, 1 delay buffers skipped (26.0 ps)
    [INFO FLW-0957] port registers of clk: 95, from -27.0 to +38.2 ps about the mean of 556.8 ps, 0 beyond 44.4 ps

At the end of the stage (``4_cts.odb``), on placement estimates with the
tree's wire model (``set_wire_rc -clock -layer M5``, as the flow has it),
slow corner::

                                        without (c573518)   with (6f36fda)
    latest port register's clock              619.2 ps          595.1 ps
    worst port input setup                   -312.9 ps         -294.3 ps

Port setup is still missed by about 300 ps there, after the flow's hold
repair. The latest register, ``scan_in_stage[2]``, sits behind a leaf
buffer whose wires run along the north edge (``clkbuf_leaf_18_west_clock_regs``),
about 40 ps after its neighbours. A first version moved each late port
register up its branch against the mean with the FIFO's entries (95 of 104
moved) and stopped the stage's shift hold session with ``DPL-0036``; a
second cut the chain against that mean, skipping four buffers (97.2 ps),
but its log line read an instance it had destroyed, and the stage stopped.
Neither was kept.

Whether the estimate can be trusted for these offsets was read on run 33's
routed top, against the mean of all registers of clk at SS::

                      estimate (M5 wires)   extracted (sign-off's SPEF)
    mean                    489.7                 534.7
    u_seq/trigger          +143.2                +143.7
    scan_in_stage[2]       +134.6                +146.6
    status_busy            +134.0                +133.4

The offsets agree within 12 ps, so the estimate at the tree stage predicts
the port registers' place at sign-off. (An estimate with the platform's
default clock wires, 51 ohm/um, put them 59 to 69 ps later about its own mean; it is not the
flow's.) On that reading, against the same mean, this build's tree puts
``u_seq/trigger`` at +66.4 ps and ``scan_in_stage[2]`` at +106.6 ps, where
run 33 had +143.2 and +134.6; the placement differs too, so the cut's own
share is the 24 ps above. The global route of this build gave an overflow of 2,251
(M6 721, M5 511, M4 487, M7 277, M2 223, M3 32).

Run 38: make signoff at 6f36fda
-------------------------------

``make signoff`` from a clean clone with an empty HOME, started at 03:29,
on the pairing hook of ``c573518`` and the west feed cut of ``6f36fda``,
with the fixed thread counts and ten detailed route passes. Steps::

    tile_flow      03:29   PASS   34 min
    tile_signoff   04:03   PASS    7 min   SIGNOFF PASS lim_tile, as run 33
    tile_views     04:10   PASS    1 min
    top_flow       04:11   PASS  159 min   global route 2,240, ten detailed route passes
    top_signoff    06:50   FAIL   25 min   failed: rtl, clocks (stale pending rows); open: routing, ir, drc, lvs, slack, electrical, record
    own checks     07:15   flat_timing MISS (pending), the rest PASS
    handoff        07:22   PASS    3 min   handoff-check: 9 passed, 0 failed

and ended at 07:25 with ``failed: top_signoff`` and ``pending own checks:
flat_timing``. The hand-off view check passes all nine checks: the tile's
LEF no longer obstructs its own supply pins (``c5d5431``).

``signoff run --release`` on the same databases, each level with its own
folder: ``SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` and ``SIGNOFF FAIL lim_top (not signed
off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks,
electrical, record`` (a release counts an open pending row as failed, and
the checkout still held the rtl and port skew rows).

The tile is run 33's: setup +41.1 ps, hold +11.1 ps, IR 0.33%, die
14,132 um2. The top's tree repeats run 37 (the same placement)::

    [INFO FLW-0969] west feed chain ending at delaybuf_37_clk: 457 registers +30.7 ps about the mean of 560.1 ps, 1 delay buffers skipped (26.0 ps)
    [INFO FLW-0957] port registers of clk: 95, from -27.0 to +38.2 ps about the mean of 556.8 ps, 0 beyond 44.4 ps

Global route, 8 threads (run 37 on run 33's tile views gave 2,251; the
tile's LEF here has the supply pins cut out of its clock column)::

    Layer   run 33   run 38
    M2          47      206
    M3          17       27
    M4         167      432
    M5         194      551
    M6         273      761
    M7          92      263
    total      790    2,240
    demand 1,220,730  1,300,456

Detailed route, 10 threads, violations after each pass::

    pass         1       2       3      4      5      6      7      8      9     10
    run 33  27,740   9,547   9,616  2,025  1,281  1,071    913    788    774    678
    run 38  32,261  14,424  15,699  7,527  5,801  5,037  4,190  3,842  3,795  3,440

The placement of this netlist leaves the spine with three times run 33's
overflow, and the route ends far from clean. The placement is not steered
by the change (three flops and 64 register names, run 37), so the run
shows the spread again rather than the effect of either change on the
route.

The top's sign-off, ``SIGNOFF FAIL lim_top (not signed off): 20 passed;
failed: rtl, clocks; open: routing, ir, drc, lvs, slack, electrical,
record``. The two failures are pending rows with nothing left under them:

* ``rtl``: every register and every macro input now pairs with the RTL
  (run 33: 73 registers of station 3 and three tile ``rst_n`` inputs). The
  points left are the 32 CRC registers that the prover leaves undecided and
  the four scan lockup latches, which only the netlist has, as in run 33::

      rtl  pending/* fail nothing fails under the pending row lim_top:rtl:*: remove the row

* ``clocks``: the ``clk`` port skew is within its bar at every corner::

      port_skew/func/SS/clk pass 0.04103 ns (at most 0.04444), u_probe/probe_data[49]$_SDFFE_PN0P_/CLK at 0.538, mean 0.5791; 0 of 95 port registers over
      port_skew/func/FF/clk pass 0.041673 ns (at most 0.04444), ...; 0 of 95 port registers over

  The latest port registers are no longer the west feed's; the bound is
  now an early probe register. The clock slew stays open (339.8 ps at TT
  on 605 pins, station 0's gather registers under the markers).

The rest follows from the route, which ended five times further from clean
than run 33's::

    item                     run 33              run 38
    router markers           678                 3,440
    DRC markers              58 in 10 rules      363 in 13 rules
    LVS shorts               101                 148
    IR drop VDD / VSS        40.5% / 8.4%        66.4% / 8.4%   (shorted grid)
    setup SS                 -321.0 ps, 155      -487.6 ps, 557 endpoints
    setup TT                 -48.6 ps, 21        -73.1 ps, 11
    hold FF                  -79.5 ps, 167       -51.3 ps, 209
    clock slew TT            330.4 ps            339.8 ps
    port skew SS             82.3 ps             41.0 ps
    rtl                      73 registers, 3 macro inputs differ   all pair

The worst setup path is now a crossbar path through the markers' area
(``u_xbar/g_station[1].response[1][14]`` to
``g_station[3].gather_data[2][14]``), not a port path. Flat timing
(``make flat-timing`` on the final databases)::

    session     run 33     run 38
    func ss     -338.8     -487.6
    func ff      -79.4      -51.3
    shift ss   +1414.6    +1401.2
    shift ff     -79.4      -51.3

and at the tile ports at func SS, NE: configuration -237.3, gate vector
-205.6, probe request -131.6, serve request -97.5 ps; NW: gate vector
-114.4, configuration -67.2 ps; the sequencer group now passes at NW
(+102.3) and misses by 15.0 ps at NE. The own checks passed: scan shift
through every chain of both levels, four-state simulation, tile
utilization 52.5%, channels, SLVT share (tile 22.2%, top 19.1%), gather
round trip (7 cycles), VDDA drop (0.18%) and the PHY views.

The routed top and its markers are ``doc/images/lim_top_6_final.png`` and
``doc/images/lim_top_markers.png`` (``make top-picture TOP_STAGE=6_final``,
``make top-markers``)::

    marker_map: 3440 markers (M2-M4 1430, M5 621, M6 709, M7 325, V2-V4 158, V5 102, V6 95)

The markers stand in the spine over the west tiles (x 89 to 160 um), with
M2 to M4 ones inside the spine's rows, and at the channel's edges beside the
spine; east of the channel the spine holds one.

Run 39: the timing ECO on run 33's route (trial)
------------------------------------------------

``make top-eco`` is not part of ``make signoff``. The trial ran its two
scripts (``eco_extract.tcl``, then ``eco.tcl`` with 64 detailed route
passes and ``TOP_KEEP_UNROUTED=1``) on a scratch copy of run 33's
``5_route.odb``, on 5 threads, to see whether the ECO repairs the port and
hold misses and goes on routing the markers. Its extraction and the tile
trunk check ran::

    worst slack max -357.9
    worst slack min -76.1
    [INFO FLW-0993] u_tile_nw: 0 delay buffers added, registers -1.5 ps about its stations' mean
    [INFO FLW-0993] u_tile_ne: 0 delay buffers added, registers +67.6 ps about its stations' mean
    [INFO FLW-0993] u_tile_sw: 0 delay buffers added, registers +11.6 ps about its stations' mean
    [INFO FLW-0993] u_tile_se: 0 delay buffers added, registers +50.5 ps about its stations' mean
    [INFO RSZ-0094] Found 155 endpoints with setup violations.

and setup repair then ended the session with a segmentation fault, in
three forms of the script:

* as committed: in buffer removal (``UnbufferMove``, through
  ``Resizer::makeBufferedNetGroute``);
* with ``-skip_buffer_removal``: in the Vt swap's ``dbInst::swapMaster``,
  through the global router's callback ``GRouteDbCbk::instItermsDirty`` and
  ``GlobalRouter::addDirtyNet``;
* with ``global_route -start_incremental`` ahead of the repair as well: the
  same.

The tile trunk check found NE and SE registers 67.6 and 50.5 ps after
their stations' mean but adds buffers only when a tile comes early, so it
added none. The ECO stays out of ``make signoff``; the crash is in the
tool's repair on this database, and no form that runs was found.
