Top: placement with the west units held in the north-west block
================================================================

Runs of the top's placement with the tile's early abstract (8 threads, about
20 minutes each to detailed placement). Picture:
``doc/images/lim_top_placed.png``.

Run 4 had missed the 5% bar by 61.6 ps (-105.6 ps) because the link layer,
the sequencer and the resets (about 4,000 cells) sat in the west spine among
the crossbar stations. The fix places those units first, alone, in the
north-west block: the crossbar and the probe logic are held in the spine
rows for that step, each station over its own tile's gather and serve pins,
and the channel and the south-west block are blocked. The units are
legalized there and fixed, and the rest of the top then takes ORFS's normal
timing-driven placement at a density of 0.85, since the crossbar (about
1,700 um2) only stays in the spine rows (2,215 um2) at 0.8 or more.

Attempts on the way, each stopped or failed:

==========================================  =================================================
change                                      outcome
==========================================  =================================================
crossbar fixed on one point per station     overflow stuck at 1.87, stopped
crossbar on a hard spine blockage           ``[ERROR GPL-0305] RePlAce diverged``
west units fixed without legalizing         ``GPL-0305`` at iteration 2600, overflow 0.247
density 0.85, west units unlegalized        overflow stuck near 1.1, stopped
legalizing with the crossbar movable        over 9 minutes, stopped
legalizing with the crossbar fixed          ``[ERROR DPL-0036]``, 537 cells
west units in both west blocks              legal, WNS -472.2 ps (``u_link_core`` split
                                            across the PHY)
==========================================  =================================================

=============================  ===============  ===============
figure                         run 4            this run
=============================  ===============  ===============
WNS, top's own paths at SS     -105.6 ps        +24.6 ps
TNS                            -238.3 ps        0
failing endpoints              5                0
spine, west / east             88.8% / 62%      62.9% / 61.2%
channel                        53%              34.7%
=============================  ===============  ===============

The worst path is now the core reset's synchronizer in the north-west
driving the probe requests in the east spine (+24.6 ps, 796 ps arrival);
the crossbar's registers all have +175 ps or more. The early sign-off run on
this database gave SIGNOFF PARTIAL with lock, placement, constrained, sdc
and exceptions passing.

Not done: 1,287 cells still lie over tiles after the resize step and are
moved up to 61 um by detailed placement. The reset logic sits in the
north-west, not below the PHY as the plan drew it. Clock tree, hold, the
fast corner and routing of the top have not been run.
