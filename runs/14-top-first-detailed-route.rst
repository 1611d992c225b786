Top: first detailed route
=========================

The top's first detailed routes, from the global route of ``663efa4``
(overflow 942, run 13), with the flow's detailed-route settings on 12
threads.

Run 14a, the flow's own stage (``make top-route``), was stopped by hand in
its second pass, since it was not converging::

    [INFO DRT-0199]   Number of violations = 111176.        (after pass 1, 13 min 30 s)
        Completing 60% with 104085 violations.               (pass 2)

Pass 1 by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   3378      0   3040      0    639      0    717      0
    EOL                  0   3050      0   2835      0   2181      0    916      0    356      0    176
    Metal Spacing       42   2149      0   5139      0   2436      0   1087      0    868      0    200
    Short                0   9534    774   7489    219   6849    306   3831    135   2594    188   1018
    eolKeepOut           0  12813      0   8685      0  13717      0   5371      0   2132      0    585

Run 14b repeated it in a scratch variant of the same database with
``DETAILED_ROUTE_END_ITERATION=1`` (two passes, 31 minutes) to get the
router's marker file. It ended with 99,589 violations and unrouted nets, so
the flow stopped (``Design has unrouted nets``) and wrote no database. The
markers (48,539 in the file), counted by a scratch script (not kept) on a
20 x 10 um grid::

    region                         markers
    north-west block (x < 58 um)   26,493
    spine                          18,406
    channel                         2,904
    over the tiles                    732

The north-west block's markers sit in its south-east corner (x 20 to 60 um,
y 180 to 215 um). The cell area per 10 x 10 um window of the placed top shows
why: 96 to 99 um2 there, against 45 to 60 in the rest of the block. Global
placement of the west units had left 1,478 of them among the crossbar in the
spine; ``west_units.tcl`` clamped each to the block's edge and legalized
them there, which packed the corner. A placement of the west units at a
density of 0.6 instead of 0.85 (scratch variant, not kept) left the corner
at 96 to 97%, so the clamp, not the density, is the cause.

The spine's markers lie along its whole middle (x 80 to 220 um), where its
rows are about 80% full (the windows over the spine hold 60 to 73 um2 of
cells in 80 um2 of rows) and the buses to and over the tiles pass through
it.

What changed
------------

* ``west_units.tcl`` spreads the stray west cells over the whole north-west
  block, on a grid in name order, before legalizing, instead of clamping
  them to its edge.
* ``route_keep.tcl`` (``POST_DETAIL_ROUTE_TCL``) writes the routed database
  even with unrouted nets when ``TOP_KEEP_UNROUTED=1`` is given on make's
  command line, so that a first full pass can reach GDS and sign-off, whose
  layout checks then count the faults. Without it the flow still stops.

The spine's density is not addressed by either change: the crossbar and the
probe stream hold about 1,600 um2 of cells in 2,210 um2 of spine rows, and
the 10 um spine is the specification's.
