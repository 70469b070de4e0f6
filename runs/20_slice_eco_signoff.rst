..
   ---------------------------------------------------------------------------
   20_slice_eco_signoff.rst  Threshold swap on the routed slice, whole sign-off
   ---------------------------------------------------------------------------

=====================================================
Run 20: Threshold Swap on the Routed Slice, Sign-off
=====================================================

Run 18's routed slice missed setup by 4.3 ps on 2 of 22,085 endpoints, into
the SRAM address of bank s0_b2 from the read arbiter's pending flags. This run
mends that on the routed layout, as a scripted stage of the flow, and runs the
slice's whole sign-off on the result. The slice's RTL and every stage up to
detailed routing are those of run 18; only the finishing stage was redone
(``make slice-final THREADS=4``, which redoes the finishing stage alone, since
its one new input is ``flow/deint_slice/eco.tcl``).

Threshold swap
==============

``flow/deint_slice/eco.tcl`` runs in the final report's session ahead of
its report (``PRE_FINAL_REPORT_TCL``, named in the Makefile). The kit's three
thresholds of a cell share one layout and differ only in the implant layer,
so a swap from RVT to LVT or from LVT to SLVT moves no pin and the routing
stands. The script times the layout on parasitics extracted in a child
session, and swaps every logic cell on the worst path of each endpoint below
12 ps of setup slack one threshold down. Registers, SRAMs, clock gates and
the 12,611 cells on paths from an input port or to an output port are left
alone, so that the slice's timing views do not change.

::

   [INFO FLW-0995] eco: 12611 cells on port paths are left alone
   [INFO FLW-0991] eco: before, setup -4.3 ps, hold -10.1 ps
   [INFO FLW-0993] eco: round 1, 11 endpoints below 12.0 ps, 48 swaps, setup now 12.3 ps
   [INFO FLW-0994] eco: after 48 swaps, setup 12.3 ps, hold -10.1 ps

The flow's hold figure is read with both corners loaded, where the fast
corner takes the slow role's derates (``flow/deint_slice/repair.tcl``);
sign-off's hold is below.

The first trial extracted in the final report's own session. The extraction
re-encoded the routed wires and dropped their patch rectangles, and sign-off's
LVS check found five M2 patches at flops missing from the GDS::

   FAIL  lvs  6 of 7 items passed
         fail gds/wires: 5 wires, vias or pins of the database are missing from
         the GDS: on M2 at 128.814 22.797 um, ...

The script now extracts from a copy of the database in a session of its own.
The final DEF then holds the router's wires as they were (104,279 patches,
as in the routed database), and LVS passes.

The slice's views written from the new layout are byte-identical to run 18's
(LEF and the three Liberty files, compared with ``cmp``), so the top's stamps
keep its stages.

Sign-off
========

``signoff run signoff/deint_slice.toml -j 6 --record``, on the layout above.
Timing is sign-off's, with ``scan_en`` and ``test_mode`` at 0:

======================== ============================================
Figure                   Value
======================== ============================================
setup, SS                +12.3 ps (run 18: -4.3 ps on 2 endpoints)
hold, FF                 +2.0 ps
hold, SS                 +1.2 ps
LVS                      7 of 7 items pass
slew, SS                 70 pins over the limit: 33 inputs of the leaf
                         buffers under the write issue unit's gated
                         clock ``add_clk`` (up to 127.5 ps against
                         100), 2 register clock pins (94.7 ps against
                         60), and data pins of the read arbiter's bank
                         queues and the bank address logic (up to
                         144.7 ps)
======================== ============================================

The project's own checks on the same layout (``make clock-layers-slice
slvt-share-slice floorplan-figures-slice scan-flush-slice
reset-xcheck-slice``):

::

   FAIL  trunk on M5, M6: 86.7% (at least 95%)
   pass  SLVT 21.5% of standard cells (at most 35%)
   FAIL  utilization 54.5% (target 52% within 2 points)
   scan flush PASS: 4 chains, pattern 5410 bits
   reset check PASS: 6 outputs, 500 cycles after release

The utilization counts cells and SRAMs over the core after routing, with the
tree's buffers and 1,683 hold buffers (run 18) in it; the outline was derived
at 52% from the placed slice.

Verdict
=======

The first whole run on this layout ended SIGNOFF FAIL on two rows of
``signoff/pending`` that nothing failed under any more: run 18's setup miss
and runs 07 to 11's M4 spacing faults (``fail pending/...: nothing fails
under the pending row``). With both rows removed, the second whole run
(``signoff run signoff/deint_slice.toml -j 6 --record``, 37 minutes beside
the top's routing) ended:

::

   SIGNOFF OPEN deint_slice (not signed off): 25 passed; open: clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

The two open checks are the transition rows of ``signoff/pending``. The
figures that the run wrote to ``runs/signoff.csv`` include 46,170 cells,
8,606 um2 of cells, 460,026 um of wire and 28.4 mW.

Open
====

The transition of the slice: the leaf buffers under ``add_clk`` and two of
its registers' clock pins, which need the tree builder to split that gated
clock's net, and the data pins of the read arbiter's bank queues; the clock
trunk's share on M5 and M6; the routed utilization of 54.5%. Each needs the
slice's flow from the tree or the floorplan on, and is left to a later run.
