Top: clock tree with gated branches moved up, lockups in the chains
===================================================================

Runs of the top from synthesis to the clock tree (8 threads), with the tile's
views now written from the routed tile and its SPEF, and the RTL changes of
this round: a reset register beside the probe logic, scan input registers
beside the ``scan_in`` ports, and ``status_link_up`` held until the FIFO clear
has finished. Figures are from ``make top-timing TOP_STAGE=4_cts``, one corner
a session, placement parasitics.

The PHY pin first. Pin access stopped on ``u_phy/rx_clk`` alone::

    [ERROR DRT-0073] No access point for u_phy/rx_clk (serdes_rx_phy).

Swapping ``rx_clk`` and ``rx_valid`` in a scratch LEF moved the error to
``rx_valid``, so the cause was the place: the top pin of the field, beside
the long obstruction above it. The obstruction is wider than 0.025 um, and
the kit's M4 spacing table asks 0.072 um from it, while the notch left one
track (0.048 um). With 0.072 um, pin access completes on all 4,585 pins. The
tile's abstract got the same margin on M5.

After the first tree of this round, the top's own paths missed by -138.3 ps
(link core frame buffers into ``cfg_data``) with 4,442 hold buffers, and hold
by -41.2 ps (``scan_in`` into the new input registers). The arrivals per
region, read at SS and FF in sessions of their own, showed three causes:

* The west clock feed took every sink west of the tiles, a few below the PHY
  too, and its tree ran 200 um down the west edge and back. The frame
  buffers' gated branch then came 210 ps ahead of the link core's registers
  at FF, against 47 ps at SS, since the long wires do not speed up with the
  cells. Hold buffers on those paths cost the setup. The feed now takes only
  the sinks above the PHY.
* The builder hangs each clock gate on a leaf and balances its subtree
  against the free registers only roughly. The probe's working registers
  came 190 ps after the rest, and hold repair stopped at its buffer limit::

      [ERROR RSZ-0060] Max buffer count reached.

  ``-balance_levels`` changed nothing. ``clock_repair.tcl`` now moves each
  late gate up the tree, level by level, while its registers are still late
  and its enable keeps 20 ps of slack. A first version moved the probe gate
  5 levels and left its enable at -204 ps.
* Repair chased -492 ps from ``scan_en`` into the link FIFO's write side, a
  path that no mode has (the crossing's one-period bound took over from the
  scan enable's multicycle). The flow SDC no longer checks setup there.

Two faults came from the new checks. The top scan simulation found that a
tile clock delay buffer and its net shared a name, which Verilator refuses,
and that the chains changed between clk and the link clock up to 135 times,
while in shift the link clock came about 500 ps after clk. Each chain now
runs its clk flops first and its link clock flops last, with one lockup
latch (``DLLx1``, open while clk is low) between them: 1,223 link clock
flops, 16 latches. Flat timing in development (no top parasitics) showed
the same shift hold misses, up to -401.7 ps.

====================================  ==============  ==============
figure                                first tree      this tree
====================================  ==============  ==============
own paths, setup at SS                -138.3 ps       +36.7 ps
paths to and from tile pins, SS       -7.8 ps         met
paths to and from the PHY, SS         met             met
hold at FF, all groups                -41.2 ps        +5.0 ps
hold buffers                          4,442           5,697
probe working registers about mean    +190 ps         +86 ps, 2 levels up
====================================  ==============  ==============

The hold buffers sit mostly on the link input register (1,404, the PHY's
data arriving 40 ps after its clock), the FIFO (1,096) and the link core
(979). They add to the routing, which is the open question of this run: a
scratch global route of one iteration on the placed top overflowed by
122,090 (M6 65,928, M4 24,836, M2 19,616), almost all horizontal, in the
spine and over the tiles within 15 um of it, on the crossbar's own nets.
Over the PHY the route had crossed the blocked area with the gate vector's
512 wires from the north-west, which is why the frame buffers are now left
free to move to their tiles.
