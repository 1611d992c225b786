Release run: make signoff from a clean checkout
===============================================

``make signoff`` (``flow/signoff.sh``) ran from a fresh clone of ``ad6732a``
with an empty ``build/`` at 06:02, on the tile's fixed 8 threads. The clone
was pulled to ``107d646`` while the tile flow ran, since only top files had
changed. Step log of the run::

    === tile_flow (06:02:33)
    PASS tile_flow
    === tile_signoff (06:35:51)
    PASS tile_signoff
    === tile_views (06:43:40)
    PASS tile_views
    === top_flow (06:44:37)

The tile rebuilt to the same figures as the signed-off tile of run 6, and
its sign-off gave::

    figures: ... synth_cells=23522 ... setup_slack_ns=0.03919 hold_slack_ns=0.01069 ...
    SIGNOFF PASS lim_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

(``lock`` is not applicable in a clone with no locked limits beside it.) The
top reached global route in 13 minutes. Its repair after the route then
stalled in the working build (run 11), so the release run was stopped at
07:07, before the top's route, and the top was taken on in the working build
with that repair skipped. The top's sign-off, flat timing and the own checks
of the final databases did not run in this run.
