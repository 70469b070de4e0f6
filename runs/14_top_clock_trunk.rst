..
   ---------------------------------------------------------------------------
   14_top_clock_trunk.rst  Top clock trunk, spread ports and first routing
   ---------------------------------------------------------------------------

================================================================
Run 14: Top Clock Trunk, Spread Ports and the First Routed Top
================================================================

Run 13 left the top with a clock tree that spread the arrivals at its
registers over 1.07 ns (design review DR-24) and a global routing that did not
converge. This run changed the floorplan of the south band and built the
clock trunk by script, then took the top through routing. The RTL and the
slice views are those of run 13. Flow steps ran with 8 threads.

Floorplan
=========

The decoder ports are 150 um wide in place of 100 um, and ports 1 and 2 lie
120 um apart (``flow/deint/pins.tcl``). With the ports spread and nothing
between them, the allocator was drawn 300 um west and spread over 300 um:

::

   u_allocator/waiting[9]$_SDFF_PN0_/QN                 (192, 13)
   ...
   u_allocator/_4593_/Y                                 (287, 11)
   u_allocator/grant_beats[8]$_SDFF_PN0_/D
                            -130.6   slack (VIOLATED)

It now has a region between ports 1 and 2 (``flow/deint/floorplan.tcl``).
The flow's placement repair then ended at -61.2 ps with 4 failing endpoints,
the worst on the reset and status stages from the ports into the
distributor (``u_read_progress`` to ``u_distributor/queued``).

The placement report's global routing, held to 10 passes as in run 13, ended
with an overflow of 26,267 (run 13: 33,699). Of the first 14,434 places of its
report, the south band held 1,889 (run 13: 10,216 in its middle alone), the
north band 3,428 at x = 500 to 700 um, and the gcells over the slices 9,878:
nets of placement and repair buffers that cross the slice row in a column of
the top's M7 straps, where the capacity is 0.

Clock trunk
===========

``flow/deint/pre_cts.tcl`` builds the trunk before the tree builder runs
(specification, section 6.3). Its first try used BUFx12, a cell of the tree
builder's own list, and the tree builder skipped every leaf net:

::

   [WARNING CTS-0105] Net "clk_trunk_northwww89289" already has clock buffer clk_trunk_northwww_direct89299. Skipping...

The leaves then drove up to hundreds of registers without a tree. The trunk
uses BUFx12f, which is not on that list, and the tree builder builds below all
leaves.

::

   [INFO FLW-0993] clock trunk: 30 leaves over 109 clock gates and 2505 registers
   [INFO FLW-0987] trunk built: 122 units on 15 leaves, unit means 700.9 to 1003.6 ps at SS
   [INFO FLW-0987] padding round 5, 53 buffers, 24.8 ps a buffer: 122 units on 15 leaves, unit means 1094.6 to 1139.2 ps at SS
   [INFO FLW-0988] trunk branches: 464 delay buffers
   [INFO FLW-0981] slices padded, slow: registers 1115.5 ps, slice port registers 1120 1122 1110 1107 1131 1106
   [INFO FLW-0981] slices padded, fast: registers 682.8 ps, slice port registers 697 700 693 690 703 688

A unit is a clock gate or the ungated registers of a leaf. The unit means lie
within 44.6 ps of each other at SS, against a spread of 1,074 ps between
registers in run 13. The padding rounds do not converge to less: each round
pads some units past the target by up to half a buffer, and the pads at clock
gate inputs load the leaf's tree, so the latest unit moves up by about 20 ps a
round. The mean arrival at the registers is 1,115.5 ps at SS and 682.8 ps at
FF (run 13: 1,488 and 865).

axil_clk
========

A chain of delay buffers alone, as in run 13, matched the register block at
FF and left ``axil_clk`` 232 ps late at SS, since the clk trunk's long wires
change less from corner to corner than a buffer does. ``axil_clk`` now runs
through a copy of the buffers on the clock path of a register of the register
block, each of the same cell at the same place, and three delay buffers
(``flow/deint/balance.tcl``):

::

   [INFO FLW-0966] axil_clk through a copy of the 30 trunk buffers ahead of u_counters/blocks_dropped\[0\]$_SDFF_PP0_
   [INFO FLW-0953] register block, slow: clk 1142.2 ps, axil_clk 1124.6 ps
   [INFO FLW-0953] register block, fast: clk 692.7 ps, axil_clk 700.0 ps

The two clocks meet within 17.6 ps at SS and 7.3 ps at FF (DR-10: 50 ps).

Timing after the tree
=====================

With the SDC read again on the built tree and placement parasitics, ``scan_en``
and ``test_mode`` at 0:

=================================== ==================== ====================
Figure                              Run 13               Run 14
=================================== ==================== ====================
hold buffers of the tree step       2,479                3
worst hold at FF                    -251.2 ps            -74.1 ps, 57 endpoints
worst setup at SS                   -213 ps, 991 ends    -242.9 ps, 1,116 ends
=================================== ==================== ====================

The setup misses are the input ports' paths. The worst, with 256 endpoints,
runs from ``s_axis_tvalid`` through the load enable of the stream input
register, 200 um wide. The input budget counts from the mean arrival, and the
hold repair put four hold buffers on the shared part of the path:

::

   s_axis_tvalid                                   1581.5  (626,189)
   u_distributor/hold90879/Y                       1712.6  (567,185)
   ...
   u_distributor/s0_data[192]$_DFFE_PP_/D          2188.8
                            -238.6   slack (VIOLATED)

``dec0_ready`` to the port's output register enables misses by 237.1 ps the
same way (64 endpoints a port). The cure is in the RTL: a stream input stage
and a port output stage whose registers load every cycle, with the valid and
ready handshakes taken through a skid register, so that no input port drives
a load enable across a band. It is not made in this run.

Global routing after the tree
=============================

The flow's global routing first held back 50% of M2 and 30% of M3 to M7, the
floorplan's setting. At its 15th pass, 72,487 of the 97,175 overflow in its
report's first 20,000 places lay in gcells of no capacity over the slices,
where the bands' wires had been pushed, and it was stopped. Global routing now
holds back 35% of M2, 20% of M3 and 15% above (``flow/deint/pre_grt.tcl``).
Its report then listed all overflowing places:

========= ========================= ============================
Pass      Overflow                  Of which over the slices
========= ========================= ============================
5         179,540 (first 12,290)    10,436 in gcells of no capacity
10        31,430                    10,112
20        5,640                     838
25        9,201                     3,331
========= ========================= ============================

After its 30th pass it took the non-default rule off one clock net and began
30 passes again (GRT-0273), three times, 45 minutes a round; the overflow of
the second round's 25th pass was 22,890. That run was stopped too. The tree's
nets are now routed without non-default rules, global routing makes 20
passes, and the detailed router 10 (``flow/deint/route.mk``).

Slice sign-off again
====================

The slice's whole sign-off run was made again on the routed slice of run 11
with the sign-off command of this machine (``signoff run
signoff/deint_slice.toml -j 6``, 33 minutes): SIGNOFF OPEN, 25 checks pass,
and the three open items are those of run 11 and ``signoff/pending``, with
the same figures (clock-pin slew 162 ps at SS on 83 pins, 158 ps at TT on 20
of 10,372 clock pins, 12 M4 spacing faults).

With those settings, global routing's 20 passes took 18 minutes and ended
with an overflow of 19,257:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2083399        783174           37.59%            12 /  3 / 8028
   M3             3149332        514441           16.33%             2 / 10 / 4778
   M4             2654434        948755           35.74%             9 /  2 / 1994
   M5             2527425        146234            5.79%             3 /  7 / 1282
   M6             1670406        443690           26.56%             8 /  2 / 2212
   M7             1676063         23591            1.41%             4 /  6 / 963
   Total         13761059       2859885           20.78%            38 / 30 / 19257

Its report lists 7,040 places with 17,992 of it. The south band, where run 13
overflowed most, holds 147. The rest lies at the middle of the north band, x =
500 to 700 um, where the stream enters and is sent east and west to the
pairs: 2,935 in the band itself and 15,747 in gcells of no capacity over the
top 25 um of slice 2, into which the band's wires were pushed. The flow's
design repair on global routing's parasitics then handled 5,000 of 80,439
nets in 8 minutes and was stopped; the flow's repairs at global routing are
left out (``SKIP_INCREMENTAL_REPAIR``), and hold stays as the tree step left
it.

Without its repairs, the flow's step still ends with an incremental global
routing after its power recovery, which stopped on the overflow that the
first routing had been allowed to leave:

::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``flow/deint/pre_grt.tcl`` allows the overflow there too, and the routing
stage was started again. Detailed routing, GDS and sign-off of the top had not
run when this record was written.
