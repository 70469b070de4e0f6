..
   ---------------------------------------------------------------------------
   01_slice_first_synthesis.rst  First synthesis and the slice count
   ---------------------------------------------------------------------------

========================================
Run 01: First Synthesis and Slice Count
========================================

The first synthesis of ``deint_slice`` (``make slice-synth``, hierarchical
Yosys with LVT, RVT and SLVT cells, report ``synth_stat.txt``) counted far more
cells than the plan's 22,000. The count fell as the read and write units were
reworked and as the queue and reorder sizes were set from the reference model.

========================================== ======= =====================================
RTL                                        Cells   Largest units (cells)
========================================== ======= =====================================
first full slice                           62,357  reorder 16,828, write queue 9,042
reorder write ports cut to three           56,441  reorder 12,266, bank queues 11,000
``QUEUE_DEPTH`` 4, ``REORDER_GROUPS`` 8    46,564  write queue 9,042, write issue 7,766
========================================== ======= =====================================

The counts include the 16 SRAMs. The top's own logic synthesized to 26,733
cells (the top's RTL engineer's own Yosys run, slices as black boxes).

Decision
========

The rule is to set ``NUM_SLICES`` (6 to 8) to the value whose total lies nearest
146,000 cells. With 46,564 cells a slice the totals are 306,000 for 6 slices,
353,000 for 7 and 399,000 for 8, so ``NUM_SLICES`` stays at 6, which keeps the
96 SRAMs and the 7:1 strip of the plan.

The slice is 2.1 times the planned size and the top 1.9 times. Both stay below
the specification's ceilings (44,000 and 28,000 cells, with synthesis allowed
1.5 times that). The storage sets most of it: the input queue holds 16 beats of
259 bits (4,900 flops), and the read side holds 8 bank queues and 8 groups of
reorder buffer. The input queue can shrink to 12 beats without loss on the
workload (run 02). That change and a review of the write issue stage are open.
