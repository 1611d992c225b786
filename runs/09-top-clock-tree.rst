Top: clock tree, and global route stopped at the PHY's pin
==========================================================

Runs with ``make top-cts`` and ``make top-global-route`` on 8 threads from the
placed top of run 7, with the routed tile's Liberty (SS and FF) from the tree
on and the tile's early abstract LEF. Timing is with placement-estimated
wires, one corner a session. Picture: ``doc/images/lim_top_cts.png``.

The stock tree treated the tiles as macro sinks and stopped in its own
legalization::

    [ERROR DPL-0036] Detailed placement failed.

on three delay buffers dropped over the north-west tile. With placement's
legalization range it built, but clocked the tiles' registers 40 to 80 ps
ahead of their stations and the north-west block 100 to 200 ps late, behind a
127 um wire. The tiles' clock pins now sit on a trunk of their own, delayed
per tile until each tile's registers (pin arrival plus the tile's own mean
latency from its view) lie within 12 ps of its stations, the north-west block
has a feed of its own, and the link input register is clocked straight off
the scan clock mux.

===================================  ==========  =========  ================
figure                               run 3       run 7      run 11
===================================  ==========  =========  ================
own paths, setup at SS               -228.6 ps   -102.9 ps  -104.6 ps
paths to and from tile pins, SS      -105.6 ps   -44.2 ps   -64.9 ps
paths to and from the PHY, SS        -155.6 ps   -31.2 ps   -30.8 ps
own paths, hold at FF                -89.0 ps    0 failing  -0.5 ps
tiles' registers about stations, SS  +40 to +80  -46 to 0   -10.6 to +8.9 ps
hold buffers                         not read    not read   2,932
===================================  ==========  =========  ================

The worst path is the core reset's synchronizer in the north-west driving
the probe requests in the east spine (-104.6 ps), which needs a pipelined
copy of the reset near the probe logic, an RTL change not yet made. The
scan inputs to the east tiles and the PHY register port also miss.

Global route did not start::

    [ERROR DRT-0073] No access point for u_phy/rx_clk (serdes_rx_phy).

Only the PHY's clock pin has no access point, although its shape and
obstruction cut match those of ``rx_valid``. This is the review's case R6
showing again on the real views, and the PHY's LEF must be fixed before the
top can be routed. A scratch global route without pin access was stopped
after 39 minutes in its overflow iterations, so no overflow figure exists.
