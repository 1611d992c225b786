tubuai-lim verification plan
============================

The top-level testbench (``tb/lim_tb.sv``) is self-checking against the
reference model (``model/``). It drives the PHY's behavioural model with
link words, pulses ``step_trigger`` and compares every probe word and status
with what the model predicts. The tile is tested where it stands, inside the
top's bench, at instance ``dut.u_tile_nw``, and by a small bench on its own
pins for what the top never drives.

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
8'h0d    lock dip            ``rx_locked`` falls data [63:32] ps after ``rx_clk`` edge
                             data [95:64], counted from now, and stays low for data [31:0]
                             ps, while later commands go on
8'h0e    link up kept        argument 1: ``status_link_up`` must stay high until the
                             command comes again with argument 0
8'h0f    acknowledge delays  the PHY answers every later request data [63:32] ps after
                             it rises and drops ``reg_ack`` data [31:0] ps after the
                             request falls. 0 returns to the model's own list
8'h10    wait PHY request    wait until the PHY latches a new request
                             (watchdog-bounded)
8'h11    PHY register check  PHY register data [23:16] holds data [15:0] and has been
                             written data [63:32] times through the port
8'h12    wait from request   wait until data [31:0] ``clk`` edges after the edge that
                             raised the PHY's latest request
8'h13    expect read held    a read acknowledged at least 6 edges ago, with ``reg_ack``
                             still high, has not come out, and the running step has
                             sent 1 to 5 pair words
=======  ==================  =========================================================

Runs
----

Twelve runs, under 40 s together, each with a watchdog. Twelve is the most
that the sign-off command accepts, so some scripts share a simulation:
``+test=reset_link,link_up,lock_dip`` and
``+test=phy_access,phy_reset_core,phy_reset_link``.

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
lock_dip            ``rx_locked`` dips while an 8-word memory write goes out one word a
                    link cycle, and the words are read back through probes.
                    Dips of 0.9 to 1.8 ns between two ``rx_clk`` edges, at four phases of
                    ``rx_clk`` against ``clk``, leave the frame applied. Dips seen at 1, 2
                    and 3 edges lose those words at the PHY, and the frame is dropped with
                    ``status_frame_error``. Dips of 1 to 3 ``clk`` cycles on an idle link
                    change nothing. In all of these ``status_link_up`` stays high. A dip
                    seen at 4 edges is a lock loss: the frame is dropped without a status
                    and the next, sent as the status rises, is applied. Last, a link reset
                    inside a lock loss that lasts 17 ``rx_clk`` cycles longer, during which
                    the status must stay low
phy_reset_core      a 24-cycle core reset while a read of register 0x11 or a write waits
                    for ``reg_ack``, which comes inside the reset, after it, or once the
                    next read (of 0x22, sent as ``status_link_up`` rises) has been decoded.
                    That read returns 0x22's data, or in the last case is dropped with
                    ``status_dropped_write``. 0x11's word never reaches the probe stream,
                    and each cut write is applied exactly once. Last, a read of 0x11
                    answered while a step sends its pair words is held behind them and
                    follows pair 7, and a core reset after pair 2 discards it. In the first
                    cycle after that reset a read is dropped and a trigger ignored, and the
                    next read is answered
phy_reset_link      a link reset while a read or a write waits for ``reg_ack``: the access
                    is lost without a status and the next access is answered. A lock loss
                    does not reset the PHY, so a read that it meets completes and its word
                    is sent
==================  ==========================================================================

The monitor also holds ``status_link_up`` to the block plan's Resets section
at the worst clock phases. It must fall within 25 ``clk`` edges after a link
reset or a lock loss starts, since the loss is qualified at the sixth
``rx_clk`` edge (19.2 ns) and the status falls three edges later. It must
rise within 43 edges after both resets have ended and the PHY is locked. The
latest rise follows the shortest lock loss that counts, which starts the FIFO
clear only at the second ``rx_clk`` edge after the lock returns (6.4 ns), and
the clear takes nine ``rx_clk`` cycles and three ``clk`` edges more (37.9 ns
in all).

The PHY model latches a register request when it rises and completes it
after its acknowledge delay, also when ``reg_req`` falls first, as a real PHY
may. Its own reset (``rst_n`` low) ends an access, holds ``reg_ack`` low and
takes no new one. From the end of the power-on reset, through every later
reset, it reports these as faults, which fail the run:

* ``reg_req`` falls before ``reg_ack`` rises, unless the PHY is in reset;
* ``reg_req`` rises again before ``reg_ack`` of the last access has fallen;
* ``reg_addr``, ``reg_write`` or ``reg_wdata`` change with the request or
  while the access is open;
* ``reg_req`` is still high when the PHY's reset ends.

The testbench drives ``link_rx_p`` and ``link_rx_n`` as a toggling
differential pair, and the PHY model asserts ``rx_locked`` only while the two
pins are complementary. A stuck or inverted serial pin therefore keeps the
link down.

Tile bench
----------

``tests/tile/lim_tile_pins_tb.sv`` drives ``lim_tile`` by its pins alone and
checks only what the tile interface gives. Its nodes have no branches (one
gather with valid clear and last set), so the gather data is tied to zero,
as the top answers such a request, and no serve request is sent. A node's
new V is then alpha * V, rounded and saturated, which the bench computes.
The tile reset is held for 24 cycles, as long as the top's copy of
``rst_n`` lasts at the least.

=====  ==========================================================================
run    what it shows
=====  ==========================================================================
gap    a close held over a cycle without a slot is still held at the next slot,
       so a double close there drops its port 1 node, which keeps its V, with
       one ``sts_sched_error`` pulse. Each lane does this once, in different
       cycles, and all 16 nodes are read back
flush  with the flush at edge m, the close that it finishes is in its bank for
       a probe sampled at m+16, and slot 0's own close for one at m+15
=====  ==========================================================================

The checks rest on three readings of the tile interface. A held close is
finished by the next slot or by the flush, so a cycle with neither leaves it
held. The flush finishes the held close as a slot issued at its edge would,
so the write-back is at m+16. A probe request enters its port register at
edge p, so its bank is read after edge p and sees every write-back up to
edge p.

The tile's coverage and mutant checks run this bench beside the top's
(``[[extra_bench]]`` in ``signoff/lim_tile.toml``). At a release the top's
bench binds alone. ``sh tests/unit/run.sh`` runs it on the RTL and on two
damaged copies, made by the sed scripts in ``tests/cases/tile_pins``, which
must fail: ``flush_q`` stuck at 1 fails ``gap``, and the flush bit inverted
in the ``slot`` of lane 0 fails both runs.

Mutants and coverage
--------------------

The mutant check at commit ``92a15c7`` (the default draw, the same as at
``e4abbdd``) catches 29 of 30 mutants over all modules and 19 of 20 in
control logic at the top, and 30 of 30 and 17 of 20 in the tile. By the
top's bench alone, which is what binds at a release, the tile has 29 of 30
and 16 of 20. At the top the tool set one mutant of each draw aside and
proved one more in control logic equivalent, and in the tile it proved one
of each draw equivalent. Run 75 (``3928eaf``) gave the top the same
figures and survivors. The bench covers 98.8% of the lines and 97.2% of
the branches of the whole RTL in run 75, and all of the tile's, by the
top's bench alone.

The tile bench catches two mutants that the top's bench cannot see, both in
run ``gap``:

* ``rtl/lim_tile.sv:57``, ``flush_q`` stuck at 1. Every entry of the lane's
  control pipeline then carries the flush bit, so a held close finishes in
  the next cycle, slot or not. The top's sequencer issues the node slots of
  a phase back to back and the flush right after them, so a held close
  always meets a slot or the flush there. Over the gap of run ``gap`` the
  held close finishes early, the next double close is no longer dropped and
  ``sts_sched_error`` stays low.
* ``rtl/lim_lane.sv:288``, the flush bit inverted in the ``slot`` of lane 0.
  The flush cycle no longer counts as a slot and an empty cycle does. Lane
  0 then finishes its held close in the gap of run ``gap``, as above. Run
  ``flush`` catches it too: the close held for the flush writes back at
  m+17, so the probe sampled at m+16 reads the old V. The top's first probe
  read latches its bank at m+18 and still reads the new one.

Five mutants survive. The top's bench sees only the top's ports, and we
found no input that the interface allows for which any of the five changes
a top port. The tile's mutants stand in all four tiles. We traced each one
through the RTL, as below, and also ran the unmutated and mutated designs on
scripts written by hand for the purpose: a held close left for the flush and
probed in the first probe slot, and steps cut by core resets at 30 offsets
across all phases, then read back through the probes. The probe words were
the same word for word, also for core resets of 1 to 6 cycles, shorter than
the interface allows. Those scripts are not kept, since the state that a
cut step leaves is not specified.

Tile:

* ``rtl/lim_lane.sv:133``, the last stage of the control pipeline not
  cleared at the first edge of a tile reset (it takes the stage before it,
  which is cleared then). The stale entry reaches only the node
  accumulators and the held close register, which the next step's start and
  the next hold load again before use, and the operand valid bit, which the
  reset clears. The tile reset lasts at least the 24 cycles of ``rst_n``,
  and the lane is clocked through it.
* ``rtl/lim_tile.sv:321``, ``probe_read`` stuck at 1. ``prb_rsp_data``
  then reloads in every cycle. The top takes a probe answer from the tile's
  pins in the one cycle after the load that its request causes (request at
  edge m, load at m+3, sample at m+4), so a reload at m+4 changes nothing it
  takes. The interface does not say that the port holds its data.
* ``rtl/lim_tile.sv:345``, ``srv_req_valid[0]`` stuck at 1 in the branch
  serve of bank 0. Branch bank 0 is then read, and ``srv_rsp_data[23:0]``
  loaded, in every cycle of the node phase and of the idle time after it.
  The crossbar selects a bank's serve data only in the cycle after the load
  for a granted request, probe and local reads come first in the bank's read
  mux, and the interface leaves the port's data unspecified without a
  valid request.

Top:

* ``rtl/lim_lane.sv:434``, ``write_valid`` of lane 1 in ``u_tile_nw`` stuck
  at 1 outside reset, so the lane writes in every cycle. In a cycle without
  a result the write-back registers hold bank 0, because the multiplier work
  is all zero when nothing is selected, and the tile takes writes to bank 0
  from lane 0 alone. The lane clock runs for the edge of the last real write
  and one more, which load bank 0 again, and it runs through reset, which
  fills the pipeline with zero work.
* ``rtl/lim_lane.sv:133``, stage 9 of the control pipeline of lane 0 in
  ``u_tile_ne`` not cleared at the first edge of a reset. The stale entry
  loads only the lane's node, branch and coefficient data registers, which
  every close or branch op loads again one stage before it uses them, and
  stage 10 is cleared on the next edge.

The tile bench cannot catch the three tile survivors either. The probe and
serve mutants change data only in cycles that the tile interface leaves
open. By the RTL, the three mutants about reset could change a port only
after a tile reset of a few cycles (our runs with 1 to 6 cycles showed
nothing), and the tile's reset is the top's copy of ``rst_n``, which lasts
at least 24 cycles.

The default draw puts only three mutants into the lock qualification and
the PHY bridge, and the bench catches all three. Of 21 further mutants made
by hand in that logic, 16 are caught by ``lock_dip``, ``phy_reset_core`` and
``phy_reset_link``. We found no input that the interface allows for which
the other five change a top port, and they have no test:

* the front end ignores ``lock_lost``: the FIFO clear holds the front end
  through a lock loss anyway;
* a link reset no longer resets the lock counter: the
  PHY holds ``rx_locked`` low through its own reset;
* ``phy_start`` without ``core_reset_n``: the interface does not say what
  happens to a PHY frame decoded in the core reset's first cycle, and the
  access would be cut by that reset anyway;
* a PHY reset sends the bridge straight to idle: a link reset lasts at
  least 4 ``rx_clk`` cycles, so the synchronized acknowledge is low by then;
* ``phy_read_valid`` not cleared by the core reset: the probe logic enters
  reset one cycle later and ignores the word.

The sign-off configuration also plants one fault of its own (``[[fault]]``
in ``signoff/lim_top.toml``): the probe's PHY read buffer keeping its word
through a core reset (``tests/cases/faults/probe_phy_pending_reset.patch``).
The default draw leaves that line alone, and no run caught the fault
until ``phy_reset_core`` held a read word behind pair words across a core
reset. The faults check runs in CI with the bench and in ``make signoff``.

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
                            top's SPEF and the tile's on each instance,        every 50th net cut, and a hold uncertainty of
                            func and shift, setup and hold at SS, hold at FF   1 ns (hold at SS, all four tiles)
tile utilization            ``make check-tile-utilization``, against 53%       1,000 extra buffers in a copy of the tile
channel and spine           ``make check-tile-channels``, against 10 um        the west tiles moved 2 um west
SLVT share                  ``make check-slvt-tile check-slvt-top``, 35%       LVT cells swapped to their SLVT twins
gather round trip           ``make check-gather``, all 512 gathers, 12 cycles  three spine stations each way (13 cycles)
VDDA drop                   ``make check-vdda``, 15 mA over the VDDA straps,   ten times the current, and a strap removed
                            against the top's 1.5%
PHY views                   ``make phy-check``, against the sheet              a view launching 120 ps after its clock
full-die DRC                ``make check-drc-full-tile check-drc-full-top``,   ``make drc-full-cases``: six planted faults
                            the flow's deck from M2 up over the whole layout,  (an M2 end 20 nm from a side, M3 sides 14 nm
                            and the M2 and M3 spacing table by edge length     apart, M3 ends 20 nm apart, M6 and M7 ends
                                                                               30 nm apart, an M6 jog), and the same layout
                                                                               drawn clean, which must pass
==========================  =================================================  ===============================================

``make own-checks-fail`` runs the bad cases of the target checks.

The sign-off command runs the flow's DRC deck on windows of 10 um, 36 of
them or a fifth of the die, so most of a large die goes unread. The
full-die check runs the same deck, from its M2 section on, over the whole
layout in tiles of 25 um. The sections from the wells to M1 judge the
kit's cells and are left to sign-off's windows, since on the tile alone
they ran for over half an hour. The deck also drops every M2 and M3 spacing
marker that touches an edge of 36 nm or less, which every wire end is, so
``flow/checks/drc_gaps.drc`` measures the spacing table of those layers
again by the lengths of the two facing edges and keeps every marker. A gap
under 18 nm is reported apart from its class, since it breaks the table
whatever the edges. A rule
that the flow's stock ``gcd`` example breaks too is a class of error that
stock blocks have and is not counted (``--stock``, built by the same
target). A marker where two 25 um tiles meet can be counted twice.
