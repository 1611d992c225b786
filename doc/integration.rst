tubuai-lim integration notes
============================

.. note::

   The figures below are those of run 38 (``make signoff`` at ``6f36fda``),
   with the west tiles R0 and MX. Since ``0aa8633`` the west tiles are
   mirrored (``u_tile_nw`` MY, ``u_tile_sw`` R180, both at x = 58.332 um),
   the channel is 9.816 um, and the tile pin positions and port budgets of
   the west tiles move with the mirror. Run 43 (``make signoff`` at
   ``0aa8633``) gives the top's new figures in
   ``runs/23-west-mirror-broadcast.rst``; this document is not yet
   rewritten from it.


``lim_top`` is delivered as one hard macro. It holds the four ``lim_tile``
instances, the top's own logic and the SerDes receive PHY ``u_phy``, which is
a black box in this project. The chip team gets the views of all three,
built by ``make handoff`` into ``build/handoff/`` from the build folder that
``make signoff`` leaves, and read back by ``make handoff-check``.

Its figures are from run 38, at commit ``6f36fda`` (the last complete
``make signoff``, whose build folder the hand-off views of that run were
made from), unless another source is named. The block is not signed off,
and the known limits at the end apply to every view. The notes will be
refreshed with the final run's figures.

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
  pins as ``pg_pin``. The top's views are written one corner a session from
  the routed top and the sign-off SPEF of that corner, in mode ``func``.
  The tile's views are those that the top was built with.
* The ``.pg.v`` netlists hold the supply connections and the fillers,
  decaps and taps; the plain netlists hold neither.
* The SPEF files are the sign-off's final extraction. ASAP7 has one set of
  extraction rules, so the three corners' files are the same.
* The SDC files are written from ``constraints/lim_top.sdc`` and
  ``constraints/lim_tile.sdc`` on the routed layout at SS. The committed SDC
  sources a helper of the sign-off tool, so the written files resolve its
  port budgets to a reference register clock pin at the mean clock arrival.
  Times are in ps and capacitances in fF, as in the kit's Liberty.
* The PHY's behavioural model needs ``lim_phy_pkg.sv`` and is driven by the
  project's testbench. It assumes that ``rx_clk`` runs while the PHY is
  unlocked or in reset, which the PHY sheet does not state.
* ``build/handoff/flat_timing/`` holds the flat timing reports of both
  levels (func and shift, SS and FF), and ``build/handoff/MANIFEST`` the
  size and SHA-256 of every view with the build folders it came from.

Outline and pins
----------------

The die is 307.692 x 245.98 um. The tiles (119.772 x 117.99 um each) stand
in two columns with a 9.828 um channel, north tiles R0 and south tiles MX
about a 10 um spine. The PHY stands against the west edge at (0, 67.968) um,
centred on the spine, with its keep-out of 8 um.

========  ======  ====================================================================  ============================
edge      layer   ports                                                                 position (um)
========  ======  ====================================================================  ============================
north     M5      ``rst_n``, ``link_rst_n``, ``step_trigger``, ``status_*`` (8),        x 1.596 to 56.424, above
                  ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``     the PHY and its keep-out
north     M5      ``clk``                                                               x 182.988, top of the channel
east      M4      ``probe_valid``, ``probe_data[63:0]``                                 y 118.572 to 127.404 (spine)
west      M4      ``link_rx_n``, ``link_rx_p``                                          y 121.980 and 123.948
========  ======  ====================================================================  ============================

Signal pins are 0.024 um wide and reach 0.24 um into the die, on the kit's
track grid. Each serial port faces the PHY pin it drives, so the wire is one
straight M4 segment. The pin script is ``flow/lim_top/pins.tcl``, and the
figures are read from the routed top.

The abstract obstructs every layer from M1 to M9 over the whole block, with
each pin cut out of its own layer at the kit's wide-metal spacing (0.072 um
on M4 and M5, 1.0 um on M9), so that a router reaches every pin. The tile's
abstract leaves M5 open around its pins in the same way. The top routes
signals up to M7.

Supplies and bumps
------------------

* ``VDD`` and ``VSS`` form a mesh on M8 (1.6 um straps on a 12 um pitch)
  and M9 (1.6 um straps on a 16 um pitch). The M9 straps are the block's
  supply pins.
* The bump array assumed by the design is 16 um pads on a 40 um grid from
  (20, 20) um, ``VDD`` and ``VSS`` alternating as a checkerboard, 19 of
  each, none over the PHY (``signoff/lim_top.power.toml``, written by
  ``make top-bumps``).
* ``VDDA`` has six M9 straps of its own over the PHY (x 8.28 to 49.88 um,
  y 71.168 to 168.768 um), fed by four bumps at x 25 um and y 81.718,
  109.218, 136.718 and 164.218 um. It is never joined to ``VDD``.
* The static IR budget is 2%, split 0.5% to the tile and 1.5% to the top,
  since their drops add. The tile meets its share (0.33% in run 38). The
  top's figure in run 38, 66.4% on ``VDD`` and 8.4% on ``VSS``, describes a
  grid shorted by the unfinished route and is not a figure of the design.
  The ``VDDA`` drop is 0.18% at the PHY's 15 mA (``make check-vdda``, run
  38).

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
with at most 27 ps of setup and 8 ps of hold uncertainty. In run 38 the
sign-off gives the mean clock arrival at the top's registers as 579.1 ps
after the ``clk`` port at SS, 442.4 ps at TT and 367.1 ps at FF, and the
skew at the port registers as 41.0 ps at SS and 41.7 ps at FF, within the
bar of 44.4 ps.

Both resets are active low and may be asserted at any time. Each domain
synchronizes each reset on its own. ``rst_n`` must be held low for at least
24 ``clk`` cycles and ``link_rst_n`` for at least 4 ``rx_clk`` cycles
(interface document, Top ports).

========================  ==========================================================================
reset alone               outcome
========================  ==========================================================================
core (``rst_n``)          Solver disabled, statuses and staged control cleared, sequencer idle, tile
                          pipelines and gate bits cleared. A running step or memory write is cut
                          and may leave memories partly written. SRAM contents are otherwise kept.
                          FIFO words are discarded, and the link restarts at the next frame header.
link (``link_rst_n``)     PHY and front end in reset, ``status_link_up`` low. The core side drops
                          FIFO words and a partial frame without a status. A running step, the
                          configuration and the statuses are kept.
PHY lock loss             As a link reset, but the PHY itself is not reset.
========================  ==========================================================================

After either reset no frame is executed twice or in part (block plan,
Resets).

Constraints
-----------

Mode ``func`` runs at 888.8 ps with ``scan_mode`` and ``scan_en`` held at 0.
Mode ``shift`` runs every flop from ``clk`` at 5 ns, with both held at 1.
Port delays count from the mean clock arrival at the top's registers, which
the written SDC gives as a reference pin. What the chip must provide at each
port:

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
``probe_data[63:62]`` are constant and have no arcs, and neither have the
nine ``scan_out`` pins whose chains end on link flops, which run on
``rx_clk`` in ``func``. Scan timing at the chip uses the netlist, its SPEF
and ``lim_top_shift.sdc``.
The tile's budgets within the top are in the tile budget table
(``doc/tile_budgets.rst``).

PHY sheet and views
-------------------

The views are written by ``flow/phy/make_phy_views.py`` and held to the sheet
by ``make phy-check``, which CI runs and which fails on a view with a late
launch.

==========================  ======================================  ===============================================
sheet                       requirement                             views and design
==========================  ======================================  ===============================================
outline                     50 x 110 um, digital pins east          LEF: signal pins on M4 at the east edge,
                                                                    ``rx_p`` and ``rx_n`` at the west edge,
                                                                    supplies on M8
words                       128 bits on ``rx_clk``, 312.5 MHz       ``rx_data``, ``rx_valid`` launched from rising
                                                                    ``rx_clk`` at every corner
launch window               40 to 120 ps after ``rx_clk``           40 ps in every view, so hold sees the earliest
                                                                    launch; the other 80 ps is added to the setup
                                                                    uncertainty of paths from ``rx_clk`` (107 ps)
register port               16-bit request and acknowledge          no arcs to any clock; bounded to one core
                                                                    period in the SDC
keep-out                    8 um free of cells, no signal over it   keep-out band 0 to 58 um, y 59.968 to
                                                                    185.968 um; LEF obstructs M1 to M7 over the PHY
supply                      15 mA from its own 0.7 V ``VDDA``,      ``VDDA`` straps and four bumps over the PHY,
                            5 mA from ``VDD``                       drop 0.18% (``make check-vdda``)
==========================  ======================================  ===============================================

What is estimated
-----------------

* The kit's memory views are typical only. Every delay through a memory
  carries a 10% derate each way, in the tile and, through the tile's
  abstract, on the tile instances at the top, so every timing figure
  through a memory is an estimate.
* The top is timed with the tiles' Liberty abstracts. Only flat timing over
  both levels times the tiles' own cells within the top.
* The top's Liberty is a timing model of the routed top, not a
  characterization.

Known limits
------------

* The top is not signed off. Its detailed route is capped at ten passes
  and kept with 3,440 router markers, and run 38 found 363 DRC markers and
  148 shorts (``VDD`` to ``VSS`` among them). Its timing on that route is
  setup -487.6 ps at SS and -73.1 ps at TT, hold -63.5 ps at SS and
  -51.3 ps at FF in func and shift, and clock slew up to 339.8 ps.
* Flat timing misses the tile budgets in three of four sessions (func SS
  -487.6 ps with the NE tile's configuration ports at -237.3 ps, func FF
  and shift FF -51.3 ps). The document Tile port budgets gives the
  figures by port group of run 38.
* ``link_rx_p`` and ``link_rx_n`` have a wire to the PHY since the PHY
  stands 0.3 um in from the edge, and their parasitics pass in run 38.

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
report is missing. On run 24's build at four threads it took 64 to 82 s,
``make handoff-check`` about one minute and ``make handoff-check-damaged``
about 70 s.
