tubuai-lim design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements found five more cases (S1 to S5).
Each finding below was checked against the plan, and the plan was fixed.
The last column names the test or run that covers the finding and its state
at the commit that last changed this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One node op held one node, so a lane with junction nodes needed up to
       192 node slots and a 374-cycle step.
     - serious
     - Gathers packed across node boundaries, each with its own ``last``
       bit, port j serving node bank 2h+j in word order.
     - Bench run ``workload`` on the full-capacity circuit compiled by the
       model's scheduler (``FIGURE step_cycles`` against 320); run
       ``conflict`` forces a dropped close and sees the schedule error.
   * - R2
     - +I for ``to`` and -I for ``from`` made an LC tank grow 1.64 times a
       step.
     - serious
     - SumI is the net current leaving the node.
     - ``tests/test_model.py`` holds the LC tank to its closed-form bound and
       shows the flipped sign growing; bench run ``lc_tank`` compares every
       probe with the model.
   * - R3
     - A reset of one domain alone could clear one FIFO pointer, make a Gray
       pointer jump and replay a word.
     - serious
     - Pointers cleared only by a request and acknowledge that the core side
       starts while it sees either reset, moved only by synchronously reset
       logic of their own clock (block plan, Resets).
     - Bench runs ``reset_core`` and ``reset_link`` (link reset and lock loss
       mid-frame, core reset mid-step and mid-frame, access in the first
       cycle after each).
   * - R4
     - A memory write or control packet landed in a running step.
     - serious
     - Memory writes and PHY accesses only while disabled and idle, else
       dropped and flagged; control values staged and copied at capture.
     - Bench run ``busy_access``; ``FIGURE capture_to_probe_spread`` in
       ``workload``.
   * - R5
     - The FIFO overflowed while the core side waited for idle.
     - serious
     - The core side never waits; on a full FIFO the front end drops the
       rest of the frame and marks its trailer bad with the overflow tag.
     - Bench run ``overflow`` with the core clock below the link rate.
   * - R6
     - The PHY abstract's obstruction covered all its pins.
     - serious
     - Obstruction cut back around each pin on its layer, by the kit's 0.072
       um spacing to a wide shape; supply pins on M8.
     - ``flow/phy/check_phy_views.py``; pin access of the top's global route
       completes on every PHY pin (run 9, record 10). At one track of
       cut-back it had stopped on ``u_phy/rx_clk`` (run 8). In run 23's
       route (six passes, markers kept) one of the 2,561 markers is on a
       PHY net: a short of ``rx_data[6]`` on M6 at (58.2, 180.7) um, at the
       north-west tile's west edge, away from the PHY's pins; ``link_rx_p``
       and ``link_rx_n`` had no parasitics at sign-off up to run 24, because the
       PHY's pins lay exactly under the ports and the nets had no wire; the
       PHY now stands 0.3 um in from the edge (run 29), and run 32 gives the
       result.
   * - R7
     - PHY views split the launch window by corner and hid 40 ps of hold at
       SS.
     - serious
     - 40 ps clock-to-output in every view, 80 ps added to the setup
       uncertainty of paths from ``rx_clk``. The input register captures on
       the falling edge of the link clock (run 16 on).
     - ``flow/phy/check_phy_views.py`` (seen to fail on a 120 ps view);
       sign-off hold at SS and FF on the PHY input paths: on the
       unfinished route of run 15, with a rising-edge capture, -73.5 ps at
       SS and -141.8 ps at FF on ``u_phy/rx_data`` to ``u_link_rx/word``;
       with the falling-edge capture no PHY input path misses hold at FF
       at global route (runs 17 and 18). On run 23's final layout (the
       first full pass, unfinished route), timed with sign-off's libraries,
       database, parasitics and SDC by a scratch OpenSTA script that is not
       kept, the 148 PHY outputs' worst hold slack in func is +1,227.0 ps
       at SS and +1,373.0 ps at FF, into ``u_link_rx/word`` (falling-edge
       capture, half a link period).
   * - R8
     - LANES = 1 reached half the banks or needed a 33-bit op.
     - minor
     - Memories in two halves, one lane runs both schedules in turn.
     - Elaboration of ``lim_tile`` at LANES = 1 in the tile unit test.
   * - R9
     - The kit's 256x32 model ORs writes into the old word.
     - minor
     - Own models of all three memories with a plain overwrite.
     - Bench run ``sched_reload``.
   * - R10
     - A probe slot changed during the probe phase mixed two probe sets.
     - minor
     - Staged control copied at capture.
     - Bench run ``busy_access``.
   * - R11
     - The crossbar stations did not fit at the port groups, and late tile
       clocks would fill the spine with hold buffers.
     - minor
     - Stations spread along each tile's half of the spine; the top's tree
       clocks each tile pin early by the tile's insertion delay.
     - Top placement run 7 (spine 61 to 63% full, each station in its own
       tile's half of the spine, own paths +24.6 ps at SS). Open: at runs 14
       and 15 the spine's rows are about 80% full with the hold buffers, and
       the detailed route does not converge there. With the falling-edge
       link capture and local scan chains the spine's west half is 72.8%
       full (run 18), but on the routed wires the west stations' registers
       come about 70 ps after their tiles' (run 18 at global route), and
       the route's last markers sit in the middle of the spine (run 19).
       Run 23 (first full pass): the route's 2,561 markers stand where the
       crossbar's spine nets climb over the tile edges; sign-off's clocks
       check fails on the unfinished route (slew 346.6 ps, ``clk`` port
       skew 91.0 ps) and flat timing misses at the tile ports (setup
       -209.6 ps NE, hold -88.5 ps NW). Open.
   * - R12
     - Four banks of 28 um filled the whole height of a 112 um tile.
     - minor
     - Tile outline derived from the first synthesis.
     - Block plan, Sizes; ``flow/check_floorplan.py``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A ring of 1,024 nodes puts 128 branch ends in every node bank, so both
       ports of a lane close in the last slot and a second close is
       dropped.
     - serious
     - One-entry held-close register per lane and a flush cycle after the
       last node slot. The step becomes 311 cycles.
     - ``tests/test_model.py`` compiles a 1,024-node ring within the fit
       rule; bench run ``workload`` (full capacity) and ``conflict``.
   * - S2
     - An asynchronous reset assertion changed a FIFO pointer's enable in its
       setup window and corrupted the pointer.
     - serious
     - Every domain is reset synchronously through two-flop synchronizers,
       and no asynchronously reset flop feeds a pointer enable.
     - Crossings check of the sign-off run: first run on the top in run 15,
       where 1,097 crossings had no ``[[crossing]]`` entry. The entries are
       now in ``signoff/lim_top.toml``. On run 19's unfinished route the crossings
       check passes (7 of 7 items). Bench runs ``reset_core``
       and ``reset_link``. RTL simulation cannot show the race itself.
   * - S3
     - The two FIFO sides could disagree that both domains were in reset and
       clear only one pointer.
     - serious
     - The core side alone decides a clear and hands it to the write side by
       request and acknowledge; neither pointer moves until both are clear.
       A first design that never cleared the pointers left them unknown in a
       four-state simulation, and was replaced.
     - Bench runs ``reset_core`` and ``reset_link``; the link unit test resets
       each side alone mid-frame; ``tests/fourstate/run.sh``.
   * - S4
     - A PHY register access could outlast the idle check and collide with
       the probe stream or a second access.
     - serious
     - One open access; later ones dropped with the dropped-write status;
       the read word is buffered and sent in a cycle without a probe word.
     - Bench run ``phy_access``.
   * - S5
     - A 28-bit SumI saturated midway at a high-degree node and made the
       result depend on the gather order.
     - serious
     - SumI at 32 bits, which holds 128 full-scale currents without
       saturation.
     - Bench run ``saturation``; model test of a 40-branch node.

Review of the west tile mirror
------------------------------

The trial of run 35 places the west tiles MY and R180 (``TOP_WEST_MIRROR=1``)
where the plan places every north tile R0 and every south tile MX. Its
review read the specification, the plan, the change and run 35's logs, and
queried the floorplan databases of runs 33 and 35. The option stays off in
the flow until the serious finding is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - finding
     - severity
     - answer
     - covered by
   * - M1
     - The tile port budgets are not measured in the mirrored placements,
       and every port group of a west tile moves: ``gate_data[0]`` from x
       138.7 to 97.7 um, ``cfg_data[0]`` from 81.5 to 155.0 um,
       ``scan_in[0]`` from 70.2 to 166.2 um, the probe pins about 89 um
       further from the probe stream's registers at the spine's east end,
       and gather and serve ports 0 and 1 trade sides with 2 and 3. Groups
       that already miss in a west placement (``cfg_data`` setup, serve
       requests, gather and serve hold, ``scan_out`` hold) may get worse.
     - serious
     - The registers that drive the tiles' sequencer, configuration and
       gate pins are left to the main placement (``west_units.tcl``,
       FLW 959), so that they move towards the tiles' pins, which with the
       mirror stand beside the channel crossing at all four tiles. The
       option is on from run 40.
     - ``make signoff`` with ``TOP_WEST_MIRROR=1``: slack, flat timing in
       all four sessions and ``make tile-budgets``, no group worse than in
       run 33. Flat timing on run 35's capped route fails it: the sequencer
       and configuration groups lose 120 to 360 ps at every tile (func SS
       -568.9 ps against -338.8 ps). On run 40's global route every group
       of every tile has positive setup slack at SS (sequencer +120.6 to
       +163.7, configuration +52.8 to +120.1, gate vector +52.5 to
       +284.6 ps); run 38's route read -49 ps at the NE configuration and
       -138 ps at its gate vector. In run 43's flat timing on extracted
       parasitics (``make signoff`` at ``0aa8633``) the worst tile port
       group misses by 97.6 ps at SE and 97.3 ps at NE and by 36.3 ps at
       the west tiles, against 237.3 ps (NE) in run 38; no group reaches
       its budget in every placement yet. Open
       (``runs/23-west-mirror-broadcast.rst``).
   * - M2
     - The plan, the integration notes (channel 9.828 um; it becomes
       9.816 um, and the ``clk`` port moves one track) and the pending
       routing row describe the plan's orientations.
     - minor
     - The plan is rewritten with the change (section Spine cut budget);
       the integration notes and the pending rows take the figures of the
       first full run with it.
     - Plan and pending: done with run 43. Integration notes: a note at
       their head; the figures are still run 38's. Open.
   * - M3
     - ``route_layers.tcl`` accepted any of the four orientations for any
       tile, and FLW 986 was the only check of orientation.
     - minor
     - A south tile must now be MX or R180 and a north tile R0 or MY.
     - FLW 986 seen to stop a north tile placed MX on run 33's tree.
   * - M4
     - The 0.012 um shift leaves the west tiles off the 0.054 um site grid
       (at x = 58.428 um both grids meet, with a 9.72 um channel). The kit's
       deck does not check it.
     - minor
     - Kept on the track grid, which the pins need.
     - Open.
   * - M5
     - The tile's LEF states no SYMMETRY, so an integrator's tools may warn
       on an MY or R180 placement. The PHY's view states ``SYMMETRY X Y``.
     - minor
     - None yet.
     - Open.
   * - M6
     - The markers of run 35 moved rather than vanished: of the last 148,
       76 stand at x 115 to 120 um and 52 at x 130 to 140 um, around the
       west tiles' clock pins and their gather and serve ports 0 and 1,
       which now face the channel.
     - minor
     - Noted in the run record.
     - ``runs/21-band-release.rst``.
