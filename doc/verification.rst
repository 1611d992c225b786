tubuai-lim verification plan
============================

The top-level testbench (``tb/lim_tb.sv``) is self-checking against the
reference model (``model/``). It drives the PHY's behavioural model with
link words, pulses ``step_trigger`` and compares every probe word and status
with what the model predicts. The tile is tested where it stands, inside the
top's bench, at instance ``dut.u_tile_nw``.

Reference model
---------------

``model/lim_model.py`` is a bit-exact model of a step: branch phase, node
phase with the held close, gate selection, rounding, saturation, crossbar
conflicts and probes. ``model/lim_sched.py`` is the host schedule compiler
(bank-conflict-free gathers, packed node gathers with interleaved closes and
the fit rule of the block plan). ``model/lim_frames.py`` turns memory images,
control values and gate vectors into link frames with their CRC.

Test circuits are in ``tests/cases/*.json``:

* ``lc_tank``: one node and one branch, amplitude held to a closed-form bound;
* ``half_bridge``: a half-bridge with switch branches;
* ``full_capacity``: 1,024 nodes and 1,024 branches with nodes of one, two and
  three branches, filling 128 + 128 slots in every lane. Every branch of
  branch banks 0 and 2 is a switch with pair 1 unlike pair 0, so each of the
  512 gate bits changes a current.

Bench scripts
-------------

Each bench run reads one script, ``tests/cases/vectors/NAME.hex``, written by
``tests/gen_vectors.py`` from the model. A run given ``+test=A,B`` runs script
A and then script B in one simulation, with the end checks after each.
Scripts load the schedule memories before the other memories, so a
configuration write that also lands in a schedule memory breaks the next
step. A script is read with ``$readmemh``
into 144-bit entries: bits [143:136] are the command, [135:128] a small
argument and [127:0] the data. Commands run in order.

=======  ==================  =========================================================
code     command             action
=======  ==================  =========================================================
8'h00    end                 the run passes if nothing failed
8'h01    link                send data [127:0] as one link word (one ``rx_clk`` cycle)
8'h02    link idle           data [31:0] ``rx_clk`` cycles with ``rx_valid`` low
8'h03    wait                data [31:0] ``clk`` cycles
8'h04    trigger             one-edge ``step_trigger`` pulse
8'h05    wait idle           wait until ``status_busy`` is 0 (watchdog-bounded)
8'h06    expect probe        the next probe word received equals data [63:0]
8'h07    expect status       {dropped_write, fifo_overflow, frame_error, overrun,
                             sched_error, conflict} equals data [5:0] now
8'h08    PHY register        set the PHY model's register data [23:16] to data [15:0]
8'h09    reset               argument 1 core, 2 link, 3 lock loss: assert after data [63:32]
                             cycles and hold for data [31:0] cycles, both counted in the
                             reset's own domain clock (``clk`` for the core, ``rx_clk``
                             otherwise), while later commands go on. Argument 4 holds
                             both resets as at power-on, counted in ``clk``, and
                             releases ``link_rst_n`` at the ``rx_clk`` edge after ``rst_n``
8'h0a    expect no probe     no probe word may arrive until the next expect probe
8'h0b    wait link up        wait for ``status_link_up`` to fall and rise again, then
                             data [31:0] ``clk`` cycles. The count starts at the edge
                             that sets the status, so 0 sends the next word at once
8'h0c    place rx_clk        the PHY model stretches one low phase so that its next
                             ``rx_clk`` edge falls data [31:0] ps after a ``clk`` edge
=======  ==================  =========================================================

Runs
----

Twelve runs, under 40 s together, each with a watchdog. Twelve is the most
that the sign-off command accepts, so ``link_up`` runs in the same simulation
as ``reset_link`` (``+test=reset_link,link_up``).

==================  ==========================================================================
run                 what it shows
==================  ==========================================================================
workload            full-capacity circuit, 130 steps back to back with the gate vector
                    changing every step. The probe slots walk through every node and branch
                    address, so the whole state is read back. Prints ``FIGURE step_cycles``,
                    ``FIGURE capture_to_probe_cycles`` and ``FIGURE capture_to_probe_spread``
lc_tank             bounded oscillation, probes equal to the model's
half_bridge         switch branches changing every step, with invalid probe slots at even and
                    odd positions
saturation          full-scale state and coefficients, sums that saturate, invalid probe slots
reset_core          core reset mid-step and mid-frame, access in the first cycle after. No
                    gate frame follows either reset, and the idle reset keeps the SRAM words
reset_link          link reset and lock loss mid-frame, access in the first cycle after
link_up             after power-on, a core reset, a link reset and a lock loss, eight
                    times each, a one-word memory write is sent k = 0 to 7 cycles after
                    ``status_link_up`` rises, with ``rx_clk`` at a new phase against
                    ``clk`` each time. A probe step after each group reads back all eight
                    words. The run fails on a design whose status rises before the FIFO
                    clear has finished
conflict            a bank conflict and a second held close set their statuses without a
                    stall. Then every pair of request ports meets once on a bank of its own
                    (a round robin over 15 branch slots) and all 120 branches are read back
bad_frame           bad CRC, bad mark, wrong count, unknown kind, header mid-frame
busy_access         memory write, control packet and PHY access during a step, trigger while
                    busy and before enable
sched_reload        a schedule word reloaded between steps. Memory writes of 1 to 8 words at
                    even and odd starts are read back through probes, and writes past a
                    memory's depth or to targets 12 to 15 change nothing
overflow            core clock slowed below the link rate: the FIFO overflows
phy_access          PHY register reads and writes with late acknowledges
==================  ==========================================================================

The testbench drives ``link_rx_p`` and ``link_rx_n`` as a toggling
differential pair, and the PHY model asserts ``rx_locked`` only while the two
pins are complementary. A stuck or inverted serial pin therefore keeps the
link down.

Mutants and coverage
--------------------

The bench catches 29 of 30 mutants over all modules and 19 of 20 in control
logic at the top (draw of commit ``9e724c1``, with the ``link_up`` run), and
29 of 30 and 16 of 20 in the tile. It covers 98.8% of
the lines and 97.1% of the branches of the whole RTL, and all of the tile's.
The survivors of the last draw, and why no test catches them:

* A lane that writes in every clocked cycle (top): the extra writes go to a
  bank that the lane does not own, so no bank takes them.
* The lane's control pipeline not cleared by reset (top and tile): ops in
  flight finish after a core reset, which the interface allows, since a cut
  step may leave memories partly updated.
* The probe's even-slot register loading on odd slots too (top, earlier
  draw; set aside by the tool in the latest): it is loaded again before it
  is used.
* A flush held high, or a held close finished a cycle after the flush
  (tile): the write-back still lands inside the drain.
* A probe read or a serve read in a cycle that the top never samples (tile):
  the interface leaves those values unspecified.

The two compiler tests of ``tests/test_model.py`` that fail (the
full-capacity circuit and a 1,024-node radial network) are kept as expected
failures: the general compiler cannot place them yet, and the workload's
full-capacity circuit is built together with its schedule
(``model/lim_lattice.py``).

Checks of our own
-----------------

The sign-off command judges the bench, the netlists and the layouts. We add
the checks that it does not make, each run by ``make signoff`` and each seen
to fail on a bad input of its own:

==========================  =================================================  ===============================================
check                       what it runs                                       bad input that must fail
==========================  =================================================  ===============================================
scan shift, tile            ``make scan-check``, 8 chains of the routed tile   ``make scan-damaged``: a skipped flop, a cut
                                                                               chain, an enable tied low
scan shift, top             ``make scan-check-top``, 16 chains through the     ``make scan-damaged-top``: the same three and
                            top's own flops and the four tiles                 ``scan_mode`` tied low
four-state                  ``tests/fourstate/run.sh`` (Icarus), every         the first FIFO design, whose pointers were
                            output known 200 cycles after reset                never cleared
flat timing                 ``make flat-timing``: both final netlists, the     ``make flat-timing-damaged``: a tile SPEF with
                            top's SPEF and the tile's on each instance,        every 50th net cut
                            func and shift, SS and FF
tile utilization            ``make check-tile-utilization``, against 53%      1,000 extra buffers in a copy of the tile
channel and spine           ``make check-tile-channels``, against 10 um        the west tiles moved 2 um west
SLVT share                  ``make check-slvt-tile check-slvt-top``, 35%       LVT cells swapped to their SLVT twins
gather round trip           ``make check-gather``, all 512 gathers, 12 cycles  three spine stations each way (13 cycles)
VDDA drop                   ``make check-vdda``, 15 mA over the VDDA straps,   ten times the current, and a strap removed
                            against the top's 1.5%
PHY views                   ``make phy-check``, against the sheet              a view launching 120 ps after its clock
==========================  =================================================  ===============================================

``make own-checks-fail`` runs the bad cases of the target checks.
