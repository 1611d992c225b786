Tile: clock tree, routing and a first sign-off run
==================================================

Runs with ``make tile-cts tile-route tile-final tile-views`` on 8 threads, at
commit c68fbd4 for the last of them (pass 6, 32 minutes to GDS). Picture:
``doc/images/lim_tile.png``.

The first tree hung the twenty memory clock pins on the nearest leaf nets.
Three leaf nets then carried up to 25 fF a pin over 62 um, the memories were
clocked 240 ps late, and hold repair gave up::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin
    ... -111.594 on g_bank[3].u_branch/u_ram/u_macro/raddr_in[1]

The memories now sit on a trunk of their own from the clock port, one
BUFx12 beside each, delayed to the registers' mean arrival, and hold closed.

The first sign-off run on a routed tile failed on slew::

    fail slew ... 177 pins over; worst g_lane[0].u_lane/u_mult_a/_2949_/A 0.6381 ns

An inverter fed by a tie cell drove 87 gates of a Booth row. No timed path
passes a constant, so repair never saw it. A script before the floorplan now
replaces such inverters and buffers with tie cells. The next run failed on
static IR drop (0.59% on VDD and 0.63% on VSS against the tile's 0.5%) at
the memory pins and the memory clock buffers, so the M5 straps were moved to
half pitch.

==========================  =========  =========  =========
figure                      pass 1     pass 4     pass 6
==========================  =========  =========  =========
setup at SS                 +106.1 ps  +81.4 ps   +39.2 ps
hold at FF                  +2.5 ps    +10.6 ps   +10.7 ps
IR drop, VDD                not run    0.59%      0.33%
clock-pin slew, at most     not run    not run    54.6 ps
port-register spread        not run    not run    -7.7 to +8.8 ps
router violations           0          0          0
cells placed                26,952     27,298     27,318
hold buffers                not run    not run    2,495
utilization                 52%        not run    52.5%
==========================  =========  =========  =========

The denser straps cost 42 ps of setup. The worst path is now the
``gate_data[97]`` input, whose hold padding sits inside its port budget.

This scratch sign-off run left out lock, design, mutants and the project
checks, and failed ``sdc`` and ``structure`` only for configuration entries
(port budgets and two unread inputs), which are now in the tile's
configuration. Every figure through a memory rests on its typical-only view
and is an estimate.
