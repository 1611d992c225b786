tubuai-lim integration notes
============================

``lim_top`` is delivered as one hard macro. It holds four instances of the
hardened tile ``lim_tile``, the top's own logic (gather crossbar, link receive
layer, step sequencer and probe stream) and the SerDes receive PHY ``u_phy``,
which is a black box in this project. The chip team gets the views of all
three, built by ``make handoff`` into ``build/handoff/`` from the build folder
that ``make signoff`` leaves, and read back by ``make handoff-check``.

The views and figures below are those of run 75, one ``make signoff`` at
commit ``3928eaf`` on the tile's stages built at ``73b0c17`` and the top's at
``64e3526``. A figure from another run names that run. The views come from
run 75 because the top's RTL changed at ``64e3526`` (lock qualification and
the PHY register bridge), so no earlier run's views match it. The tile is
signed off and the top is not:

========  ================================================================================
level     verdict of ``signoff run`` in run 75
========  ================================================================================
tile      ``SIGNOFF PASS lim_tile: 28 passed`` (setup +41.1 ps, hold +11.1 ps, extracted)
top       ``SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: clocks, record;
          open: routing, ir, drc, lvs, slack, electrical``
========  ================================================================================

The top's clocks check failed because clock slew, now met, still had a
pending row (its port skew is open). Its record failed because setup, hold
and the excepted endpoint count had moved from the recorded figures of
run 72 (-276.4 ps, -78.0 ps and 728, against -304.6 ps, -56.2 ps and 730).
The row has since been removed and the record written with run 75's
figures.

In run 75 the project's own checks passed (scan shift through every chain,
four-state simulation, tile utilization, channels, SLVT share, gather round
trip, VDDA drop, PHY views and the hand-off read-back), except flat timing,
which failed in all four of its sessions. What is open is listed under Known
limits, and it applies to every view of the top.

Views
-----

===========  ===============================  =================================  ================================
view         ``lim_top``                      ``lim_tile``                       ``serdes_rx_phy``
===========  ===============================  =================================  ================================
layout       ``lim_top.gds``                  ``lim_tile.gds``                   none (black box)
abstract     ``lim_top.lef``                  ``lim_tile.lef``                   ``serdes_rx_phy.lef``
timing       ``lim_top_{ss,tt,ff}.lib``       ``lim_tile_{ss,tt,ff}.lib``        ``serdes_rx_phy_{ss,tt,ff}.lib``
netlist      ``lim_top.v``, ``lim_top.pg.v``  ``lim_tile.v``, ``lim_tile.pg.v``  ``serdes_rx_phy_model.sv``
parasitics   ``lim_top_{ss,tt,ff}.spef``      ``lim_tile_{ss,tt,ff}.spef``       none
constraints  ``lim_top_{func,shift}.sdc``     ``lim_tile_{func,shift}.sdc``      none
===========  ===============================  =================================  ================================

* Each Liberty view carries the kit's operating conditions of its corner
  (``PVT_0P63V_100C``, ``PVT_0P7V_25C``, ``PVT_0P77V_0C``) and the supply
  pins as ``pg_pin``. The top's views hold 113 signal pins and ``VDD``,
  ``VDDA`` and ``VSS``, and the tile's 537 signal pins and ``VDD`` and ``VSS``
  (``make handoff-check``, run 75). The top's views are written one corner a
  session from the routed top and the sign-off SPEF of that corner, in mode
  ``func``. The tile's views are those that the top was built with.
* The ``.pg.v`` netlists hold the supply connections and the fillers, decaps
  and taps (69,926 instances at the top, 43,149 of them fillers, decaps and
  taps, in run 75). The plain netlists hold neither.
* The SPEF files are the sign-off's final extraction. ASAP7 has one set of
  extraction rules, so the three corners' files are identical.
* The SDC files are written from ``constraints/lim_top.sdc`` and
  ``constraints/lim_tile.sdc`` on the routed layout at SS. The committed SDC
  sources the sign-off tool's own SDC procedures, so the written files
  resolve its port budgets to a reference register clock pin at the mean
  clock arrival. Times are in ps and capacitances in fF, as in the kit's
  Liberty.
* The PHY's behavioural model needs ``lim_phy_pkg.sv`` and takes no word from
  ``rx_p`` and ``rx_n``. A testbench drives it through that package. It takes
  link words from ``link_queue`` (an item is one word for one ``rx_clk``
  cycle, or a count of idle cycles), holds ``rx_locked`` low while
  ``lock_lost`` is set, while its ``rst_n`` is low or while ``rx_p`` equals
  ``rx_n``, keeps its registers in ``registers``, and reports a broken
  register handshake in ``fault`` while ``checks_on`` is set. It assumes that
  ``rx_clk`` runs while the PHY is unlocked or in reset, which the PHY sheet
  does not state.
* ``build/handoff/flat_timing/`` holds the flat timing reports of both levels
  (func and shift, setup and hold at SS, hold at FF).
  ``build/handoff/MANIFEST`` gives the size and SHA-256 of every view, the
  build folders it came from and the commit of the generators.

Outline and pins
----------------

The die is 307.692 x 245.98 um. The tiles (119.772 x 117.99 um each) stand in
two columns about a 10.000 um spine, with a 9.816 um channel between the
columns (``make check-tile-channels``, run 75). Each tile faces the spine with
the edge that carries its pins, and the west tiles are mirrored about the
vertical axis, so that the sequencer and configuration pins of all four tiles
stand nearest the channel.

=============  ==================  ===========  ===============
instance       origin (um)         orientation  spine edge
=============  ==================  ===========  ===============
``u_tile_nw``  (58.332, 127.990)   MY           south, y 127.99
``u_tile_ne``  (187.920, 127.990)  R0           south, y 127.99
``u_tile_sw``  (58.332, 0)         R180         north, y 117.99
``u_tile_se``  (187.920, 0)        MX           north, y 117.99
=============  ==================  ===========  ===============

The tile's pin groups then stand at these x positions on the spine (pin
centres, from the tile's abstract and run 75's placement):

===============================================  ==================  ==================
tile pin group                                   west tiles (um)     east tiles (um)
===============================================  ==================  ==================
gate vector, probe read, status                  70.044 to 97.788    268.236 to 295.980
gather and serve                                 98.316 to 137.964   228.060 to 267.708
``clk``                                          118.188             247.836
scan, reset, sequencer, configuration            138.540 to 166.188  199.836 to 227.484
===============================================  ==================  ==================

The PHY stands at (0.3, 67.968) um, centred on the spine against the west
edge. Its keep-out band covers x 0 to 58.3 um and y 59.968 to 185.968 um,
and the west tiles begin 0.032 um east of it.

The top's pins, as placed in run 75 (pin centres):

=====  =====  ======================================================  =========================================
edge   layer  ports                                                   position (um)
=====  =====  ======================================================  =========================================
north  M5     ``rst_n``, ``link_rst_n``, ``step_trigger``             x 1.644, 2.892, 4.140
north  M5     ``status_*`` (8)                                        x 5.388 to 14.124
north  M5     ``scan_en``, ``scan_mode``                              x 15.372, 16.620
north  M5     ``scan_in[15:0]``                                       x 17.868 to 36.636
north  M5     ``scan_out[15:0]``                                      x 37.884 to 56.652
north  M5     ``clk``                                                 x 183.036, north end of the channel
east   M4     ``probe_valid``, ``probe_data[63:0]``                   y 118.572 to 127.404, on the spine
west   M4     ``link_rx_n``, ``link_rx_p``                            y 121.980 and 123.948
=====  =====  ======================================================  =========================================

The north pins from ``rst_n`` to ``scan_out[15]`` stand above the PHY and
its keep-out. Signal pins are 0.024 um wide and reach 0.24 um into the die,
on the kit's track grid. Each serial port faces the PHY pin it drives, so its
wire is one straight M4 segment. The pin script is ``flow/lim_top/pins.tcl``.

The top's abstract obstructs every layer from M1 to M9 over the whole block,
with each pin cut out of its own layer at the kit's wide-metal spacing
(0.072 um on M4 and M5, 1.0 um on M9), so that a router reaches every pin.
The tile's abstract obstructs M1 to M5, except around its pins and in a
20 um band of M5 along its spine edge that is left to the top. The top routes
signals up to M7.

Supplies and bumps
------------------

* ``VDD`` and ``VSS`` form a mesh of 2 um straps on M8 and M9, the kit's
  widest, 1 um apart, at 6 um pitch for each net on both layers. The M9
  straps are the block's supply pins. Over the PHY the M9 straps keep the
  core's columns, and one column in three goes to ``VDDA``.
* The bump array assumed by the design is 16 um pads on a 40 um grid from
  (20, 20) um, ``VDD`` and ``VSS`` alternating as a checkerboard, 19 of each,
  none over the PHY. Each pad feeds its net's M9 straps beneath it at
  points 4 um apart. ``make top-bumps`` writes them to
  ``signoff/lim_top.power.toml``, which sign-off read in run 75 as 228 feed
  points for ``VDD``, 228 for ``VSS`` and 30 for ``VDDA``.
* ``VDDA`` has five 2 um M9 straps over the PHY, one column in three at
  9 um pitch (centres x 8.08 to 44.08 um, y 71.168 to 168.768 um), fed by
  four bumps at x 25.3 um and y 81.718, 109.218, 136.718 and 164.218 um
  (run 75). It is never joined to ``VDD``.

The static IR budget is 2%, split 0.5% to the tile and 1.5% to the top,
because their drops add.

==========  ======  =======================================================  ======
supply      budget  static drop                                              source
==========  ======  =======================================================  ======
tile        0.5%    0.33% on ``VDD``, 0.32% on ``VSS``                       run 75
top         1.5%    3.29% on ``VDD``, 3.49% on ``VSS`` (open, see below)     run 75
``VDDA``    1.5%    0.05% in sign-off, 0.33% at the PHY's 15 mA in           run 75
                    ``make check-vdda``
==========  ======  =======================================================  ======

The worst drop of both nets is at the tiles' supply points. Sign-off draws
a tile's current (about 136 mA at 95.5 mW) at the middle of its M5 supply
pins, so it enters the tile along one row at mid-height, through the top's
M6 straps and their V5 vias. In run 75 the north-east tile is the worst, at
23.0 mV on ``VDD`` at ``u_tile_ne`` (247.98, 186.987) um and 24.4 mV on
``VSS`` at (248.532, 186.979) um. The other tiles follow at 17.8 to 22.1 mV
on ``VDD`` and 14.4 to 20.7 mV on ``VSS``, the south-west tile lowest.

The PHY's supply pins are not the worst, at 17.0 mV on ``VDD`` and
14.6 mV on ``VSS``. Sign-off draws the PHY's whole 14 mW from its Liberty
view (3.5 mW of ``VDD`` and 10.5 mW of ``VDDA`` leakage) on each supply.
That is 20 mA on each, where the PHY sheet gives 5 mA from ``VDD`` and
15 mA from ``VDDA``, so the PHY's figures are pessimistic.

The IR logs give an average drop of 4.15 mV on ``VDD`` and 3.60 mV on
``VSS``. At the top's own instances the ``VDD`` drop is 0.1 to 11.6 mV, under
10 mV at 98% of them, and the ``VSS`` drop 0.25 to 8.9 mV. Only 357 instances
(0.5%) exceed the top's 10.5 mV on ``VDD``, all at x 1 to 26 um and y 186
to 197 um, just north of the PHY's keep-out, where the array leaves out the
``VDD`` pad at (20, 180) um because it would overlap the PHY. The mesh
therefore meets the top's share almost everywhere, and the tiles' supply
points keep the top open.

Sign-off puts the block's power at 411.1 mW at TT in the bench's workload
(run 75), each tile at 95.5 mW and the PHY at 14.1 mW.

Clocks and resets
-----------------

============  ========================  ==================================  =================================
clock         source                    period                              domain
============  ========================  ==================================  =================================
``clk``       port ``clk``              888.8 ps (func), 5 ns (shift)       everything but the link front end
``rx_clk``    PHY pin ``u_phy/rx_clk``  3.2 ns                              link front end, in func
``link_clk``  scan clock mux output     ``rx_clk`` (func), ``clk`` (shift)  link front end
============  ========================  ==================================  =================================

``clk`` and ``rx_clk`` are asynchronous, and every crossing goes through a
two-flop synchronizer or is qualified by one. The chip must supply ``clk``
with at most 27 ps of setup and 8 ps of hold uncertainty. Sign-off measures
the tree at the top's 104 port registers against a skew bar of 5% of the
period (44.4 ps):

======  ===================================  ======================
corner  mean arrival at the port registers   skew at port registers
======  ===================================  ======================
SS      548.8 ps                             49.3 ps
TT      420.2 ps                             50.2 ps
FF      350.1 ps                             52.4 ps
======  ===================================  ======================

These are run 75's figures in func, and every corner is over the bar, with
6, 18 and 22 of the 104 registers outside it. The farthest from the mean at
every corner is a probe output register, ``u_probe/probe_data[7]``, which
is early. Shift gives the same figures against a bar of 250 ps and passes.

Both resets are active low and may be asserted at any time. Each domain
synchronizes each reset on its own. ``rst_n`` must be held low for at least
24 ``clk`` cycles and ``link_rst_n`` for at least 4 ``rx_clk`` cycles
(interface document, Top ports). While the core is in reset a trigger is
ignored, and while either domain is in reset no link word is taken.

========================  ==========================================================================
reset alone               outcome
========================  ==========================================================================
core (``rst_n``)          Solver disabled, statuses and staged control cleared, sequencer idle, tile
                          pipelines and gate bits cleared. A running step or memory write is cut
                          and may leave memories partly written. SRAM contents are otherwise kept.
                          FIFO words are discarded, and the link restarts at the next frame header.
                          An open PHY access keeps ``reg_req`` high until ``reg_ack`` rises, and
                          its read word is discarded.
link (``link_rst_n``)     PHY and front end in reset, ``status_link_up`` low. The core side drops
                          FIFO words and a partial frame without a status. A running step, the
                          configuration and the statuses are kept. An open PHY access is lost
                          without a status.
PHY lock loss             As a link reset, but neither the PHY nor its register bridge is reset,
                          so an open PHY access completes. It counts only when ``rx_locked`` is
                          seen low at 4 ``rx_clk`` edges in a row, and a shorter dip resets neither
                          domain.
========================  ==========================================================================

After either reset no frame is executed twice or in part (block plan,
Resets).

Constraints
-----------

Mode ``func`` runs at 888.8 ps with ``scan_mode`` and ``scan_en`` held at 0.
Mode ``shift`` runs every flop from ``clk`` at 5 ns, with both held at 1. In
run 75 the top has 16 chains of 1,141 to 1,143 flops, each through one tile
(``make scan-check-top``). Port delays count from the mean clock arrival at
the top's registers, which the written SDC gives as a reference pin. What the
chip must provide at each port:

===============================  ===  =================  =================  ===================
ports                            dir  func delay, max    shift delay, max   drive or load
===============================  ===  =================  =================  ===================
``step_trigger``                 in   444.4 ps (50%)     2,500 ps (50%)     BUFx4_ASAP7_75t_L
``status_*``                     out  444.4 ps (50%)     2,500 ps (50%)     4 fF
``probe_valid``, ``probe_data``  out  355.5 ps (40%)     2,000 ps (40%)     4 fF
``scan_en``, ``scan_in``         in   444.4 ps (50%)     2,500 ps (50%)     BUFx4_ASAP7_75t_L
``scan_out``                     out  444.4 ps (50%)     2,500 ps (50%)     4 fF
``rst_n``, ``link_rst_n``        in   888.8 ps, no hold  5,000 ps, no hold  BUFx4_ASAP7_75t_L
``clk``, ``scan_mode``           in   clock, constant    clock, constant    BUFx4_ASAP7_75t_L
``link_rx_p``, ``link_rx_n``     in   analog             analog             straight to the PHY
===============================  ===  =================  =================  ===================

Every minimum delay is 0 ps. The chip must drive each input at least as
strongly as a ``BUFx4_ASAP7_75t_L``, load each output with no more than
4 fF, deliver inputs within the input delay and capture outputs within the
output delay. Every output leaves a register. The reset ports enter only the
reset synchronizers and are bounded to one period with no hold check.

The top's Liberty holds mode ``func``. There ``scan_en``, ``scan_mode`` and
``probe_data[63:62]`` are constant and have no arcs. Every chain ends on
a flop clocked by ``clk``, so all 16 ``scan_out`` pins have an arc from
``clk`` (run 75). Scan timing at the chip uses the netlist, its SPEF and
``lim_top_shift.sdc``.

The tile's port budgets within the top, with the margin of each port group,
are in Tile port budgets. The flat timing margins of run 75 are under Known
limits.

PHY sheet and views
-------------------

The views are written by ``flow/phy/make_phy_views.py`` and held to the sheet
by ``make phy-check``. In run 75 it passed with 0 failures and failed, as it
must, on a view with a late launch. CI runs it as well.

==========================  ======================================  ===============================================
sheet                       requirement                             views and design
==========================  ======================================  ===============================================
outline                     50 x 110 um, digital pins east          LEF: signal pins on M4 at the east edge,
                                                                    ``rx_p`` and ``rx_n`` at the west edge,
                                                                    supplies on M8
words                       128 bits on ``rx_clk``, 312.5 MHz       ``rx_data``, ``rx_valid`` launched from rising
                                                                    ``rx_clk`` at every corner
launch window               40 to 120 ps after ``rx_clk``           40 ps in every view, so hold sees the earliest
                                                                    launch. The other 80 ps is added to the setup
                                                                    uncertainty of paths from ``rx_clk`` (107 ps)
register port               16-bit request and acknowledge          no arcs to any clock, bounded to one core
                                                                    period in the SDC
keep-out                    8 um free of cells, no signal over it   keep-out band x 0 to 58.3 um, y 59.968 to
                                                                    185.968 um (run 75). The LEF obstructs M1
                                                                    to M7 over the PHY
supply                      15 mA from its own 0.7 V ``VDDA``,      ``VDDA`` straps and four bumps over the PHY,
                            5 mA from ``VDD``                       drop 0.33% (``make check-vdda``, run 75)
==========================  ======================================  ===============================================

What is estimated
-----------------

* The kit's memory views are typical only. Every delay through a memory
  carries a 10% derate each way, in the tile and, through the tile's
  abstract, on the tile instances at the top, so every timing figure through
  a memory is an estimate.
* The top is timed with the tiles' Liberty abstracts. Only flat timing over
  both levels times the tiles' own cells within the top.
* The top's Liberty is a timing model of the routed top, not a
  characterization.
* Power and IR drop are estimates. The activity comes from a simulation
  without cell delays, so glitch power is left out, and the PHY draws only
  the power that the project's Liberty view gives it.
* Some checks are partial. The kit has no LVS deck, so LVS traces the GDS's
  metal and vias to the cells' pins and extracts no device. The top's DRC ran
  on 155 of the die's 775 windows (run 75). The project's full-die check
  runs the flow's deck from M2 up and its own M2 and M3 spacing over the
  whole layout, but not the deck's rules from the wells to M1 (run 76). Equivalence is checked with
  ``scan_en`` at 0, and 32 of 15,519 compare points (the link CRC among them)
  rest on 20,000 random cycles (run 75).

Known limits
------------

The top is not signed off. Its detailed route is capped at ten passes in
``make signoff`` and kept with its markers. The open items of run 75 are
these:

* 103 router markers (M5 39, M6 29, M7 16, V6 8, M2 5, M3 3, M4 1, V3 1,
  V4 1), all but two within 5 um of the spine and 91 of them at x 130 to
  150 um and y 117 to 130 um, along the west tiles' spine edges. An uncapped
  trial of run 43's route (run 44) held between 17 and 24 markers from
  pass 22 to pass 43, so more passes alone do not end it.
* 22 shorts in LVS, two of which join a supply to signal nets (``VDD`` to
  ``u_xbar/_10066_``, ``u_xbar/net5557`` and ``u_xbar/net5798``, ``VSS`` to
  ``net5403`` and ``u_xbar/net6243``).
* 4 DRC markers in three rules on sign-off's windows, two of M5.AUX.3 at
  (151.56, 127.86) and (151.56, 127.89) um, one of V4.S.1-2-3 at (138.28,
  124.00) um and one of V6.S.1-2-3 at (149.01, 117.87) um, each in the
  spine or within 0.2 um of it. Over the whole die (run 76, the same
  layout) the full-die check counts 500,406 markers in 14 rules: 21 at
  the router's markers by the channel crossing (among them an M3 gap of
  9 nm at (128.00, 123.66) um, an M6 jog at (144.13, 128.39) um and M6 and
  M7 end-to-end gaps near (141, 118) um), 438 of M5.S.2 where the south
  tiles' M5 ends face the top's M5 at y 117.8 um, and the rest in six rules
  over the die that the flow's ``gcd`` example does not break and sign-off
  counts as broken by stock blocks. The tile's 1,340 markers are all in
  three of those rules (``runs/30-full-die-drc.rst``).
* The top's static IR drop in the table above, taken on the unfinished route.
* The ``clk`` port skew in the clock table above.
* Signal slew up to 1.14 ns against 0.32 ns on 2,959 pins at SS, and
  capacitance up to 86.0 fF against 46.1 fF on 23 to 25 pins, on crossbar
  nets.
* The setup and hold misses and the flat timing misses in the tables below.
  No ECO ran on run 75's route.

``link_rx_p`` and ``link_rx_n`` have a wire to the PHY, since the PHY stands
0.3 um in from the edge, and every loaded net of the top has parasitics
(run 75).

Timing of the top in run 75, sign-off with extracted parasitics on the
unfinished route (slack in ps, failing endpoints in parentheses):

=============  =============  =============  ===================  ==================
mode, corner   setup          hold           output setup         output hold
=============  =============  =============  ===================  ==================
func SS        -304.6 (108)   -21.5 (21)     +176.8               +76.1
func TT        +44.4          -38.1 (110)    +250.8               +44.5
func FF        +198.2         -56.2 (367)    +294.7               +24.9
shift SS       +1,479.6       -21.5 (21)     +2,232.4             +76.1
shift TT       +1,783.2       -38.1 (163)    +2,306.3             +44.5
shift FF       +1,953.7       -56.2 (421)    +2,350.3             +24.9
=============  =============  =============  ===================  ==================

* The setup miss at SS is mostly on crossbar paths. 100 of the 108
  endpoints are stations' ``gather_data`` registers fed from other stations'
  response registers (worst ``u_xbar/g_station[2].response[1][0]`` into
  ``u_xbar/g_station[1].gather_data[3][0]``). The other eight run from the
  link core into the east tiles' ``gate_data`` (4, from the frame buffers)
  and ``cfg_data`` (4).
* Most hold misses end on the link core's frame buffers, from the link
  FIFO's ``read_data`` registers or from other buffers. The worst in both
  modes ends on a buffer's scan input, ``u_link_fifo/read_data[39]`` into
  ``u_link_core/g_frame[0].buffer[33]`` at SS and ``read_data[27]`` into
  ``g_frame[1].buffer[49]`` at TT and FF. At FF the crossbar's response
  registers also miss hold from ``u_tile_nw``'s ``srv_rsp_data`` (80
  endpoints), and in shift the link FIFO's entries miss into its
  ``read_data`` registers.
* Output setup and hold are met in both modes.

Flat timing over both levels in run 75 (``make flat-timing``, slack in ps),
with the margin of each tile's port budgets:

==============  ========  ========  ========  ========  ========
session         worst     NW        NE        SW        SE
==============  ========  ========  ========  ========  ========
func SS setup   -304.6    -79.4     -177.1    -77.9     -133.8
func SS hold    -21.5     +27.6     +61.9     +60.1     +62.1
func FF hold    -56.2     -13.7     +9.3      +4.9      -6.1
shift SS setup  +1,479.6  +4,031.8  +3,976.1  +4,033.3  +3,977.4
shift SS hold   -0.6      +27.6     +61.9     +60.1     +62.1
shift FF hold   -30.6     -13.7     +23.1     +4.9      +33.8
==============  ========  ========  ========  ========  ========

At func SS the tile port groups that miss setup are these (margin in ps):

=================  ======  ======  ======  ======
group              NW      NE      SW      SE
=================  ======  ======  ======  ======
configuration      -79.4   -135.1  -77.9   -133.8
sequencer          -29.4   -80.9   -27.9   -79.7
gate vector        +168.3  -177.1  +178.5  -69.8
=================  ======  ======  ======  ======

The configuration misses start at ``u_link_core/cfg_data[34]`` and the
sequencer misses at ``u_seq/seq_slot[4]``, in all four tiles, and the east
tiles' gate vector misses at the link core's frame buffers. Every other
group meets its budget. Hold at SS meets every tile's budgets, and its
misses are the top's own. At FF in func the NW tile misses hold on its
serve response (-13.7 ps, into the crossbar's response registers) and
gather request (-9.4 ps), and the SE tile on its gather response
(-6.1 ps). The worst path of that session is the top's frame buffer path
above. In shift both worst hold paths lie inside the crossbar
(``u_xbar/g_station[0].gather_data[2][10]`` into ``response[3][13]``), and at
FF the NW tile's serve response misses by 13.7 ps.

Building the views
------------------

::

    make signoff                 # the build folder
    make handoff                 # views into build/handoff/
    make handoff-check           # each view read back once
    make handoff-check-damaged   # damaged copies must fail the check
    make tile-budget-timing      # flat timing with the port group report
    make tile-budgets TILE_BUDGET_FLAT=build/handoff/budgets/flat TILE_BUDGET_SOURCE="..."

``make handoff`` fails when a database, a sign-off SPEF or a flat timing
report is missing. In run 75 ``make handoff-check`` gave 9 passed, 0 failed,
and ``make handoff`` and ``make handoff-check`` took about two minutes
together. On run 24's build at four threads ``make handoff`` took 64 to 82 s,
``make handoff-check`` about one minute and ``make handoff-check-damaged``
about 70 s.
