Tile rebuild on a replaced machine
==================================

The build folder was empty on a replaced machine. ``make tile-gds`` rebuilt
the tile from sources at ``4bb5724`` (synthesis 09:35, GDS 10:38; detailed
route 44 minutes of it), then ``signoff run signoff/lim_tile.toml -j 8``
gave::

    figures: bench_step_cycles=315 bench_capture_to_probe_cycles=306 bench_capture_to_probe_spread=0 synth_cells=23522 die_area_um2=14132 core_area_um2=13623 cell_area_um2=3782.7 wire_length_um=1.7868e+05 power_mw=95.488 period_ns=0.8888 setup_slack_ns=0.03919 hold_slack_ns=0.01069 timed_endpoints=16362 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS lim_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal those of runs 6 and 10, so the tile rebuilds exactly from
committed files on a new machine. ``lock`` ran and passed here (it was not
applicable in run 10's clone). ``make tile-abstract`` then wrote the tile's
views, one corner a session.

A CI dry run (``.ci/run`` in a fresh clone of ``4bb5724``, empty HOME) gave
``ci: 15 passed, 0 failed``.

The top's flow was started after the views and stopped within a minute, at
the end of the working session: the top has still not been taken past its
global route (run 9: overflow 23,647 after ten passes, on M6 along the spine).
