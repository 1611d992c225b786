Top: first legal placement
==========================

Run with ORFS on the top's configuration at commit 26e2e91 (8 threads;
global placement and resize 12.5 min, detailed placement 5.5 min).

Without regions, global placement converged, but detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 67 instances
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left 2,421 cells inside the tile and PHY outlines, most
of them re-drive buffers on spine wires over the tiles and link FIFO cells
over the PHY. The nearest rows were up to 60 um away, beyond the default
displacement limit. With ``-max_displacement {1200 300}`` detailed placement
legalized every cell, and the grid check passed on VDD, VSS and VDDA.

Routability-driven placement spread the stations into the west blocks and
made timing worse, so it was turned off:

===========================  ===============  ===============
figure                       routability on   routability off
===========================  ===============  ===============
WNS, top's own paths         -291.1 ps        -105.6 ps
TNS                          -2,138 ps        -238.3 ps
failing endpoints            27               5
west spine utilization       86.4%            88.8%
===========================  ===============  ===============

The worst path is the crossbar's response select in station 0
(``served_select`` to ``gather_data``), whose select logic is spread along a
crowded west spine where ``u_link_core`` (3,246 cells) competes with the
stations. The 5% bar (-44 ps) is not met at this run.
