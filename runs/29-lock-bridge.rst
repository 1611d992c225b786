Run 75: lock qualification and the PHY bridge across a core reset
=================================================================

Two faults of the top's RTL and one gap in the flat timing check were
mended together, and the block was laid out and signed off again.

* Lock loss. ``lim_reset`` ANDed ``rx_locked`` into ``link_rst_n`` and
  handed that to one synchronizer in each domain, so every lock dip acted
  as a link reset. A dip between two ``rx_clk`` edges dropped ``status_link_up``
  for the FIFO clear and lost the frame in flight, and a dip shorter than
  a core period could reach one domain and miss the other. ``rx_locked`` now
  passes one synchronizer into the link clock, and the register
  ``lock_lost`` sets after 4 edges in a row that see it low. Both domains
  take that register (``64e3526``).
* PHY register bridge. The core reset cleared ``reg_req`` before the
  acknowledge and sent the bridge to its release state, which went idle on
  the acknowledge still low. A late acknowledge then completed the next
  access with the old register's data. The bridge is now reset only by
  ``link_rst_n`` through its own synchronizer. Across a core reset the
  request stays up until the acknowledge, the access completes, and its read
  word is discarded (``64e3526``).
* Flat timing read hold at FF only. Each SS session now times hold beside
  setup and applies the tile port budget test to both, and the tile budget
  table has SS hold columns (``44a00b0``, ``ef73b20``). A hold uncertainty of
  1 ns must fail hold at SS at all four tiles' ports (``51a08c6``).

The bench runs ``lock_dip``, ``phy_reset_core`` and ``phy_reset_link``
(``c57fd00``, ``eb4ae9a``) keep the PHY model's four-phase checks on through
every reset, and the model now completes a request that it has latched
even when ``reg_req`` falls first. On the RTL of ``73b0c17``::

    test=reset_link,link_up,lock_dip: BENCH FAIL status_link_up fell where no reset is due (edge 6972, ...)
    test=phy_access,phy_reset_core,phy_reset_link: BENCH FAIL PHY register port: reg_req fell before reg_ack rose at 4006212 (edge 4512, ...)

and on ``64e3526`` and later all 15 bench items pass. The qualified lock
makes the link domain leave a link reset one ``rx_clk`` edge later, so the
bench's bound from the end of a reset to ``status_link_up`` was derived
again (43 core edges, in ``tb/lim_tb.sv``), and the link unit test now holds
a lock loss for 5 to 8 link clocks and drops words while the lock is low.

How the run was made
--------------------

The machine had been replaced and the build folder was empty. In one clone
with an empty HOME, the tile was built at ``73b0c17`` (``make tile-gds
tile-abstract``, 03:06 to 03:42) and the top at ``64e3526`` (``make top-gds
TOP_KEEP_UNROUTED=1 TOP_ROUTE_PASSES=10``, 03:42 to 05:21). The clone was
then moved to ``3928eaf`` and ``make signoff`` ran from 05:21 to 06:10. No
file that either level's flow reads changed between those commits
(``73b0c17..64e3526`` touches only the top's RTL, the top's sign-off
configuration and SDC comment, documents and a unit test;
``64e3526..3928eaf`` touches the bench, the PHY model, vectors, the flat
timing and budget scripts and documents), so ``make signoff`` found both
levels' flows up to date and ran every sign-off and own check on them. This
is not one uninterrupted ``make signoff`` from a clean checkout. The CI dry
run of ``3928eaf`` from a fresh clone with an empty HOME gave ``ci: 15
passed, 0 failed`` (19 minutes).

The tile, unchanged, gave the figures of runs 33 to 72::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the top::

    SIGNOFF FAIL lim_top (not signed off): 21 passed; failed: clocks, record; open: routing, ir, drc, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Clocks failed because clock slew now passes under its pending row (``nothing
fails under the pending row lim_top:clocks:slew/*: remove the row``), and
record because setup, hold and the excepted endpoint count moved from run
72's figures. The row is removed, ``signoff run --record --only
slack,power`` and ``--only exceptions`` on run 75's databases wrote the
figures again, and the pending rows were brought to run 75. With the new
rows, ``signoff run --only
slack,clocks,electrical,lvs,routing,ir,record,exceptions`` on run 75's
databases gave each failing group OPEN, every failing item under its row,
and record and exceptions PASS; ``--only drc`` gave drc OPEN. Under
``signoff run --release`` on run 75's databases::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lim_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The RTL change added 28 cells to the synthesized top (23,287 to 23,315), so
placement, tree and route all differ from run 72. The changes in the table
below come from that, since the flow itself did not change.

The detailed route, ten passes::

    Number of violations = 23006, 6753, 7373, 1431, 634, 426, 289, 195, 154, 103
    marker_map: 103 markers (M2-M4 9, M5 39, M6 29, M7 16, V2-V4 2, V6 8)

89 of the 103 stand at the channel crossing by the west tiles' pins (x 130
to 150 um, y 110 to 130 um), on the crossbar's request and response nets.

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - run 72 (``31a2eb1``)
     - run 75 (``3928eaf``)
   * - global route overflow
     - 1,381
     - 1,231
   * - router markers
     - 103
     - 103
   * - LVS shorts
     - 10
     - 22
   * - DRC markers on the deck's windows
     - 3
     - 4
   * - setup, func SS
     - -276.4 ps (177)
     - -304.6 ps (108: crossbar ``gather_data`` 100, east tiles' ``gate_data`` 4 and ``cfg_data`` 4)
   * - hold, func SS / TT / FF
     - -78.0 / -70.4 / -67.0 ps
     - -21.5 / -38.1 / -56.2 ps
   * - hold, shift SS / TT / FF
     - -78.0 / -70.4 / -67.0 ps
     - -21.5 / -38.1 / -56.2 ps
   * - ``clk`` port skew SS / TT / FF
     - 62.9 / 64.1 / 65.3 ps
     - 49.3 / 50.2 / 52.4 ps (6, 18 and 22 of 104 over)
   * - clock slew
     - 105.8 ps on 1 pin
     - met
   * - slew class at SS
     - 3,420 pins, up to 1.175 ns
     - 2,959 pins, up to 1.14 ns
   * - IR drop VDD / VSS
     - 3.29 / 3.49%
     - 3.29 / 3.49%
   * - power
     - 411.18 mW
     - 411.10 mW

The hold misses at SS are all the link core's frame buffers
(``u_link_fifo/read_data`` into ``g_frame[*].buffer[*]``, D and SI); at FF
they add the crossbar's responses from ``u_tile_nw``'s ``srv_rsp_data``
(80 endpoints).

Flat timing
-----------

With hold at SS, the check fails in all four sessions (pending)::

    mode corner check worst_slack_ps tns_ps failing_endpoints boundary_slack_ps... time
    func ss setup -304.6 -13689.5 195 u_tile_ne:-177.1 u_tile_nw:-79.4 u_tile_se:-133.8 u_tile_sw:-77.9 140s
    func ss hold -21.5 -135.2 21 u_tile_ne:61.9 u_tile_nw:27.6 u_tile_se:62.1 u_tile_sw:60.1 140s
    func ff hold -56.2 -5120.4 345 u_tile_ne:9.3 u_tile_nw:-13.7 u_tile_se:-6.1 u_tile_sw:4.9 122s
    shift ss setup 1479.6 0.0 0 u_tile_ne:3976.1 u_tile_nw:4031.8 u_tile_se:3977.4 u_tile_sw:4033.3 100s
    shift ss hold -0.6 -0.6 1 u_tile_ne:61.9 u_tile_nw:27.6 u_tile_se:62.1 u_tile_sw:60.1 100s
    shift ff hold -30.6 -687.9 99 u_tile_ne:23.1 u_tile_nw:-13.7 u_tile_se:33.8 u_tile_sw:4.9 94s

Hold at SS meets every tile's port budgets (27.6 ps at worst, NW). Its
misses are the top's own frame buffer paths, which the top's sign-off
reports too. ``doc/tile_budgets.rst`` was written from these reports.

``make flat-timing-damaged`` on run 75's databases stopped the cut tile
SPEF on the annotation check (``u_tile_sw: 549 drivers without complete
parasitics``) and failed hold at SS under the 1 ns hold uncertainty at all
four tiles, as its target requires::

    flat_timing: FAIL func_ss hold: u_tile_ne port budget -930.1 ps, 757 failing endpoints
    flat_timing: FAIL func_ss hold: u_tile_nw port budget -964.4 ps, 757 failing endpoints
    flat_timing: FAIL func_ss hold: u_tile_se port budget -929.9 ps, 757 failing endpoints
    flat_timing: FAIL func_ss hold: u_tile_sw port budget -931.9 ps, 757 failing endpoints

Own checks
----------

Scan shift (8 of 8 tile chains, 16 of 16 top chains), the four-state
simulation, tile utilization (52.5%), channels (10.000 um), SLVT share
(tile 22.2%, top 19.8%), gather round trip (7 cycles), VDDA drop (0.33%),
the PHY view check and the hand-off read-back (``handoff-check: 9 passed,
0 failed``) pass.

The hand-off MANIFEST reads ``generators 3928eaf with local changes``. The
record run (``--record --only slack,power``) was started at 06:01, while
``make signoff`` was still in its own checks, and had rewritten
``runs/signoff.csv`` in the clone by the time the hand-off step ran at
06:08. No generator of the views reads that file, but the views were not
built from a clean tree.

Not done
--------

* The top is not signed off. Every failing class is in ``signoff/pending``
  with run 75's figure.
* The RTL change went through a new run of the flow, not an ECO on run 72's
  routed top, since the top had not been signed off.

The routed top and its marker map:

.. image:: ../doc/images/lim_top_6_final.png
   :alt: run 75's routed top

.. image:: ../doc/images/lim_top_markers.png
   :alt: run 75's router markers
