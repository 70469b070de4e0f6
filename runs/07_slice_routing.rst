..
   ---------------------------------------------------------------------------
   07_slice_routing.rst  Slice from placement to GDS
   ---------------------------------------------------------------------------

=====================================
Run 07: Slice from Placement to GDS
=====================================

The slice of commit ad70dfa (``flow/deint_slice/config.mk``, 10 threads from
global routing on) was taken from the placement of run 03's floorplan through
the clock tree, global and detailed routing to GDS. Its timing views were then
written from the clock-tree stage for the top, one corner a session.

Clock tree and hold
===================

The first tree used scan chains cut into vertical strips by location and a
hold margin of 15 ps. Every chain link then took a hold buffer, and repair
stopped at its buffer cap:

::

   [INFO RSZ-0046] Found 10549 endpoints with hold violations.
       final |       0 |   10571 |   ... | -50.339 | -13960.674 | u_write_queue/write_select[13]$_SDFFE_PN0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Most links failed by a few picoseconds (TNS over endpoints, -6.7 ps on
average), and the worst crossed from one gated clock net to another. The
chains now keep the flops of one clock net together (``flow/scan_stitch.tcl``),
and the margin is 5 ps. The rerun placed and stitched again from global
placement:

=================================== =============== ===============
Figure                              Strips, 15 ps   Clock nets, 5 ps
=================================== =============== ===============
hold endpoints failing at the tree  10,549          7,038
hold buffers inserted at the tree   10,571          879
worst hold left at the tree (ps)    -50.3           -15.9
hold buffers after global routing   n/a             11
worst hold left after routing (ps)  -84.9           -42.0
=================================== =============== ===============

The tree reaches the SRAM clock pins at 184 ps and the flops at up to 530 ps
(``report_clock_latency`` at SS, after the tree). The flops behind the
slice's 150 clock gates come late, because the tree builder balances the gated
branches coarsely. The worst hold endpoint after routing is a data input
(``u_read/u_lane_select/word_llr[17]``), which the repair could not mend
within its margin. Both are open.

Routing
=======

Global routing ended without overflow (585,836 um, M2 at 48% of its derated
capacity). The first detailed routing kept 12 spacing faults on M4 from its
9th pass to its 17th, at 1.5 minutes a pass, and was stopped. The passes are
now capped at 20.
