..
   ---------------------------------------------------------------------------
   11_slice_clock_fixes.rst  Slice clock gates and hold, from the tree on
   ---------------------------------------------------------------------------

===============================================
Run 11: Slice Clock Gates and Hold, Tree to GDS
===============================================

The slice of commit 162f779 was taken again from the clock tree to GDS with 8
threads, on the placement of run 07, and signed off whole with ``--record``.
Two changes went in after the tree (``flow/deint_slice/post_cts.tcl``): the
16 SRAM clock gates are sized from ICGx1 to ICGx5, and every SRAM input with
less than 15 ps of hold slack in the flow gets a buffer of its own (the flow
found none). The bench now turns the design's assertions off until the
power-up reset has acted.

Two earlier attempts were stopped. A hold margin of 15 ps everywhere, and then
23 ps of hold uncertainty at the SRAM clock pins, both put about 7,000 scan
paths into repair, which passed 8,000 buffers before it was stopped.

Results
=======

================================ ================= =================
Figure                           Run 09            Run 11
================================ ================= =================
hold buffers at the tree         879               10,892
global routing overflow          0                 0 (30 extra passes)
router faults left               12 (M4)           12 (M4)
detailed routing                 25 min, 10 thr.   119 min, 8 thr.
setup slack at SS (sign-off)     met               +9.1 ps
hold slack (sign-off)            -2.4 ps at SS     +5.0 ps at FF
clock slew at the SRAM gates     402 ps at SS      within 60 ps
worst clock-pin slew, TT         168 ps            158 ps (20 pins)
gate-level runs                  fail, 1st cycle   pass
utilization (cells over core)    57.7%             57.7%
clock trunk on M5 and M6         86.8%             87.7%
SLVT share                       16.9%             17.0%
IR drop                          n/a               0.30%
power at TT                      n/a               29.3 mW
sign-off                         FAIL, 19 pass     FAIL, 22 pass
================================ ================= =================

The verdict fails only on three pending rows that no longer match a failure
(hold, gate-level runs and the record), which are now removed. What stays open
is listed in signoff/pending: the clock-pin slew of leaf nets whose sinks lie
on both sides of an SRAM column, and the 12 spacing faults on M4 at the SRAM
pin edges:

::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 83 pins over; worst u_read/u_lane_select/result_value[40]$_DFF_P_/CLK 0.162 ns (at most 0.06)
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 157.66 ps (at most 60), u_read/u_lane_select/result_value[40]$_DFF_P_/CLK; 20 of 10372 pins over
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 12

Diagnosis
=========

The repair after the tree inserted 10,892 hold buffers where run 07's had
stopped at 879, on the same placement with the same margin; why run 07's
stopped early was not found. Sign-off saw only two hold misses after run 07,
so most of the flow's 7,035 hold misses at the tree are probably the mixed
corner latency that a session with two corners gives the gated clocks, which
sign-off, one corner at a time, does not see. This was not checked. The
buffers cost routing time but no slack. The leaf nets with high slew join flops on both sides of an SRAM
column, and their wires run round the column on M2 to M4. Both need an ECO
stage on the routed slice, which would change the slice's views under the top
that is being built on them, so it waits for the next round.
