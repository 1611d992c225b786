Run 76: DRC over the whole die, and a probe fault the bench missed
===================================================================

Four faults in run 75's top layout did not show in sign-off, and one line
of the probe's RTL could be lost without any test failing. Nothing in the
RTL or the flow changed. The block was rebuilt at ``a509030`` and checked
again with the new tests.

* Sign-off's drc runs the flow's KLayout deck on windows of 10 um, 155 of
  the top's 775, and judges only the markers inside them. A gap of 9 nm
  between two M3 wires at (128.00, 123.66) um, an M6 jog at (144.13,
  128.39) um, three M6 end-to-end gaps at (140.84, 117.90), (141.94,
  118.03) and (146.96, 117.90) um and an M7 end-to-end gap at (142.35,
  117.94) um all fell outside them. The router's own check reports the same
  places under routing, which is pending, so no check stated them as DRC
  faults.
* The deck drops each M2 and M3 spacing marker that touches an edge of
  36 nm or less. Every wire end is such an edge, so the deck misses most
  gaps at wire ends and some between long sides. It did not report the
  9 nm M3 gap even on the full die.
* The probe's PHY read buffer (``phy_pending``) could keep its word
  through a core reset and send it after the reset. No bench run held a
  read word in the probe while a core reset started.

The full-die check (``make check-drc-full-tile check-drc-full-top``,
``flow/checks/drc_full.py``) runs a copy of the flow's deck from its M2
section on, in tiles of 25 um over the whole layout, and
``flow/checks/drc_gaps.drc``, which measures the M2 and M3 spacing table by
the lengths of the two facing edges and keeps every marker. A gap under
18 nm is reported by itself (``S.min``), since it breaks the table whatever
the edges. A rule that the flow's stock ``gcd`` example also breaks is not
counted. ``make drc-full-cases`` (in CI) plants six faults in a small
layout and must see each, and must pass the same layout drawn clean.

``phy_reset_core`` now has a read of register 0x11 answered while a step
sends its pair words. The run first shows that the word follows pair 7,
then starts a core reset after pair 2 and expects the word never to appear.
Its own check fails unless the word is really held when the reset starts.
``signoff/lim_top.toml`` plants the fault as a ``[[fault]]``. On the bench
of ``a509030`` the faults check failed (``no item of bench went from pass
to fail``), and with the new case it passes::

    PASS  faults       1 of 1 items passed, 24 s

How the run was made
--------------------

``make signoff`` at ``a509030`` in a fresh clone with an empty HOME, from
16:56 to 20:08 with no interruption: tile flow 37 minutes, tile sign-off 8,
top flow 105, top sign-off 28, own checks 12. The full-die checks are newer
than ``a509030``, so they ran by hand on that build folder afterwards, with
the committed script (top with 10 threads, tile with 4). Run 76 gave run
75's figures in every check (the same 103 router markers, 4 DRC markers on
the same windows, 22 LVS shorts, setup -304.6 ps, hold -56.2 ps at FF, IR
3.29 and 3.49%, power 411.1 mW, ``record 18 of 18 items passed``)::

    SIGNOFF PASS lim_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lim_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks passed except flat timing (pending, the same four sessions
as run 75).

Full-die DRC
------------

``gcd`` breaks V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and the M3
spacing of one edge over 36 nm at 18 to 25 nm (``gaps/M3.S.2``), so those
are not counted. On the top (the tiles' markers included)::

    deck/M4.S.3 358 at (157.528, 158.491), (165.007, 162.763) ...
    deck/M4.S.4 254 at (161.888, 184.969), (163.480, 186.571) ...
    deck/M4.S.5 16500 at (298.142, 238.798), (298.142, 238.822) ...
    deck/M5.AUX.3 2 at (151.560, 127.861), (151.560, 127.888)
    deck/M5.S.2 438 at (260.268, 117.813), (259.740, 117.813) ...
    deck/M5.S.5 3722 at (186.960, 208.735), (186.936, 208.735) ...
    deck/M6.AUX.3 2 at (144.133, 128.392), (144.323, 128.392)
    deck/M6.S.2 6 at (146.963, 117.904), (146.990, 117.904) ...
    deck/M7.S.2 2 at (142.352, 117.941), (142.352, 117.931)
    deck/V1.S.4 3605 (stock, 36 in the stock block)
    deck/V2.M3.AUX.2 109483 (stock, 56 in the stock block)
    deck/V4.M5.AUX.2 265689 (stock, 112 in the stock block)
    deck/V4.S.1-2-3 1 at (138.276, 123.996)
    deck/V5.M6.AUX.2 86361 (stock, 16 in the stock block)
    deck/V6.M7.AUX.2 85825 at (165.710, 184.369), (165.866, 184.369) ...
    deck/V6.S.1-2-3 7 at (136.240, 117.904), (136.496, 117.264) ...
    deck/V7.M8.AUX.2 393288 at (165.080, 182.587), (165.158, 182.587) ...
    gaps/M3.S.2 9812 (stock, 8 in the stock block)
    gaps/M3.S.min 1 at (128.002, 123.660)
    CHECK drc_full_top 500406 markers (limit 0 markers) FAIL: 14 rules

and on the tile::

    deck/M4.S.3 66 at (22.168, 2.421), (17.600, 19.701) ...
    deck/M4.S.4 42 at (22.168, 2.421), (17.600, 19.701) ...
    deck/M4.S.5 1232 at (61.588, 64.104), (61.588, 64.128) ...
    deck/V1.S.4 650 (stock, 36 in the stock block)
    deck/V2.M3.AUX.2 22621 (stock, 56 in the stock block)
    deck/V4.M5.AUX.2 53251 (stock, 112 in the stock block)
    gaps/M3.S.2 2453 (stock, 8 in the stock block)
    CHECK drc_full_tile 1340 markers (limit 0 markers) FAIL: 3 rules

The markers fall in three groups:

* At the router's markers by the channel crossing (x 128 to 152 um, y 117
  to 129 um): the 9 nm M3 gap (``gaps/M3.S.min``), M5.AUX.3 2, M6.AUX.3 2,
  M6.S.2 6, M7.S.2 2, V4.S.1-2-3 1 and V6.S.1-2-3 7. These are the places
  above, the four that sign-off's windows judged, and the rest of the
  router's markers there.
* M5.S.2, 438 markers along the south tiles' north edges (y 117.8 um, x 70
  to 292 um), where the tiles' own M5 ends face the top's M5 in the spine
  less than 40 nm away. Sign-off's windows drew none of them.
* M4.S.3, M4.S.4, M4.S.5, M5.S.5, V6.M7.AUX.2 and V7.M8.AUX.2, all over the
  die. ``gcd`` breaks none of them, but sign-off's windows drew each of
  them on this run without judging it, as a rule that stock blocks break.
  The tile's 1,340 markers are all of this group.

The check's time is the deck's: 41 minutes on the top with 10 threads (56
with 6, in the first run) and 14 minutes on the tile with 4. The deck's sections from the
wells to M1 judge the kit's cells and are left to sign-off's windows,
because on the tile alone they ran for over half an hour before being
stopped. A marker on a line between two 25 um tiles can be counted twice.

Not done
--------

* The faults were found, not mended. The top is not signed off, and
  ``signoff/pending`` lists both full-die checks with these figures.
* The first full-die run counted the 9 nm M3 gap under ``gaps/M3.S.2``,
  which ``gcd`` breaks at 21 nm, so it went uncounted. The table is now
  split at 18 nm and the figures above are from the second run.
* The new bench case keeps the PHY access open (``reg_ack`` high) through
  the reset. A core reset that starts after the acknowledge has fallen,
  with the word still held behind pair words, is not tested.
* Run 76's layout gave run 75's figures, so the routed top's picture and
  the router's marker map stay those of run 75. The full-die check's
  counted markers on run 76's top (``make top-drc-map``):

.. image:: ../doc/images/lim_top_drc_full.png
   :alt: run 76's full-die DRC markers
