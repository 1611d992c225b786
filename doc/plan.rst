tubuai-lim block plan
=====================

The block is the network solver of a power-electronics hardware-in-the-loop
simulator. Once per step it advances a circuit of up to 1,024 nodes and 1,024
branches by the latency insertion method (LIM). Four identical tiles hold a
quarter of the network each and do the arithmetic. The top holds the gather
crossbar that lets any lane read any bank, the link receive layer behind the
SerDes receive PHY, the step sequencer and the probe stream. The kit is ASAP7
and the core clock is 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C.

The port-level behaviour is given in the interface document (Interface,
all sections). This document gives the structure, the formats and the
budgets that the RTL, the reference model and the flow are built from.

Levels and names
----------------

=========================  =================  ============================================
level                      module             instances
=========================  =================  ============================================
tile, hardened once        ``lim_tile``       ``u_tile_nw``, ``u_tile_ne``, ``u_tile_sw``,
                                              ``u_tile_se`` (tile numbers 0 to 3)
top                        ``lim_top``
PHY, black box             ``serdes_rx_phy``  ``u_phy``
=========================  =================  ============================================

``LANES`` (lanes per tile) is a parameter of ``lim_tile`` with its default of
2 set in the RTL. It is never overridden at instantiation. Step cycles scale
as 1/LANES, so only LANES = 2 meets the 320-cycle step.

Units
-----

Tile (``lim_tile``):

* ``lim_lane`` (LANES copies): op decode, two gather ports, alignment delay
  lines for local reads, node accumulators, the held-close register, two
  multipliers, round and saturate, write-back.
* ``lim_mult``: 16 x 32 signed multiplier, radix-4 Booth, carry-save tree and
  final adder in three pipeline stages.
* ``lim_bank`` (8 copies): the 1R1W memory wrapper with its read mux (serve,
  local and probe addresses) and write mux (lane and configuration).
* ``lim_sched`` (one per half): schedule memory and op fetch.
* ``lim_tile_cfg``: configuration writes into the 12 memories.
* ``lim_gate``: 128 staged and 128 active gate bits.
* Wrappers ``lim_ram_64x64_1r1w``, ``lim_ram_128x64``, ``lim_ram_256x32`` and
  ``lim_clock_gate``.

Top (``lim_top``):

* ``lim_xbar``: 16 request and 16 serve ports, conflict detection, spread
  along the spine by tile.
* ``lim_link_rx`` (``rx_clk``): input register, frame alignment, CRC-32 check,
  FIFO write side.
* ``lim_link_fifo``: asynchronous FIFO of 8 words of 131 bits with Gray
  pointers.
* ``lim_link_core``: four-word frame buffer, packet decode, configuration
  engine, gate loader and PHY register bridge.
* ``lim_seq``: step sequencer and status.
* ``lim_probe``: 16 probe slots, probe reads and the probe stream.
* ``lim_reset``: reset synchronizers.
* ``lim_sync``, ``lim_clock_gate``, ``lim_clock_mux``.

Memories
--------

All 48 memories are kit macros behind wrappers. Each tile holds:

==============  ======================  =====  ==========================================
use             macro                   count  contents
==============  ======================  =====  ==========================================
node banks      ``fakeregfile_64x64``   4      one node a word: V, alpha, beta
branch banks    ``fakeregfile_64x64``   4      one branch a word: I, E
coefficients    ``fakeram7_128x64``     2      one branch a word: gamma0, delta0, gamma1, delta1
op schedule     ``fakeram7_256x32``     2      one 32-bit op a slot
==============  ======================  =====  ==========================================

A tile holds 256 nodes and 256 branches in two halves. Half h (h = 0, 1) is
node banks 2h and 2h+1, branch banks 2h and 2h+1, coefficient memory h and
schedule memory h. Its 128 nodes and 128 branches have a 7-bit local index
{bank[0], word[5:0]}. A global node or branch address is
{tile[1:0], bank[1:0], word[5:0]}.

Memory words:

==================  =========================================================
memory              bits
==================  =========================================================
node bank           [23:0] V, [39:24] alpha, [55:40] beta, [63:56] unused
branch bank         [23:0] I, [47:24] E, [63:48] unused
coefficient         [15:0] gamma0, [31:16] delta0, [47:32] gamma1, [63:48] delta1
schedule            [31:0] op; branch ops at addresses 0 to 127, node ops at 128 to 255
==================  =========================================================

The coefficient address is the local branch index. Lane write-back writes
bits [23:0] alone through the 1R1W write mask, so alpha, beta and E keep
their values. The project writes its own simulation models of all three
macros, since the kit's ``fakeregfile_64x64`` model has the wrong ports,
``fakeram7_128x64`` ships an empty stub and ``fakeram7_256x32`` ORs each write
into the old word. The kit's Liberty views of these macros are typical only,
so every timing figure through them is an estimate and carries a 10% derate.

Arithmetic
----------

State (V, I, E) is 24-bit two's complement. Coefficients are 16-bit signed
Q2.14. Products are kept whole and summed, then the sum is shifted right by
14 with round half up and saturated to 24 bits::

    r = (sum + 2**13) >> 14          # arithmetic shift
    result = min(max(r, -2**23), 2**23 - 1)

Branch op, for branch b from node f to node t::

    d  = V[f] - V[t] + E[b]          # 26 bits, a missing end reads 0
    I' = sat(round(gamma * I[b] + delta * d))

(gamma, delta) is pair 1 when the branch is a switch branch whose gate bit is
set, else pair 0. The gate bit of the branch in word w of branch bank 0 or 2
of tile T is bit {bank[1], w} of that tile's 128 active gate bits. Branches in
banks 1 and 3 always use pair 0. This holds whatever LANES is, so there are
128 switch branches a tile and 512 in all.

Node op, for node n::

    SumI = sum over the incident branches of (+I' where n is ``from``, -I' where n is ``to``)
    V'   = sat(round(alpha * V[n] - beta * SumI))

SumI is the net current leaving the node and is kept at 32 bits. It cannot
overflow. A port gathers at most 128 branch ends in a phase, so
\|SumI\| <= 128 * 2**23 = 2**30. A one-node LC tank with these signs
oscillates with bounded amplitude, and with the opposite sign it grows.

Each lane has two multipliers, shared by the phases. A branch op uses them
for gamma * I and delta * d, and a node close for alpha * V and beta * SumI.
The 16-bit coefficient is the Booth-coded operand, so each multiplier has 8
partial products whatever the 32-bit operand holds.

Op formats
----------

One 32-bit op per lane per slot.

Branch op (branch phase):

========  ===================================================
bits      field
========  ===================================================
[31:30]   zero
[29]      valid (clear: the slot does nothing)
[28:22]   local branch index
[21]      ``from`` valid (clear: the end is ground, reads 0)
[20:11]   ``from`` global node address
[10]      ``to`` valid
[9:0]     ``to`` global node address
========  ===================================================

Node op (node phase): two gathers, gather j (0, 1) in bits [13j+12:13j],
bits [31:26] zero.

=========  ==================================================================
bits       field
=========  ==================================================================
[12]       valid: the gather reads a branch current (clear: it adds 0)
[11]       sign: 1 subtracts the current (the node is the branch's ``to``)
[10]       last: this gather closes the port's current node
[9:0]      global branch address
=========  ==================================================================

Gather port j of lane k accumulates the nodes of node bank 2k+j in word
order, so a node op carries no node index. Each port has a node counter that
starts at word 0 at capture and moves on at each close. A node with no
branches still takes one gather (valid clear, last set). With LANES = 1 the
single lane runs half 0's schedule and then half 1's, with the same op
format. Each port's node counter starts again at word 0 for half 1, and a sum
left open at the end of half 0 goes into that port's first close of half 1.
A port closes at most 64 nodes in a half.

Held close
----------

A lane has two multipliers, so it finishes one node close a cycle. When both
ports close in one slot, the close of port 1 waits in a one-entry held-close
register, with its sum and its node's V, alpha and beta. In each node slot
the lane finishes the held close first, else the close of port 0, else that
of port 1, and holds one left over. The cycle after the last node slot is a
flush cycle that finishes a held close. A close that finds the register full
and is not finished in its slot is dropped, its node keeps its old V, and the
tile reports a schedule error. The hardware never stalls.

The schedule fits when the backlog never exceeds one. With c(s) closes in
slot s, b(-1) = 0 and b(s) = max(0, b(s-1) + c(s) - 1), the rule is
b(s-1) + c(s) - 1 <= 1 in every slot. A ring of 1,024 nodes, where both ports
close in every odd slot, fits. Other circuits fit when the host orders each
port's nodes and pads its gathers so that the rule holds, and not every
circuit with at most 128 branch ends a bank can.

Schedule and step
-----------------

Ops are compiled by the host. Branch phase: lane k, slot s runs op s of
schedule memory k, one branch a slot, so 128 slots hold a half's 128
branches. Node phase: lane k runs op 128+s. Full capacity is 128 branch
slots and 128 node slots in every lane, the schedule memory's depth, and it
holds 1,024 branches and 1,024 nodes with up to 2,048 branch ends, any node
degree, as long as every node bank has at most 128 branch ends and the node
phase meets the rule of Held close. The host
balances branch ends over the banks.

The schedule is bank-conflict-free by construction. In each slot every bank
read port is addressed at most once. The crossbar serves the lowest-numbered
request port when two requests meet one bank in one cycle, returns zero to
the others and sets the conflict status. It never stalls.

Crossbar request port p = 4 * tile + 2 * lane + j. Serve port q = 4 * tile +
bank, where bank is a node bank in the branch phase and a branch bank in the
node phase. In the branch phase j = 0 gathers the ``from`` end and j = 1 the
``to`` end.

Step sequence
~~~~~~~~~~~~~

A step starts on ``step_trigger`` when the solver is enabled and idle. Cycle
numbers count from the capture edge C, which is the edge after the one that
samples the trigger. NB and NN are the working phase lengths (0 to 128).

=============================  ========================================  ====================
phase                          cycles from C                             length
=============================  ========================================  ====================
capture and start              0 to 3                                    4
branch slots                   4 to 4+NB-1                               NB
branch drain                                                             16
node slots and flush           4+NB+16 to 4+NB+16+NN                     NN + 1
node drain                                                               16
probe reads                                                              16
probe tail                                                               4
=============================  ========================================  ====================

The tail is 4 cycles because a probe read passes the tile's port register
and the bank before its data reaches the top. The first probe word is on
``probe_data`` after edge C + NB + NN + 49 and ``status_busy`` is low after
edge C + NB + NN + 57, in every step at the same edges, because every phase
length is fixed by configuration, not by data. A count of cycles runs to the
edge that samples the output: from C to the first probe word is NB + NN + 50
cycles (306 at full capacity, against 360), and from the trigger edge C - 1
to ``status_busy`` low is NB + NN + 59 (315 at full capacity, against 320).
The testbench counts the same way.

At capture the staged gate vector is copied into the active gate registers
of all tiles, and the staged control values (phase lengths and probe slots)
into their working registers, so a control packet never changes a running
step. A trigger while busy is ignored and sets the overrun status. A trigger
while the solver is disabled is ignored and sets no status.

Lane latency
~~~~~~~~~~~~

The 16-cycle drains cover the lane pipeline. The first bank read of a phase
must fall after the last write-back of the phase before it. With an issue to
write-back latency Lw and an issue to bank read latency Lr, the rule is
Lw < 17 + Lr, measured in cycles from the sequencer's issue register. The
lane pipeline below gives Lw = 16 and Lr = 6, which leaves 6 cycles.

=====  ======================================================================
edge   register (branch op)
=====  ======================================================================
0      tile port register of ``seq_issue`` and ``seq_slot``
1      schedule memory address latch
2      op register
3      gather address register (cycle 0 of the gather path), local read
       addresses start down their delay lines
10     gather data register (cycle 7 of the gather path)
11     difference register (d) and aligned I, E, coefficients
12-14  multiplier stages
15     round and saturate register
16     write-back address latch of the branch bank
=====  ======================================================================

Node ops follow the same edges: the accumulator and the close decision are at
edge 11, the node bank's local read of V, alpha and beta is timed to arrive
with the close, and the held-close register sits beside the multiplier input.

Gather path
~~~~~~~~~~~

The round trip from a lane's address register to the data in the lane's
gather register is 7 cycles on every pair of ports, against 12.

=====  ==================================================  ===========================
cycle  register                                            place
=====  ==================================================  ===========================
0      lane gather address register                        tile, next to its port
1      crossbar request input register                     top, spine, source tile
2      crossbar request output register (16:1 per bank)    top, spine, destination tile
3      SRAM read address latch, through the bank read mux  tile
4      serve data register                                 tile
5      crossbar response input register                    top, spine, bank's tile
6      crossbar response output register (16:1 per lane)   top, spine, requesting tile
7      lane gather data register                           tile
=====  ==================================================  ===========================

Cycles 1 to 2 and 5 to 6 are the crossbar's single register-to-register
cycle and carry the long spine wires. Five spare cycles remain for register
stations, always the same number on every path.

Link receive layer
------------------

The PHY delivers 128-bit words with ``rx_valid`` on ``rx_clk`` (312.5 MHz),
launched 40 to 120 ps after that clock. A frame is a header word, zero to
four payload words and a trailer word. The link has no flow control.

The input register captures ``rx_data`` and ``rx_valid`` on the falling edge
of ``rx_clk``, in the middle of the data eye. The earliest launch comes
before any clock tree can reach a register 20 um past the keep-out, so a
rising-edge capture needs a hold buffer chain on every bit (1,106 buffers in
run 15). The falling edge leaves half a period for hold and for setup, and
the CRC after the register is computed as parallel XOR terms to fit that
half period.

Frame words
~~~~~~~~~~~

=========  ================  =====================================================
word       bits              field
=========  ================  =====================================================
header     [127:120]         8'hA5
           [119:116]         kind: 1 gate vector, 2 memory write, 3 control, 4 PHY register
           [115:113]         payload word count, 0 to 4
           [111:0]           kind fields, below
payload    [127:0]           kind data
trailer    [127:120]         8'h5A
           [119:32]          zero
           [31:0]            CRC-32 of the header and payload words
=========  ================  =====================================================

The CRC is the IEEE 802.3 CRC-32 (as zlib's crc32) over the bytes of the
header and payload words in order, each word sent as 16 bytes with bits
[7:0] first.

Header kind fields:

=============  ==========  =====================================================
kind           bits        field
=============  ==========  =====================================================
gate vector    (none)      payload word t is tile t's 128 gate bits; count 4
memory write   [111:110]   tile
               [109:106]   memory: 0-3 node bank, 4-7 branch bank, 8-9 coefficient
                           memory, 10-11 schedule memory
               [105:98]    first address
               [97:94]     number of 64-bit words, 1 to 8; payload word w holds
                           word 2w in [63:0] and 2w+1 in [127:64]; count =
                           ceil(words / 2)
control        [111]       enable
               [110:102]   branch slots NB (0 to 128)
               [101:93]    node slots NN (0 to 128)
               [92:85]     status clear mask, one bit per sticky status
                           (bit order of ``status_*`` in the interface document)
                           ; payload holds 16 probe slots of 12 bits, slot i in
                           payload word i/10 at bits [12(i mod 10)+11 : 12(i mod 10)];
                           count 2
PHY register   [111]       write
               [110:103]   register address
               [102:87]    write data; count 0
=============  ==========  =====================================================

A probe slot is {valid, kind, address[9:0]}, kind 0 for a node voltage and 1
for a branch current, with a global address.

Front end
~~~~~~~~~

The front end runs on ``rx_clk``. It hunts for a header (mark 8'hA5 and a
count of at most 4) and ignores other words while hunting. It writes the
header and the counted payload words into the FIFO, then checks the next word
as the trailer: mark 8'h5A and a matching CRC make a good trailer, anything
else a bad one. Either trailer ends the frame. Cycles without ``rx_valid``
are skipped.

FIFO words are 131 bits: [127:0] the link word and [130:128] a tag
(3'b000 payload, 3'b001 header, 3'b010 good trailer, 3'b011 bad trailer,
3'b111 bad trailer after an overflow).

When the FIFO is full and a word must be written, the front end drops the
rest of the frame and writes a bad trailer with the overflow tag as soon as
there is room, before it takes another header.

Core side
~~~~~~~~~

The core side reads one FIFO word a cycle whenever the FIFO is not empty. It
never waits. It collects a header and its payload in the four-word frame
buffer and acts only on a good trailer. A bad trailer drops the frame and sets
the frame error status, and the overflow tag also sets the FIFO overflow
status. A header that arrives while a frame is being collected discards the
partial frame and sets the frame error status. Payload and trailer words
outside a frame are dropped without a status, since they only follow a reset.
A good trailer whose header has an unknown kind or a count that does not match
its kind also sets the frame error status.

A good frame is executed from the cycle after its trailer:

* gate vector: all four tiles' staged gate registers load in one cycle, so a
  capture sees either the whole old vector or the whole new one;
* memory write: one 64-bit configuration write a cycle to the addressed tile;
* control: the enable and the status clear take effect at once, the phase
  lengths and probe slots are staged for the next capture;
* PHY register access: the register request starts.

Memory writes and PHY register accesses are taken only while the solver is
disabled and the sequencer idle, and a PHY access only while no other is open
(from its request until the acknowledge falls). Otherwise the packet is
dropped and sets the dropped-write status. A memory write takes at most 8
cycles, and the next trailer can follow no sooner than two link words (7.2
cycles) later. The engine reads payload word w in cycles 2w+1 and 2w+2, and
the next frame's payload word w cannot land before 3.6 (w + 2) cycles, so the
frame buffer is never overwritten while it is read.

PHY register bridge
~~~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake. The bridge sets
``reg_addr``, ``reg_wdata`` and ``reg_write``, then raises ``reg_req`` a cycle
later. The acknowledge is synchronized into ``clk``. On its rise a read
captures ``reg_rdata`` and the bridge lowers ``reg_req``. The access stays
open until the synchronized acknowledge falls, and address and data are held
until then. A read word is held in a one-word buffer and sent on the probe
stream in the first cycle that carries no probe word, so probe timing never
moves.

The bridge is reset only by the PHY's reset (``link_rst_n`` through its own
synchronizer into ``clk``). A core reset does not withdraw a request, since
the PHY may complete one that it has latched at any later time. The access
runs to the end of its handshake, its read word is discarded, and the bridge
takes no new access before the acknowledge has fallen.

Resets
------

Two reset ports, ``rst_n`` (core domain) and ``link_rst_n`` (link front end
and PHY), are active low and may be asserted at any time. The PHY losing lock
acts on the front end like ``link_rst_n``. The lock is qualified in one place:
``rx_locked`` passes a two-flop synchronizer into the link clock, and one
register (``lock_lost``) sets after 4 edges in a row that see it low and
clears at the first edge that sees it high. Both domains take that register,
so a shorter dip resets neither and a longer one resets both. Every flop of
the block but the synchronizers themselves is reset synchronously, because
ASAP7's scan flops have no asynchronous reset. Each domain has two-flop
synchronizers of each reset (``lim_reset``), and a domain is in reset from the
second of its clock edges after a reset port falls until the second edge after
it rises. A link reset also sets ``lock_lost``, so the link domain leaves it
one edge later, at the first edge after that which sees the PHY locked. Datapath registers have no reset. The tiles receive a pipelined
copy of the core reset on their ``rst_n`` pin. The probe logic, at the east
end of the spine, takes the core reset through one more register beside it
and so enters and leaves reset one cycle after the rest of the core domain,
with its outputs low. Each crossbar station does the same through a register
of its own (``g_station[t].u_reset_stage``): in run 59 the core reset's path
from the synchronizer in the north-west to the stations' registers missed
setup at SS by up to 130.9 ps on 75 endpoints. A station so leaves reset one
cycle after the rest of the core domain and one cycle before its tile's
lanes, whose reset comes through two registers at the top.

The FIFO pointers are cleared by a handshake that only the core side starts,
so the two sides never disagree on a clear. Every signal that moves a pointer
comes from flops of that pointer's clock, reset only synchronously, so a reset
arriving at any time cannot change a pointer in its setup window.

* While the core side sees either reset (through synchronizers clocked by
  ``clk``), it raises a clear request and stops reading.
* The write side sees the request through its own synchronizer, stops
  writing, clears its pointer and answers a cycle later with an acknowledge.
* The core side clears its pointer on the acknowledge and drops the request a
  cycle later, once no reset is seen.
* The write side writes again only after the request and its own acknowledge
  have fallen, and the core side reads again only after the acknowledge has
  fallen.
* The front end also writes only while it sees neither reset, through
  two-flop synchronizers of the link reset and of ``rst_n`` clocked by
  ``rx_clk``.

``status_link_up`` rises only once the core side has seen the acknowledge
fall, so that a host may send as soon as it sees the status. Taken from the
link reset alone, the status rose four to five ``rx_clk`` cycles before the
front end took words, and a frame sent on it was dropped whole.

Words in the FIFO at a reset of either domain are discarded. At power-up both
resets are held, so the handshake gives both pointers a known value, which a
four-state simulation also sees.

Outcome of each reset alone:

=====================  =====================================================================
reset                  outcome
=====================  =====================================================================
core (``rst_n``)       Solver disabled, phase lengths and probe slots cleared, sticky statuses
                       clear, sequencer idle, tiles' pipelines and gate bits cleared, decoder
                       hunting for a header. An open PHY access runs to the end of its
                       handshake and its read word is discarded.
                       A step in progress is cut and may leave memories partly updated, as may
                       a memory write in its 8 cycles. SRAM contents are otherwise kept. The
                       front end drops link words while it sees the core reset and restarts at
                       the next header after it ends. FIFO words are discarded by the clear.
link (``link_rst_n``)  PHY and front end in reset, ``status_link_up`` low. The core side
                       discards FIFO words and drops a partial frame without a status. A
                       running step, the configuration and the statuses are unchanged. An open
                       PHY access is lost, and ``reg_req`` falls while the PHY is in reset.
lock loss              As a link reset, except that the PHY itself is not reset and an open PHY
                       access completes. Only ``rx_locked`` low at 4 ``rx_clk`` edges in a row
                       counts.
=====================  =====================================================================

After either reset, no frame is executed twice or in part. A frame whose
header reaches the front end before it sees the resets end is dropped whole.
The design assumes that ``rx_clk`` keeps running while the PHY is unlocked or
in reset, which the PHY sheet does not state. Should it stop, the core side
reads nothing until it runs again and the clear has finished.

Probe stream
------------

The probe phase reads 16 probe slots, one a cycle, through each tile's probe
read port and sends 8 words on ``probe_data``, one for each pair of slots. An
invalid slot reads 0. A PHY register read word is sent in a cycle without a
probe word.

=============  ==========  ========================================================
word           bits        field
=============  ==========  ========================================================
probe pair     [63:60]     4'h1
               [59:56]     pair index i (0 to 7)
               [55:48]     step number, modulo 256, counting from 0 after core reset
               [47:24]     value of slot 2i+1
               [23:0]      value of slot 2i
PHY read       [63:60]     4'h2
               [59:52]     register address
               [51:16]     zero
               [15:0]      read data
=============  ==========  ========================================================

Scan and clock gating
---------------------

Scan flops replace every flop but the synchronizers' after synthesis. Each
tile has 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``) and the top 16
through its own flops. The chains are stitched by the project's own script,
since the flow's scan insertion does not handle ASAP7. ASAP7's scan flop has
only QN, so chains invert between flops. Each top chain is registered once
beside its ``scan_in`` port before it enters its tile, and ends with a few
top flops near its ``scan_out`` port, so that no scan path crosses the die
within a functional cycle. In ``shift`` mode the link front
end is clocked by ``clk`` through the scan clock mux ``lim_clock_mux``,
selected by ``scan_mode``, so every flop shifts at 200 MHz. Clock gates
(``lim_clock_gate``, the kit's ICG) take ``scan_en`` on their test enable.
The lanes and the delay lines are gated off outside a step, the frame buffer
and staged registers are gated by their load enables. The RTL instantiates
the smallest gate (``ICGx1``); in the top's tree stage a gate whose
registers come late is resized up to ``ICGx5`` until its gated clock's slew
is within the 60 ps clock slew bar (``clock_repair.tcl``), and the clock
tree builder's dummy loads go beside their drivers when the leaf buffers
move to their registers (``clock_leaves.tcl``).

Floorplan
---------

Derived from the first synthesis, then fixed by the floorplan scripts and
held by the floorplan check.

* Tile: the eight banks stand in two columns along the west and east edges,
  pins facing inward (west column MY), each lane beside its own banks. The
  coefficient and schedule memories sit along the far edge from the spine,
  the lanes fill the middle and the port registers line the spine edge.
  Every signal pin is on the spine edge, gather and serve groups in the
  middle third, the clock at the centre. Tiles route M1 to M5 with power pins
  on M5.
* Die: four tile instances from one abstract, north tiles R0 with their spine
  edge facing south, south tiles MX, and the west tiles mirrored about y
  besides (MY in the north, R180 in the south; see Spine cut budget), with a
  10 um channel between west and
  east tiles and a 10 um spine. The PHY sits against the west edge, centred on
  the spine, with 8 um free of cells around it and no signal over it. The
  crossbar stations are spread along each tile's half of the spine. The top
  routes up to M7. M8 and M9 carry only power: a VDD/VSS mesh fed from a bump
  array, and VDDA on its own straps over the PHY, fed by its four bumps.
* Bumps: 16 um pads on a 40 um grid from (20, 20) um, VDD and VSS
  alternating as a checkerboard, none over the PHY. The four VDDA pads stand
  in a column over the PHY's centre line, a quarter of its height apart. Each
  pad feeds its net's M9 straps beneath it.

Port groups and the crossbar stations follow the placement by
bandwidth-weighted wire length of "TAP-2.5D: A Thermally-Aware Chiplet
Placement Methodology for 2.5D Systems" (section on routing optimization):
the widest links get the shortest paths, pins are grouped by edge, and a link
too long for one cycle is cut by a register station, as that paper's
gas-station links are, always at the same cost on every path.

The sizes are derived from the first synthesis in the section on sizes.

Sizes
~~~~~

The first synthesis (hierarchical, LVT first, flow run of the tile and top
configurations) gave these counts, before scan, the clock tree and repair:

=========  ==========  =========  ===========  ================
level      planned     ceiling    synthesized  cell area (um2)
=========  ==========  =========  ===========  ================
tile       22,000      44,000     23,522       3,191
top        17,000      34,000     23,245       about 3,300
=========  ==========  =========  ===========  ================

LANES stays at 2, the only value that meets the 320-cycle step. The tile is
7% over its estimate and the top 37% over, almost all of it in the crossbar
(11,516 cells), whose two 16:1 selects of 16 ports were underestimated. We
take 24,000 a tile and 24,000 at the top as the planned sizes from here,
both well inside the ceilings. Nothing was padded or cut to reach them.

Tile macros are 8 x 8.36 x 28 + 2 x 16.72 x 21.6 + 2 x 8.36 x 42 = 3,297 um2.
The tile is sized from its first synthesis:

* cells 3,360 um2 plus 15% for scan, tree and repair, 3,864 um2 (scan alone
  is 3,422 x (0.3645 - 0.2916) = 250 um2);
* taps and end caps 68 um2;
* core at 53%: (3,864 + 68 + 3,297) / 0.53 = 13,640 um2;
* height set by a column of four banks, 4 x 28 um with each bank on the M4
  pitch and a band of rows above, 115.83 um (429 rows);
* width 13,640 / 115.83 = 117.6 um, rounded to 117.612 um (2,178 sites).

With 1.08 um around the core the tile is 119.772 x 117.99 um. The placed
tile measured 50.1% (3,453 um2 of cells, 68 of taps and 3,297 of macros over
a 13,623 um2 core), and the growth of routing should bring it near 53%.

The die is 58 um for the PHY with its keep-out, two tiles and a 10 um channel
across, and two tiles and a 10 um spine up, with a margin of 2.16 um at each
edge. That is about 312 x 250 um, 1.25:1.

IR drop
~~~~~~~

The 2% budget is split 0.5% to the tile and 1.5% to the top, since their
drops add. Each SRAM draws 1.5 mW. The PHY draws 15 mA from VDDA and 5 mA
from VDD.

Spine cut budget
~~~~~~~~~~~~~~~~

The crossbar's buses are a broadcast: every station reads all sixteen
requests and all sixteen responses, so the spine between the west and east
stations carries about 560 bus bits both ways whatever the station layout.
We count the nets that cross each cut in the global route
(``flow/budget/cut_budget.py``, on the route guides of ``5_1_grt.odb``,
buffers followed through to the nets they re-drive) against the tracks of
each horizontal layer that the supply straps leave free, after the route's
layer adjustments. From the global route of run 24:

==============================  =======  ==========================================
cut                             nets     by bus
==============================  =======  ==========================================
worst spine cut, x = 177 um     511      199 response bus, 195 crossbar logic,
                                         65 request bus, 27 clock, 16 response
                                         selects, 9 other
channel crossing, x = 183 um    601      254 response bus, 224 crossbar logic,
                                         64 request bus, 41 response selects,
                                         18 other
link logic above the PHY,       564      414 gate vector, 45 probe,
x = 58 um, y 178 to 246 um               43 configuration, 62 other
==============================  =======  ==========================================

Crossbar logic is the stations' own select and compare nets, with a median
span of 6.5 um. Free horizontal tracks across the worst spine cut are 102 on
M2, 135 on M4 and 123 on M6 in the spine, and 98 and 102 on M6 in the 8 um
band over each tile edge, 560 in all. The rest of the nets run on M6 over
the tiles, where 1,361 tracks a tile are free, and reach it on M7, since the
tile owns M1 to M5. M7 is the limit. Across each tile edge beside the spine
the route used 255 to 301 M7 tracks in every 20 um of x from 120 to 200 um,
against 274 free, and the detailed router's last markers stand exactly
there (runs 17 to 24). The link logic's edge has room to spare (534 of 842
M6 tracks).

What the budget led to, and what it shows after (record
``runs/20-spine-band.rst`` and ``runs/21-band-release.rst``):

* The tile leaves its M5 to the top within 20 um of its spine edge (the
  spine band), so that the climbs onto the M6 over the tiles have M5 as
  well as M7. On the global route of run 33 (``make signoff`` at
  ``a3c106e``) the M7 across the tile edges still reads 250 to 322 guides
  against 274 free tracks in every 20 um from x = 120 to 200 um: the router
  keeps climbing on M7 and uses the band's M5 for other wires. The detailed
  route's markers on M7 and V6 fell by about nine tenths (runs 24 and 31b).
* The spine itself is over its tracks on every layer at the worst cut in
  run 33: 131 guides on 102 free M2 tracks, 143 on 135 of M4 and 127 on
  123 of M6, with 247 of the 527 crossing nets the stations' own logic. The
  crossbar fills the 10 um strip at about 77%, and a strip of logic that
  thin sends nearly all its local wiring along its length. The markers that
  remain stand there, on M6 and below.
* The top's M6 straps within 8 um of the spine over the tiles (seven straps
  and their 1,329 V5 and V6 vias) taken out in a trial on run 33's clock
  tree gave the bands 37 more M6 tracks across the worst cut, and the
  global route's overflow fell from 790 to 699; the record gives its
  detailed route.

* The markers of run 33 stand where the west tiles' gate vector pins meet
  the channel crossing. With the west tiles mirrored about y (MY and R180,
  a trial, run 35) those pins face the link logic instead, and the markers
  after ten passes fell from 678 to 148. The mirror departs from the tile
  orientations of this plan, and its review (design review, section Review
  of the west tile mirror) asks for flat timing in the mirrored placements
  before it is taken. On run 35's route the sequencer and configuration
  ports of every tile lost 120 to 360 ps, so it was not taken as it stood.

* The sequencer, configuration and gate load registers broadcast to all
  four tiles, and with the mirror all four tiles' sequencer and
  configuration pins stand beside the channel crossing. Those registers,
  with the inverters and buffers between them and the pins, are now left to
  the main placement instead of being held in the north-west block
  (``west_units.tcl``), so they move towards the tiles. With both changes
  (run 40) the global route needed 1,169,960 of demand against 1,300,456 in
  run 38 and ended with an overflow of 928 against 2,240, and every tile
  port group had positive setup slack at SS on the global route's
  parasitics (the configuration ports +52.8 to +120.1 ps, against -49 ps
  at the NE tile in run 38). The same free registers in the plan's
  orientation (run 41) gave 1,499,111 and 5,084. The mirror is taken from
  run 40 on; the record is ``runs/23-west-mirror-broadcast.rst``.

What is left after that is demand in the spine, not room above it: a
crossbar whose stations hold less logic in the spine, or a spine wider than
the specification's 10 um. Neither is tried.

Budgets
-------

* SLVT at most 35% of cells: LVT first, then RVT, then SLVT.
* Cells: tile 22,000 planned (ceiling 44,000), top 17,000 (ceiling 34,000).
* Tile port budgets: each tile port has an input or output delay in the
  tile's SDC, and the top's share of every crossing path must fit what is
  left in all four placements. Flat timing over both levels is the check.
