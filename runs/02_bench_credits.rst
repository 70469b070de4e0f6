..
   ---------------------------------------------------------------------------
   02_bench_credits.rst  Credits and queue sizes against the workload
   ---------------------------------------------------------------------------

=========================================
Run 02: Credits and Queue Sizes
=========================================

The first full bench run (``signoff run signoff/deint.toml --only
lock,design,bench``) passed nine of ten runs and measured the sustained
workload well below the goal of 32,000 LLRs per 1,000 cycles:

::

   FAIL  bench        13 of 14 items passed, 112 s
           fail run/test=axil_reset: %Error: deint_crossbar.sv:419: Assertion failed
           in deint_tb.dut.u_crossbar.g_latency[3]: beat of slice 3 late at port 0
   figures: bench_in_llr_per_kcycle=26846 bench_out_llr_per_kcycle=25474

The reference model's cycle model gave the cause: a slice's read credit comes
back 5 to 6 cycles after the beat leaves, and 4 credits let a slice send only 4
beats in 5 cycles. The latency assertion came from the assertion itself, at
back-to-back block boundaries, and was corrected.

The sizes were then varied in copies of the project, with the workload, harsh,
limits and order runs (and bubbles and repetition for the input queue).

===== ========== =========== ============== ========== ============= =============
Case  RD_CREDITS QUEUE_DEPTH REORDER_GROUPS WR_CREDITS Workload      Harsh mix
===== ========== =========== ============== ========== ============= =============
base  4          8           16             16         26,846/25,474 20,174/18,960
A     8          8           16             16         32,000/31,767 21,391/22,141
B     8          4           16             16         32,000/31,767 21,391/22,141
C     8          4           8              16         32,000/31,767 21,391/22,141
D     8          4           8              8          25,817/25,048 26,522/25,848
E     8          4           8              12         32,000/31,767 21,391/22,141
===== ========== =========== ============== ========== ============= =============

Figures are LLRs per 1,000 cycles in and out. Every run passed in every case.
Case C was taken, since it gives the rates of case A with smaller bank queues
and reorder buffer (56,441 to 46,564 cells a slice with the other changes of
run 01). Case E shows that the input queue can shrink to 12 beats. This is not
applied yet. With 8 beats the queue no longer covers the credit round trip.
