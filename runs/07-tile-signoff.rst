Tile: first whole sign-off run
==============================

``signoff run signoff/lim_tile.toml -j 6 --record`` on the routed tile of
run 5 (flow at commit c68fbd4), 7.8 minutes. The last line was::

    SIGNOFF PASS lim_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ==============================  ==========
figure                         value                           bar
=============================  ==============================  ==========
setup slack, func SS           +39.2 ps                        0
hold slack, func FF            +10.7 ps                        0
setup slack, shift SS          +1,683.7 ps                     0
clock skew / port skew         17.7 ps / 12.5 ps               30 ps
clock-pin slew at TT           20.8 ps                         60 ps
static IR drop                 0.33% (2.31 mV)                 0.5%
power on the workload          95.5 mW (macros 80.4 mW)
utilization                    52.5%                           53%
DRC / router violations        0 / 0
synthesized cells              23,522 (21,925 logic)           66,000
mutants, all / control         29 of 30 / 16 of 20             26 / 14
coverage, lines / branches     100% / 100%                     90%
=============================  ==============================  ==========

The figures went into ``runs/signoff.csv``. Every figure through an SRAM
rests on the kit's typical-only memory views with the 10% derate, so it is
an estimate. The tile is judged here alone: its port budgets against the
top's share, flat timing across both levels and the top's own checks have
not been run.
