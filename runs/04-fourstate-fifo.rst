Four-state simulation and the FIFO pointer clear
================================================

Run with ``sh tests/fourstate/run.sh`` (Icarus, the SRAM models and an idle
PHY that only clocks and locks), first on commit 26e2e91.

The check failed. Three status outputs stayed unknown for every one of the
200 cycles after both resets had ended::

    unknown output at 44000: 1000xx0000...
    FAIL four-state: 195 cycles with an unknown output

The cause was the link FIFO. Its pointers had no reset and were never
cleared, on the reasoning that random start values converge while the read
side discards. In a four-state simulation the pointers stay unknown, so the
FIFO's empty flag, the decoder and the frame and overflow statuses did too.

The fix replaces the free-running discard with a clear handshake that only
the core side starts (block plan, Resets): the write side clears its pointer
on the request and acknowledges, the core side clears its own on the
acknowledge, and neither moves until both have fallen. The second review's
cases S2 and S3 still hold, since every pointer enable comes from
synchronously reset flops of its own clock and only one side decides.

=============================  ============  =========
check                          before        after
=============================  ============  =========
four-state, unknown cycles     195           0
link unit test                 pass          pass
bench, 12 runs (top)           pass          pass
=============================  ============  =========
