..
   ---------------------------------------------------------------------------
   08_top_clock_tree.rst  Top placement, clock tree and global routing
   ---------------------------------------------------------------------------

=====================================================
Run 08: Top Placement, Clock Tree and Global Routing
=====================================================

The top of commit 6f1f747 was synthesized, placed and given its clock tree on
the slice's views from the slice's clock-tree stage (run 07), one corner a
session, with 4 threads. It did not reach detailed routing in this run.

Placement
=========

Band regions for the pair stages and capture buffers of the outer pairs
(``flow/deint/floorplan.tcl``) held for global placement, but the legalizer
then ran for 27 minutes without an end. Without regions it took 80 s, and a
capture buffer's read multiplexer was placed 1 mm from its lane register
(-1,194 ps at placement). The regions are now removed before legalization
(``flow/deint/regions_off.tcl``) and cover all three pairs.

Timed at SS with ideal clocks and ``scan_en`` and ``test_mode`` at 0, after the
flow's repair at placement:

======================== ================
Figure                   Value
======================== ================
cells at synthesis       48,317
setup WNS, TNS           -272.6 ps, -20.7 ns
hold WNS at FF           -0.7 ps
======================== ================

The worst paths start at the decoder ports' inputs (``dec3_ready`` to
``u_crossbar/dec_last[3]``, 420 ps of input delay) and cross two wires of
about 300 um with 330 ps slews. The decoder-bus regions cover the pins of
ports 0 and 3, so the port logic, which belongs to no region, was kept out of
them. A variant with the regions in the half of each band next to the slices
stopped in global placement (GPL-0305, the regions above the target density
of 0.40). The next variant makes the regions wider and half as tall.

Clock tree
==========

The stock tree builder gave the top's registers a latency of 1,004 to 2,260 ps
at SS and reached ``u_slice_0/clk`` at 1,388 ps:

::

   Clock clk
    1004.23         network latency u_crossbar/g_capture[4].info_sequence[0][3]$_DFFE_PP_/CLK
            2259.61 network latency u_crossbar/g_capture[0].write_index[0]$_SDFF_PN0_/CLK
            1255.38 skew

The register tree is 13 to 14 buffers deep over 810 um of sinks, and the
tree builder then delays it to the slices' insertion (CTS-0033). The plan's
insertion budget of 0.8 ns (design review DR-10) is missed by far. The
balancing script put 91 buffers at the root of ``axil_clk``, sized by a fixed
delay a buffer, and overshot: at the register block ``axil_clk`` arrives at
2,580 ps against 1,967 ps for ``clk`` at SS, and 1,511 against 1,167 ps at FF.
The script now sizes the chain from the delay that it measures.

Timing repair after the tree started at -600 ps with 3,500 failing endpoints
and did not move in 15 minutes, so it was stopped. To reach routing, the tree
step was run again without repair (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` of -2000 on the command line) and global routing without
its repair (``SKIP_INCREMENTAL_REPAIR=1``). Global routing was still removing
overflow after 21 of its 30 extra passes and 50 minutes.

Diagnosis
=========

The top's clock needs a trunk of its own along the strip, with taps beside
each slice and each band region, built before the tree builder clusters the
leaves (the tree builder's ``-clk_nets`` on the tap nets), and a root delay
for ``axil_clk`` measured on that trunk. Its port logic needs room under its
pins. Neither is done; the top has no routed layout, GDS or sign-off run yet.
