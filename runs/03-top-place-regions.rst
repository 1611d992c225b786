Top: placement with regions for the crossbar stations
=====================================================

Run with ``make top-place`` (8 threads), the tile's early abstract and the
real die. It failed and was stopped.

The crossbar stations were given one placement region each along their
tile's half of the spine, and the link, sequencer and reset logic regions of
their own. The tool reported::

    [WARNING GPL-0302] Target density ... is negative
    [INFO GPL-0999] Divergence occurred in 1 region(s), revert

The link, sequencer and reset regions were too small for their cells and
were removed. With the station regions alone (48 to 49% full) global
placement still diverged and left cells over the tiles, and detailed
placement made no progress after 12 minutes, so the run was stopped.

Timing read on the unlegalized database (WNS -17.6 ps on the top's own
paths) does not describe a real placement and is not used. The next run
places without regions first and adds guidance only where it legalizes.
