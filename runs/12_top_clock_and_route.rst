..
   ---------------------------------------------------------------------------
   12_top_clock_and_route.rst  Top clock tree with slice taps, and routing
   ---------------------------------------------------------------------------

===================================================
Run 12: Top Clock Tree with Slice Taps, and Routing
===================================================

The top of commit 8b2022f was synthesized and placed on variant D of run 10,
on the views of the routed slice of run 11, with 8 threads to placement and
12 from the clock tree on. Setup is repaired at placement ahead of the tree
(``flow/deint/pre_cts.tcl``), and after the tree only hold is repaired. Global
routing is set to repair hold alone too (``flow/deint/pre_grt.tcl``), but did
not reach its repair, so that setting is untried.

Clock tree
==========

The tree builder, with the slices taken off its sinks, reaches the top's
registers at 1,663 ps at SS and 976 ps at FF on average. Most of it is the
trunk from the clock pin at the west end to the middle of the strip and the
delay the tree builder adds to balance the clock gates' branches (126 delay
buffers). Each slice then hangs on the tree (``flow/deint/post_cts.tcl``):

::

   [INFO FLW-0979] u_slice_5: tap on delaybuf_113_clk, 1310 ps at the pin expected, target 1317 ps
   [INFO FLW-0981] slices tapped, slow: registers 1662.9 ps, slice port registers 784 983 1629 1686 1654 1705
   [INFO FLW-0984] u_slice_0: 35 delay buffers at its tap
   [INFO FLW-0981] slices padded, slow: registers 1663.0 ps, slice port registers 1659 1661 1662 1686 1654 1705
   [INFO FLW-0981] slices padded, fast: registers 976.3 ps, slice port registers 987 984 984 1008 986 1019
   [INFO FLW-0955] axil_clk root: 53 delay buffers, gap 5.6 ps

The slices' port registers lie within -9 to +42 ps of the top's registers at
SS and +8 to +43 ps at FF, and ``axil_clk`` meets ``clk`` at the register
block within 6 ps at both corners. The insertion of 1.66 ns at SS is twice
the plan's budget (design review DR-24).

The first tree of this run hung the slices on the tree without counting the
repeaters on the way to a far pin, and slices 3 to 5 came out 130 to 300 ps
late. A setup repair held to the worst path after the tree was still at it
after 15 minutes and was stopped. Both are fixed in the scripts above.

Hold
====

The hold repair after the tree found 3,410 misses. The worst, -298.7 ps into
``u_distributor/u_s0_desc/data_out[3]``, is a stream input register behind a
clock gate, whose clock comes about 300 ps after the mean arrival at the port
registers, which the input budgets count from. The tree builder balances the
gated branches coarsely; the port registers behind gates need a tap of their
own, as the slices have.

Global routing
==============

Global routing did not converge and was stopped after 10 of its 30 extra
passes. The overflow listed in the congestion report (its first 20,000
places) grew from 173,107 at the 5th pass to 259,717 at the 10th. At the 5th
pass it lay here:

=================================== ==================
Place                               Overflow
=================================== ==================
south band, x = 400 to 900 um       horizontal, 84,149 in the band as a whole
channels between slices 1 to 4      vertical, 47,239 over the slice row
north band                          11,928
=================================== ==================

The four ports' windows at the middle of the south band take the lanes of all
three pairs, about 240 wires a port, and the allocator in the north band talks
to every capture buffer through the channels between the middle slices. A band
of 25.7 um has about 960 horizontal tracks after the derating, and the middle
of the south band needs more. The same crossbar structure that misses timing
(DR-23) cannot be routed with the ports at the middle; a register stage per
pair and windows spread along the band would lower both the wire count at the
middle and the path length.

Not run: detailed routing, GDS and sign-off of the top.
