..
   ---------------------------------------------------------------------------
   15_top_first_signoff.rst  Top routed to GDS and signed off whole
   ---------------------------------------------------------------------------

=================================================
Run 15: Top Routed to GDS, First Whole Sign-off
=================================================

Run 14 took the top through global routing after the tree and stopped at the
end of the flow's routing step. This run took the same database through
detailed routing to GDS and ran the top's sign-off whole, in both modes. The
RTL, the slice views and every stage up to the tree are those of run 14;
only the routing stage's settings changed (``flow/deint/pre_grt.tcl``,
``flow/deint/route.mk``). Flow steps ran with 8 threads.

Routing step
============

The flow's routing step ends with an incremental global routing around its
power recovery. Allowed the overflow, the closing call left no routing behind
and the step's last parasitic estimate stopped (EST-0005). With the repairs
at global routing left out, nothing changes the netlist between the two
calls, so the pair is skipped. The kit has no antenna cell (GRT-0246), and
the antenna repairs at global routing and after detailed routing are left
out too. Global routing repeats run 14's exactly, with an overflow of 19,257
after 20 passes.

Detailed routing
================

The router's first pass took 25 minutes at 8 threads and left 249,707
faults; its second ran at about 45 minutes a pass. The first attempt, with 10
passes, was stopped in the second pass, and the next, with three, was stopped
by the kernel for lack of memory as the second pass began (21 GB for the
router next to the slice's router). The layout of this run comes from two
passes (``DETAILED_ROUTE_END_ITERATION = 1``, which counts from 0), 68
minutes in all:

::

   [INFO DRT-0199]   Number of violations = 249707.     (pass 0)
   [INFO DRT-0199]   Number of violations = 57637.      (pass 1)

The router's report lists up to 10,000 faults of each kind. Of the 31,302 it
lists, 24,427 lie over slices 2 and 3 (x = 600 to 800 um), on M6, V6 and M7,
and 3,356 in the north band above them:

============================ ======================
Kind                         Listed
============================ ======================
short                        10,000 (capped)
end-of-line keep-out         10,000 (capped)
cut short                    3,682
cut spacing                  3,407
metal spacing                2,343
end-of-line spacing          1,075
============================ ======================

These are the wires that global routing pushed into the gcells of no capacity
over the slices' north edges (run 14), where the slices' own M6 lies under
the top's M7. The stream's input stage and the pair stage of slices 2 and 3
sit in that part of the north band, and the write buses of both slices leave
it for pins 110 um wide on each slice's north edge.

Own checks
==========

The project's own checks ran on the final netlists and layout of both levels
(``make`` targets of the same names):

=========================== ======== ==============================================
Check                       Result   Figure
=========================== ======== ==============================================
scan-flush-top              pass     28 chains, 74,243 flops, pattern of 8,018 bits
reset-xcheck-top            pass     10 control outputs known 3 to 5 edges after
                                     release, synthesis and final netlists
slvt-share-top              pass     9.1% of 79,500 standard cells
floorplan-figures-top       pass     channels 8.63 to 8.67 um
clock-layers-top            fail     92.5% of 28,303 um of trunk on M6 and M7
flat-timing                 fail     @FLAT@
=========================== ======== ==============================================

The trunk's other 7.5% lies on M2 to M5 (2,113 um); where along the trunk
was not analysed.

GDS and sign-off
================

@SIGNOFF@
