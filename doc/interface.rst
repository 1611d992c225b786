tubuai-lim interface
====================

This document gives what is seen at the ports of ``lim_top``, ``lim_tile``
and ``serdes_rx_phy``. Formats of link words, ops, memory words and probe
words are in the block plan (Frame words, Op formats, Memories, Probe
stream). All signals are active high unless the name ends in ``_n``. An edge
is a rising edge of ``clk`` unless another clock is named.

Top ports
---------

============================  =====  ======  ======  =================================================
port                          dir    width   edge    description
============================  =====  ======  ======  =================================================
``clk``                       in     1       north   core clock, 888.8 ps (``func``), 5 ns (``shift``)
``rst_n``                     in     1       north   core reset, any time, synchronized
``link_rst_n``                in     1       north   link front end and PHY reset, any time
``step_trigger``              in     1       north   starts a step; sampled every edge
``status_busy``               out    1       north   a step runs, capture to last probe word
``status_link_up``            out    1       north   link ready: out of reset, PHY locked, FIFO clear
``status_conflict``           out    1       north   sticky: two gathers met one bank in one cycle
``status_sched_error`` out           1       north   sticky: a node close was dropped
``status_overrun``            out    1       north   sticky: trigger while busy
``status_frame_error`` out           1       north   sticky: a frame was dropped
``status_fifo_overflow`` out         1       north   sticky: the FIFO overflowed
``status_dropped_write`` out         1       north   sticky: a memory write or PHY access was dropped
``probe_valid``               out    1       east    ``probe_data`` holds a word this cycle
``probe_data``                out    64      east    probe or PHY read word
``scan_en``                   in     1       north   scan shift enable
``scan_mode``                 in     1       north   test mode: clocks every flop from ``clk``
``scan_in``                   in     16      north   chain inputs
``scan_out``                  out    16      north   chain outputs
``link_rx_p``                 in     1       west    serial input, analog, to the PHY
``link_rx_n``                 in     1       west    serial input, analog, to the PHY
============================  =====  ======  ======  =================================================

``rst_n`` must be held low for at least 24 ``clk`` cycles, so that the FIFO's
read side can discard up to 15 words and the tiles' reset pipeline can act,
and ``link_rst_n`` for at least 4 ``rx_clk`` cycles. A lock loss counts as a
link reset only when ``rx_locked`` is seen low at 4 ``rx_clk`` edges in a row,
after a two-flop synchronizer. A shorter dip resets neither domain.

The sticky statuses are in this bit order for the control packet's clear
mask: 0 conflict, 1 schedule error, 2 overrun, 3 frame error, 4 FIFO
overflow, 5 dropped write. Bits 6 and 7 are unused. Supplies are ``VDD``,
``VSS`` (bumps on M9) and ``VDDA`` (four bumps over the PHY).

Timing at the top ports in mode ``func``: ``step_trigger`` has an input delay
of 50% of the period, ``status_*`` an output delay of 50%, and ``probe_*`` an
output delay of 40%. Every output comes from a register.

Step control
~~~~~~~~~~~~

A trigger is the value of ``step_trigger`` at an edge T. When the solver is
enabled, the sequencer idle and the core out of reset, it starts a step whose
capture edge is C = T + 1. ``status_busy`` is 1 from after edge C until the
edge after the step's last probe word. A trigger held high for several edges
starts one step and counts as an overrun at each later edge while busy.

==================================  =============================================
case                                outcome
==================================  =============================================
trigger while busy                  ignored, ``status_overrun`` set
trigger while disabled              ignored, no status
trigger in core reset               ignored
trigger at the edge busy falls      starts the next step (the sequencer is idle)
==================================  =============================================

Status clear and set in one cycle: the set wins.

Probe stream
~~~~~~~~~~~~

``probe_valid`` is 1 for exactly one edge per word. A step sends 8 probe
words on 8 consecutive edges, the first at the same number of cycles after C
in every step. ``probe_data`` is held at its last value otherwise. A PHY read
word goes out in the first edge with no probe word.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  =============================================================
case                                                outcome
==================================================  =============================================================
two gathers on one bank in one cycle                lowest-numbered request port served, zero to the others,
                                                    ``status_conflict`` set, no stall
a second close held while one is held               the later close dropped, its node keeps V,
                                                    ``status_sched_error`` set, no stall
gate frame and capture in one cycle                 the capture takes the whole old vector, the new one waits
                                                    for the next capture
gate frame during a step                            staged for the next capture
memory write during a step or while enabled         dropped, ``status_dropped_write`` set
control packet during a step                        enable and status clear at once, the rest at the next capture
PHY access during a step, while enabled, or while   dropped, ``status_dropped_write`` set
another access is open
PHY read answered during a step                     held, sent in the first cycle with no probe word
bad CRC, bad mark, wrong count or unknown kind      frame dropped, ``status_frame_error`` set
header while a frame is collected                   partial frame dropped, ``status_frame_error`` set
FIFO full                                           rest of the frame dropped, ``status_fifo_overflow`` and
                                                    ``status_frame_error`` set
core reset, link reset or lock loss mid-frame       the frame dropped whole, no status (block plan, Resets)
``rx_locked`` low at fewer than 4 ``rx_clk`` edges  no reset, the words that the PHY delivers are taken
core reset while a PHY access is open               ``reg_req`` stays high until ``reg_ack`` rises, the access
                                                    completes at the PHY, a read word is not sent, no status
link reset while a PHY access is open               ``reg_req`` falls while the PHY is in reset, the access is
                                                    lost, no status
first link word after a reset ends                  taken if the front end already sees the reset ended,
                                                    else its whole frame is dropped
link word launched after ``status_link_up`` rises   taken
first trigger after the core reset ends             ignored, the solver is disabled
==================================================  =============================================================

Tile ports
----------

Every signal pin is on the tile's spine edge. Inputs marked *reg* go straight
into a port register, outputs come from registers.

======================  =====  =====  ====  ===============================================================
port                    dir    width  kind  description
======================  =====  =====  ====  ===============================================================
``clk``                 in     1            core clock
``rst_n``               in     1      reg   synchronous reset from the top's pipelined copy. A transfer
                                            sampled at the first edge that samples ``rst_n`` high is ignored.
``seq_start``           in     1      reg   capture: active gates take the staged ones, lane state clears
``seq_issue``           in     1      reg   a slot issues this cycle
``seq_phase``           in     1      reg   0 branch phase, 1 node phase, held between phases
``seq_slot``            in     8      reg   slot number in the phase (LANES = 2 uses 0 to 127)
``seq_flush``           in     1      reg   node phase flush cycle: finish a held close
``gth_req_valid``       out    4            gather port p = 2 * lane + j requests this cycle
``gth_req_addr``        out    40           port p's global address in [10p+9:10p]
``gth_rsp_data``        in     96     reg   port p's data in [24p+23:24p]
``srv_req_valid``       in     4            bank b of the phase's kind is read this cycle
``srv_req_word``        in     24           bank b's word in [6b+5:6b]
``srv_rsp_data``        out    96           bank b's read data in [24b+23:24b]
``cfg_valid``           in     1      reg   configuration write
``cfg_target``          in     4      reg   memory 0 to 11 (block plan, Frame words)
``cfg_addr``            in     8      reg   word address
``cfg_data``            in     64     reg   memory word
``gate_load``           in     1      reg   the staged gate bits take ``gate_data``
``gate_data``           in     128    reg   gate bit {bank[1], word}
``prb_req_valid``       in     1      reg   probe read
``prb_req_addr``        in     9      reg   {kind, bank[1:0], word[5:0]}, kind 1 for a branch
``prb_rsp_data``        out    24           probe read data
``sts_sched_error``     out    1            one-cycle pulse: a close was dropped
``scan_en``             in     1            scan shift enable
``scan_mode``           in     1            test mode
``scan_in``             in     8            chain inputs
``scan_out``            out    8            chain outputs
======================  =====  =====  ====  ===============================================================

Tile timing, counted in edges of ``clk`` at the tile's pins:

* Gather: the tile loads its gather address register at edge n and drives
  ``gth_req_*`` from it. It loads ``gth_rsp_data`` into the gather data
  register at edge n+7. The top returns the data of the request launched at
  edge n on ``gth_rsp_data`` after edge n+6. A request with valid clear, or
  one that lost arbitration, returns zero.
* Serve: ``srv_req_*`` driven by the top after edge m are latched by the bank
  at edge m+1, through the read mux with no port register, and the data is
  on ``srv_rsp_data`` after edge m+2. Without a valid request the port's data
  is unspecified.
* Probe: a request sampled at edge m is on ``prb_rsp_data`` after edge m+2.
* Configuration: a write sampled at edge m lands in its memory by edge m+2.
  Writes to an address beyond the memory's depth or to targets 12 to 15 are
  ignored. Configuration writes are only sent while the tile is idle.
* Sequencer: a slot issued at edge m (port register) writes back at edge
  m+16. Serve requests of a phase are only sent after edge n + 5, where n is
  the edge that samples the change of ``seq_phase`` to it.

PHY
---

``serdes_rx_phy`` is 50 x 110 um with its digital pins on its east edge on M4
and ``rx_p``, ``rx_n`` on its west edge. The project writes its LEF, its
Liberty at SS, TT and FF and a behavioural model.

===============  =====  =====  ======================================================
pin              dir    width  description
===============  =====  =====  ======================================================
``rx_clk``       out    1      recovered clock, 3.2 ns
``rx_valid``     out    1      ``rx_data`` holds a word, launched 40 to 120 ps after ``rx_clk``
``rx_data``      out    128    received word
``rx_locked``    out    1      the PHY is locked; asynchronous
``reg_req``      in     1      register request, four-phase
``reg_write``    in     1      1 write, 0 read; held while the request is open
``reg_addr``     in     8      register address; held
``reg_wdata``    in     16     write data; held
``reg_ack``      out    1      acknowledge, asynchronous, no limit on its delay
``reg_rdata``    out    16     read data, stable while ``reg_ack`` is 1
``rst_n``        in     1      PHY reset, from ``link_rst_n``; ends any register access
``rx_p``         in     1      serial input, analog
``rx_n``         in     1      serial input, analog
===============  =====  =====  ======================================================

Supplies: ``VDDA`` (0.7 V, 15 mA, four bumps above it, off the core grid),
``VDD`` (5 mA) and ``VSS``. Every view gives ``rx_data`` and ``rx_valid`` a
40 ps clock-to-output from ``rx_clk`` at every corner, since hold is checked
against the earliest launch. The SDC adds the other 80 ps to the setup
uncertainty of paths from ``rx_clk`` (107 ps in place of 27). The register
pins have no arcs to a clock.

The request stays high until the acknowledge has risen and rises again only
after the acknowledge has fallen, through a reset of the core. Only a PHY
reset ends an access early, and the PHY then holds ``reg_ack`` low.
