Top: falling-edge link capture, local scan chains, parallel CRC
================================================================

Runs 16 and 17 took the top from synthesis to global route after three
causes of the north-west block's congestion in run 15 had been read from
its clock-tree database.

Diagnosis
---------

Run 15's tree held 6,057 hold buffers (``hold*``, all BUFx2). With them
removed from a copy of ``4_cts.odb``, the hold paths at FF read::

    endpoints  worst (ps)  from -> to (pin)
      129       -91.1      u_phy -> u_link_rx (D)            link input register
      623       -58.3      u_link_rx -> u_link_fifo (D)      input register into the FIFO
      112       -87.0      u_link_rx -> u_link_fifo (SI)
      116       -70.4      u_link_core -> u_link_core (SI)
      155       -46.8      u_probe -> u_probe (SI)
      121       -39.5      u_xbar -> u_xbar (SI)
       95       -59.2      u_tile_sw -> u_xbar (D)

* The PHY launches ``rx_data`` 40 ps after its ``rx_clk`` pin, and the
  register's clock came through the scan clock mux and one buffer at
  119.7 ps at FF (fanout 129). Every bit needed about 90 ps of delay.
* The input register had been taken off the link tree to bring that clock
  early, so it now ran ahead of the FIFO, and the word's paths into the FIFO
  missed hold instead.
* The scan chains ran each band of distance from the scan ports in distance
  order, so neighbours in a chain sat on different leaves and gated
  branches: 94,124 um of shift wire, 1,448 hops over 20 um. Shift paths
  between leaves 60 to 85 ps apart made most of the other hold buffers.
* The clock tree builder had chosen clusters of 30 sinks within 50 um.

What changed
------------

* ``lim_link_rx`` captures ``rx_data`` and ``rx_valid`` on the falling edge
  of the link clock (``cc29564``), and the input register is back on the
  link tree. Scan swaps its DFFLQN to SDFL, and each chain puts the link's
  falling-edge flops right after its lockup latch.
* The CRC-32 after the register then has half a link period. Written as
  128 serial steps it synthesized to a chain 112 levels deep (Yosys,
  ``lim_link_rx`` alone, generic cells: 3,906 cells); from constant masks it
  is 15 levels deep with 1,980 cells. Run 16 still had the serial CRC, and
  its tree's setup repair stopped at -40.8 ps on ``u_link_rx/crc[19]``.
* Chains take one of 16 equal regions from recursive halving, nearest
  their head, and walk it nearest flop first, with 15 um added for a step
  onto another clock net (``0b0d561``): 15,684 um of shift wire, 59 hops
  over 20 um.
* Tree leaves: 16 sinks within 20 um.

Figures
-------

============================  ============  ============  ============
figure                        run 15        run 16        run 17
============================  ============  ============  ============
hold buffers after the tree   6,348         1,183         1,791
hold endpoints repaired       not read      823           957
setup after the tree (ps)     not read      -51.5         +52.1
NW block cells (um2)          2,175         1,965         1,913
NW block hold buffers (um2)   278.6         30.8          not read
global route overflow         330           28            27
global route wire (um)        847,421       768,054       719,100
============================  ============  ============  ============

Run 17's global route, timed one corner a session (``make top-timing
TOP_STAGE=5_1_grt``): setup has no failing endpoint among the top's own
paths and the PHY's, and two on tile inputs (-2.6 ps on
``u_link_core/cfg_data[52]`` to ``u_tile_ne``). Hold at FF misses by
-38.1 ps on 37 of the top's own endpoints (shift paths in stations 0 and
2) and by -60.4 ps on 444 tile-to-station endpoints. The spine's west half
is 73.5% full and its east half 62.4%.

Run 16 was taken into detailed routing in a scratch variant on 6 threads
and stopped in its first pass once run 17 had reached global route
(61,270 violations at 80% of the pass).

Detailed route of run 17 on 12 threads::

    pass 1   52,810      (run 15: 98,187)
    pass 2   36,263      (run 15: 83,073)
    pass 3   35,059      (run 15: 85,064)
    pass 4   25,053      (run 15: 72,987)
    pass 5   22,021

It was stopped in its sixth pass, falling too slowly to converge. Cell area per 10 x 10 um window of run 17's global-route
database shows where: ten windows in the north-west block's west half
(x 0 to 40 um, y 190 to 240 um) hold 76 to 88 um2 of cells, while the
block as a whole is 57% full. The west units were placed at the spine's
density of 0.85.

Leaf placement (not kept)
-------------------------

The worst tile-to-station hold path of run 17 ended on a leaf of the
register tree whose buffer stood 55 um from its registers (80.6 ps of wire,
242 ps of slew at FF): legalizing the tree had moved 42 of 156 leaf
buffers more than 40 um from their registers. A variant of run 17 put each
buffer that drives registers back at its registers' centre and legalized
it alone. Its global route (overflow 21) timed worse at FF: the top's own
hold -82.0 ps on 164 endpoints, tile-to-station -92.1 ps on 265, and the
registers of ``clk`` spread over 275.8 ps against 245.6. The change was
dropped; the cause of the spread at global route is not settled.
