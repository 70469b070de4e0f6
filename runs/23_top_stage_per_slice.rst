..
   ---------------------------------------------------------------------------
   23_top_stage_per_slice.rst  Top with one write stage per slice, to sign-off
   ---------------------------------------------------------------------------

============================================================
Run 23: Top with One Write Stage per Slice, to Sign-off
============================================================

This run took the top of the RTL with one write stage per slice (design
review DR-29) through the committed flow, 8 threads, on the views of the
routed slice of runs 18 and 20. Timing is at SS for setup and FF for hold,
with ``scan_en`` and ``test_mode`` at 0.

RTL and synthesis
=================

Each slice has a write stage above its write port, in a region of 200 um
centred on the slice, and the decision stage and the write stages store the
complement and drive their flops' QN. Synthesis gave 45,470 cells with the
slices, against run 21's 46,970; sign-off's size check passes (45,464 in its
count, buffers and ties aside under the ceiling of 42,000). The bench passes
16 of 16 items, and the mutants 29 of 30 and 19 of 20 (the two survivors are
among those of DR-27).

Placement
=========

A flop's QN drove the write broadcast, 1 mm long, on its own. The placement
repair paces its repeaters by the net's driver, and put a BUFx2 every 15 um:
38 of them, at 34 ps each, on the way from the decision stage to slice 0's
write stage, 39,422 buffers in all, and -788.7 ps before and -409.7 ps after
the setup repair in the second trial of run 22. With a BUFx6f behind every
flop whose net spans more than 80 um (``flow/deint/drive.tcl``, 638 flops),
the repair put a strong buffer about every 80 um and 17,510 buffers in all
(run 21: 26,228).

============================================ ============ ============
Figure, placed                               Run 21       Run 23
============================================ ============ ============
cells at synthesis, with the slices          46,970       45,470
buffers of the placement repair              26,228       17,510
setup WNS before the repair, ideal clock     -362.3 ps    -245.5 ps
failing endpoints before the repair          26           6
setup WNS after the repair at the tree stage -7.1 ps      +3.3 ps
time of that repair                          232 s        27 s
global routing demand, no tree, 5 passes     3,099,967    2,188,723
overflow east-west (M2, M4, M6)              11,033       2
overflow north-south (M3, M5, M7)            20,107       24,514
============================================ ============ ============

The six endpoints before the repair were the write stages' first and last
flags of slices 0 and 5, reset from the middle of the strip.

Routing over the slices
=======================

The north-south overflow lies in gcells over the slices: 153 nets that
cross the slice row between the bands, mostly repeater segments of the
placement repair, run straight across a slice on M3 or M5, where the slice's
abstract blocks every layer up to M6. Global routing gives M7 no capacity
there either, although the abstract leaves M7 free: with M3 and M5 taken
out of the routing, a net crossing slice 2 on M7 counted an overflow of 1 in
every gcell it crossed, and a capacity adjustment of 1.0 on M7 over the
slices lowered M7's resources by 2% only. The router's layer assignment
therefore takes the cheapest vertical layer. The flow now moves each guide
that crosses a slice on M3 or M5 to M7, with a via stack from its own layer
in the gcell at each end, before detailed routing
(``flow/deint/guides.tcl``); on this placement it moved 153 guides of 153
nets and left 6 east-west guides over the slices. The router's CUGR mode,
tried on the same placement, left 27,741 nets with overflow.

Tree
====

::

   [INFO FLW-0987] trunk built: 135 units on 15 leaves, unit means 968.6 to 1234.6 ps at SS
   [INFO FLW-0987] padding round 7, 33 buffers, 24.7 ps a buffer: 135 units on 15 leaves, unit means 1317.5 to 1352.2 ps at SS
   [INFO FLW-0988] trunk branches: 554 delay buffers
   [INFO FLW-0981] slices padded, slow: registers 1337.1 ps, slice port registers 1338 1327 1350 1327 1349 1343
   [INFO FLW-0981] slices padded, fast: registers 907.9 ps, slice port registers 891 887 902 885 893 896
   [INFO FLW-0953] register block, slow: clk 1338.4 ps, axil_clk 1373.6 ps
   [INFO FLW-0953] register block, fast: clk 891.7 ps, axil_clk 845.0 ps
   [INFO FLW-0955] axil_clk root: 13 delay buffers, larger gap 46.7 ps

The trunk's leaves now drive their clock gates and register buffers without
a tree of the tree builder's in between (run 21 had three levels there).
Before the padding the latest unit came at 1,234.6 ps at SS, but every round
of padding moved it later, since a leaf without a tree feels its units'
pads: after eight rounds the units lie within 34.7 ps, at a mean of 1.34 ns,
no lower than run 21's 1.35 ns. The insertion of DR-24 stays open. A round
that measured its pads on few buffers read 5.0 ps a buffer, and the next
round put in 542 buffers and moved the latest unit to 1,596 ps; the delay a
pad is now bounded to 20 to 45 ps, and each round goes 80% of the way.

The slices' port registers lie within 12.9 ps of the register mean at SS
and 22.9 ps at FF. ``axil_clk`` now meets ``clk`` at the register block
within 35.2 ps at SS and 46.7 ps at FF, inside the 50 ps of DR-10: the chain
of 15 buffers that stopped once axil_clk was no longer early left it 84.8 ps
late at SS, and the step took two buffers out again.

The hold repair after the tree found 5,904 endpoints and inserted 9,470
buffers (run 21: 4,722 and 7,668). It left -129.4 ps on
``u_crossbar/port_taken[1]`` (RSZ-0064), the input-port class of run 21,
whose window the derates over the insertion close (DR-24).

Global routing
==============

Global routing after the tree, with the 20 extra passes of the flow, took 14
minutes and ended with an overflow of 1,065, against 194,810 in run 21:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2069051        679252           32.83%             1 /  0 /  4
   M3             3172194        378586           11.93%             0 /  0 /  0
   M4             2655333        836887           31.52%             1 /  0 /  7
   M5             2548856         85823            3.37%             0 /  0 /  0
   M6             1673084        392405           23.45%             6 /  1 / 863
   M7             1686377         11552            0.69%             1 /  4 / 191
   Total         13804895       2384505           17.27%             9 /  5 / 1065

The extra passes moved the crossings on M3 and M5 that the placed trial
left into the channels between the slices. 148 of them run in the gcell
column at a slice's edge, which the gcell grid does not align to: at
x = 678.87 to 679.44 um, for example, against slice 2's edge at 679.54 um,
so that their guides lie inside the slice's obstruction on M3 or M5. The
flow moved those 148 guides to M7 before detailed routing (FLW-0942).

Detailed routing
================

The first attempt ran with the flow's six passes, 8 threads:

::

   [INFO DRT-0199]   Number of violations = 38873.     (pass 0, 43.5 minutes, 19.3 GB peak)
       Completing 50% with 20312 violations.          (pass 1, after 26 minutes)

Run 15's first pass, on the old RTL and floorplan, left 249,707. At half of
its second pass, 26 minutes in, the router would have needed about two
hours for the six passes, which this session did not have, so it was
stopped. The layout that went on to the finish stage and sign-off was routed
again with the first pass alone (``make top-final
DETAILED_ROUTE_END_ITERATION=0``), so that its faults are counted where the
router leaves them; the committed setting stays at six passes.

The first pass left 38,873 faults (35,306 listed, the end-of-line keep-out
capped at 10,000): shorts 7,341, metal spacing 3,713, end-of-line spacing
2,390 and cut spacing 2,035. By place, 24,175 lie in the south band (y below
40 um) and 23,376 between x = 300 and 800 um, on M2 (15,360), M3 and M4:
the decoder ports' windows, the lanes and the capture buffers, which are
now the crowded part of the strip. The finish stage wrote the GDS at 07:29.

Sign-off
========

The whole sign-off run (``signoff run signoff/deint.toml -j 4 --record``)
was still running when this record was written, 60 minutes in; the checks
below had ended. signoff/pending carries each miss with its figure.

=========== ====== ========================================================
Check       Result Figure
=========== ====== ========================================================
lock, size, pass   synthesis cells within the ceiling
design
placement,  pass
grid,
macros,
corners,
sdc,
exceptions
bench,      pass   16 of 16 items; coverage 3 of 3
coverage
parasitics  fail   632 of 77,004 loaded nets without full parasitics
                   (``flop_drive*`` among them), on a layout of one pass
electrical  fail   3,932 pins over the slew limit at SS, worst
                   ``scan_out[12]`` 2.33 ns; ``scan_in[27]`` unbuffered
slack       open   setup -325.1 ps at SS on 1,209 of 28,824 endpoints,
                   worst ``s_axis_tdata[40]`` into the input stage; -18.7 ps
                   at TT; hold -194.7 ps at SS, -128.9 ps at FF, counters
                   into the AXI4-Lite read data
lvs         open   1,968 shorts from the router's faults, VDD to VSS among
                   them
constrained open   a path from ``clk`` into the scan input of
                   ``u_regs/s_axil_rdata[14]`` has no bound
clocks      open   port registers up to 58.5 ps from their mean at FF (at
                   most 47.15); clock-pin slew 121.3 ps at TT on 14 pins
=========== ====== ========================================================

Not ended when this record was written: DRC, routing, equivalence,
gate-level simulation, crossings, power, IR, structure, RTL, levels, goals,
faults and the record. Mutants were not part of this count; they ran on the
same RTL at commit bff5072 (29 of 30, 19 of 20).

The project's own checks on this layout: clock trunk on M6 and M7 91.1%
(fail, bar 95%). The other own checks (scan flush, reset check, SLVT share,
channels, flat timing) were not run on it.

What is open
============

- Detailed routing to convergence, with the south band's crowding between
  x = 300 and 800 um as the next floorplan question.
- DR-24: the insertion of 1.34 ns, which holds the input ports' hold and the
  AXI4-Lite read data's hold open.
- The unbound ``clk`` to ``axil_clk`` path into a scan input, and the
  unbuffered ``scan_in[27]``.
