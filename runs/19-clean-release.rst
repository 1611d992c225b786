Run 24: an uninterrupted ``make signoff`` from a clean checkout
================================================================

Commit ``ec998da``, 2026-12-23, 09:16 to 11:10 UTC (1 h 54 min), on the
machine's 15 cores: the tile flow on 8 threads, the top's routing on 12.

Why it ran
----------

Run 23 (record ``18-first-full-pass.rst``) went end to end but had two
flaws: its tile sign-off step failed on files written into the new build
folder by a ``signoff`` process of a stopped earlier run, and its top scan
shift check failed 4 of 16 chains with a tracer that miscounted the shift
cycles of mixed-edge chains (corrected in ``9c7c997``). Run 24 repeats the
whole ``make signoff`` at the current commit, with no process of an
earlier run left on the machine (checked with ``ps`` before the start).

How it ran
----------

A fresh clone of the repository, ``build`` linked to an empty folder, and::

    env -i HOME=<empty folder> PATH=... PDK_ROOT=... FLOW_HOME=... PYTHON_EXE=... make signoff

Steps, from ``build/release/``:

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - result
   * - tile_flow
     - 09:16:26
     - PASS
   * - tile_signoff
     - 09:44:06
     - PASS (``SIGNOFF PASS lim_tile: 27 passed``)
   * - tile_views
     - 09:50:44
     - PASS
   * - top_flow
     - 09:51:37
     - PASS (route kept with its markers, as ``make signoff`` asks)
   * - top_signoff
     - 10:48:44
     - PASS (``SIGNOFF OPEN lim_top (not signed off): 20 passed; open:
       rtl, routing, ir, drc, lvs, parasitics, slack, clocks, electrical``;
       every failed item is pending)
   * - flat_timing
     - 11:05:25
     - MISS (pending): ``FAIL in 4 of 4 sessions``
   * - scan_tile, scan_top
     - 11:09:24
     - PASS: ``scan: 8 passed, 0 failed``; ``scan: 16 passed, 0 failed``
   * - fourstate and the five figure checks
     - 11:10:08
     - PASS

The summary ends::

    pending own checks: flat_timing
    failed: none
    make signoff exit 0

Figures
-------

Every figure equals run 23's. From the tools' own lines:

* top global route: ``Total 4252703 1159142 27.26% 12 / 11 / 1214``;
* top detailed route: ``Number of violations = 3629``, ``2944``,
  ``2561`` after passes 4 to 6, then ``FLW-0995 detailed route left nets
  unrouted; the database is kept as it stands``;
* top after the tree and its repair: ``worst slack max 56.7``,
  ``worst slack min 10.0`` (placement estimates);
* top sign-off figures: ``setup_slack_ns=-0.29474 hold_slack_ns=-0.14126
  synth_cells=23226 cell_area_um2=4065.7 die_area_um2=75686``;
* tile sign-off figures: ``setup_slack_ns=0.03919 hold_slack_ns=0.01069
  synth_cells=23522``;
* flat timing: func SS -294.7 ps, func FF -105.5 ps, shift SS +1,516.3 ps,
  shift FF -105.5 ps, and every session stops on ``link_rx_n link_rx_p``
  (``2 drivers without complete parasitics``);
* own checks: utilization 52.5%, spine 10.000 um, SLVT 22.3% (tile) and
  18.1% (top), gather round trip 7 cycles, VDDA drop 0.18%;
* mutants: top 29 of 30 and 19 of 20, tile 29 of 30 and 16 of 20;
  coverage: top 98.77% lines and 97.13% branches, tile 100% and 100%.

The top's picture drawn from run 24's ``6_final.odb`` (``make top-picture
TOP_STAGE=6_final``) is byte-identical to ``doc/images/lim_top_6_final.png``
from run 23.

``rtl`` reports ``1161 of 4569 registers' next states differ``. Its
``points.txt`` lists 1,089 registers that differ (1,048 link FIFO
entries, 36 in ``u_link_rx``, 4 in the FIFO, 1 in crossbar station 3) and
72 gather registers of station 3 without a partner; run 23's record gave
only the first figure. ``signoff/pending`` now gives both.

What it decided
---------------

The first full pass is complete: both levels to GDS, ``signoff run`` in
func and shift at each level, flat timing and every own check, from one
clean checkout in one uninterrupted run, each miss in ``signoff/pending``.
The open items are those of run 23 (README, Status).

Runs 25 and 26: three fixes tried, and a route that got worse
==============================================================

Three changes were made for items that run 24 left open:

* ``rtl``: a canonicalize hook (``flow/lim_top/synth_keep.tcl``) keeps the
  link receiver's two-bit frame state from being re-encoded as one-hot,
  and keeps ``cfg_target`` and ``engine_target`` from being merged. On a
  synthesized top (the check run with ``--only rtl`` on ``1_synth.odb``)
  the comparison then found 73 differing registers (crossbar station 3)
  and 3 tile ``rst_n`` inputs, against 1,161 and 19 on run 22's routed
  top. The hook stops synthesis if a selection matches nothing; it did so
  once, on a selection whose spaces Tcl had kept inside one argument.
* ``parasitics``: run 22's routed top has no wire at all on ``link_rx_p``
  and ``link_rx_n`` (``getWire`` gives NULL): the PHY stood at the die's
  edge, its ``rx_p`` and ``rx_n`` pins exactly under the ports, so the
  router had nothing to join and extraction wrote no net. The PHY was
  moved to the core's edge (x = 1.08 um), which moves the tiles 0.864 um
  east; the bump feed points came out unchanged.
* shift hold: the flow repaired hold in func only, where ``link_clk`` and
  ``clk`` are crossings. A stage after the tree read the shift SDC alone
  and repaired hold: ``shift hold before repair: 741 endpoints below
  zero, worst -176.9 ps``, ``Inserted 1309 hold buffers``, none below zero
  after.

Run 25 took these on the working build through the clock tree (the figures
above). Run 26 was ``make signoff`` from a clean checkout of ``b3bb3e9``
with all three, started 12:33 UTC. The tile passed sign-off as before; the
top's global route ended with ``Total 4277120 1422250 33.25% 18 / 16 /
6607`` (run 24: 1,214 of overflow, 27.26% usage), and its detailed route
reported ``Number of violations = 28044`` and ``25846`` after passes 3
and 4 (run 24: 2,944 after pass 5). It was stopped in pass 5, at 14:40.

Run 26's 4_cts.odb holds 2,764 hold buffers, about 1,000 more than run
24's repair alone, most of them south and west of the PHY among the reset,
scan and link logic. Which change raised the spine's overflow is not found:
the buffers, the PHY's move or both. The PHY's move and the shift hold stage
were taken out of the flow again (``1a20603``, ``d0108a0``); the synthesis
hook stays, untried through routing. Each of the two needs a run of its own.
