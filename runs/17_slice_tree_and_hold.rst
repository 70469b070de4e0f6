..
   ---------------------------------------------------------------------------
   17_slice_tree_and_hold.rst  Slice hold repair, clock nets and SRAM joints
   ---------------------------------------------------------------------------

=========================================================
Run 17: Slice Hold Repair, Clock Nets and the SRAM Joints
=========================================================

Run 11 left the slice with 83 pins over the slew limit at SS, 12 spacing
faults on M4 and 10,892 hold buffers from the repair after the tree. This
run found the causes, changed the slice's flow scripts (commits 95e5dac,
34927f2 and 52253c3) and took the slice from synthesis through global
routing with 4 threads. Its first detailed routing was killed by the kernel
for lack of memory in its third pass, after two hours, while other jobs on
the machine held 20 GB. The second try was ended by a signal 9 after 45
minutes, in its first pass. GDS, views and sign-off are not reached in this
run; routing starts again from its global routing (``make slice-route``).

Causes
======

Hold buffers
------------

A flow session holds the slow and fast corners, and the grade's derates then
take the slow role at both (``build/grade/asap7/grade.sdc``): the late cell
derate is 1.1025, with the end-of-life factor, at the fast corner too.
Sign-off times the fast corner with 1.05. On run 11's routed slice, with its
own parasitics, the endpoints under 10 ps of hold slack at FF were:

=========================================== ============
Session                                     Under 10 ps
=========================================== ============
slow and fast corners, slow role (the flow) 2,411
fast corner alone, slow role                2,443
fast corner alone, fast role (sign-off)     771
=========================================== ============

The two-corner session and the fast corner alone give the same figures when
both have the slow role, so the slice's gated clocks do not take the slow
corner's latency at the fast corner; the derate is the cause. The flow's hold
at FF read the capture clock 5% late on the part that is not shared, and the
repair after the tree mended 7,035 endpoints with 10,892 buffers, global
routing another 1,109 with 1,032.

``flow/deint_slice/repair.tcl`` now wraps the flow's repair after the tree and
at global routing. Setup is repaired with the slow role; hold with the fast
role, keeping 30 ps of setup slack, since that role reads the slow corner's
setup short; the hold misses left at the slow corner with its own role are
then buffered one by one.

Spacing faults
--------------

All 12 faults lay at a joint between two banks of a column: each bank's
``rd_out[0]`` is an M4 pin 48 nm above its lower edge, and the bank below
ends in an M4 obstruction, which as wide metal needs 72 nm. No route to that
pin can keep the rule. The banks now stand one cell row (0.27 um) apart
(``flow/deint_slice/floorplan.tcl``), which changes the placement and every
stage after it.

Clock slew
----------

Three kinds of clock net gave the pins over 60 ps:

* leaf nets of the register tree and of the write engine's bank gates whose
  sinks lay on both sides of an SRAM column. A column blocks M1 to M4 over
  87 um, and these nets ran round it on M2 to M4, up to 160 um;
* nets of the tree to the SRAM clock gates that crossed a column; one ran
  149 um round it on M5 and M6 and left 88 ps at the gate;
* the SRAM clock pins, 25 fF each, which ICGx5 drove with 64 to 69 ps.

The other pins of the 83 were data pins up to 9.5 ps over 100 ps, on nets
that global routing's repair had left within the limit. Its design repair
now aims 10% below the limit (``flow/deint_slice/pre_grt.tcl``).

After the tree, ``flow/deint_slice/post_cts.tcl`` moves each clock sink that
lies across a column from its driver to a net of the same gate or port on
its own side, within 25 um and with a clock arrival within 15 ps, or else to a
copy of its driver placed beside it. The SRAM gates take ICGx8DC. A first try
without the 25 um reach put all eight SRAM gates of a pair on one leaf, and
their clock pins saw up to 110 ps.

Results
=======

The tree builder's dummy loads are left out (887 cells and 116 um2 in run
11). Timing after the tree was read in single-corner sessions as sign-off
times it, with placement parasitics; the SDC is read after the parasitics,
as the register chosen for the port budgets depends on them.

==================================== ================= =================
Figure                               Run 11            Run 17
==================================== ================= =================
hold endpoints at the tree (flow)    7,035             711
hold buffers after the tree          10,892            1,424 and 87
hold endpoints at global routing     1,109             437
hold buffers at global routing       1,032             647 and 4
clock sinks moved off columns        n/a               37, 6 drivers copied
clock pins over 60 ps after the tree n/a               0 at SS and FF
hold after the tree, SS and FF       n/a               +5.1 and +5.0 ps
setup after the tree, SS             n/a               +0.1 ps
setup at global routing (flow)       +0.116 ps         +0.006 ps
global routing passes to no overflow 30                15
tree stage                           7.4 min, 8 thr.   5.1 min, 4 thr.
global routing stage                 25.5 min, 8 thr.  25.7 min, 4 thr.
utilization, placed                  52.2%             52.2%
utilization, after the tree          n/a               54.0%
utilization, global routing          n/a               54.6%
==================================== ================= =================

Detailed routing of the first try had 25,498 faults after its first pass and
5,330 after its second (run 11: 25,432 and 5,489).

Clock trunk layers
==================

The database holds M5 and M6 as the clock layers, but global routing gives
trunk nets runs on M4 too: of the trunk's guides longer than one gcell,
872 um lie on M4 and 15,036 um on M5 and M6 (94.2%; run 11's guides 94.3%,
its routed trunk 87.7%). A global routing of the tree's database alone,
without the stage's repairs and incremental passes, gave 848 um on M4 as
well, so the runs come from the router's layer assignment itself. On run 11's routed trunk, 782 um of the 1,607 um on
M2 to M4 were pieces under 1 um at the pins, 6% of the trunk's length alone,
so the check's 95% also needs fewer trunk pins or another way to reach them.
This stays open.

Open
====

Detailed routing, GDS, views and the whole sign-off of this layout; the trunk
layer share; the utilization, 0.6 points over its tolerance after global
routing, most of it clock buffers (about 1,600, 350 um2) and hold buffers
(2,162, 158 um2).
