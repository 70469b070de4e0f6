..
   ---------------------------------------------------------------------------
   13_top_crossbar_stages.rst  Top placement after the crossbar's stages
   ---------------------------------------------------------------------------

===================================================
Run 13: Top Placement after the Crossbar's Stages
===================================================

Run 12 placed the top with lanes that reached every port's window in one
cycle and an allocator that served all six capture buffers from the middle of
the north band (design review DR-23). This run added the register stages of
DR-23 to the RTL and placed the top five times on the views of the routed
slice of run 11, with 8 threads. Each step kept the fixes of the one before.
Timing is at SS with ideal clocks, ``scan_en`` and ``test_mode`` at 0, after
detailed placement and before the placement repair.

Steps
=====

==== ================================================================ ========== ========== =========
Step Change                                                           WNS (ps)   TNS (ns)   Failing
==== ================================================================ ========== ========== =========
a    bus stage next to each port, grant stage next to each capture     -800.3     -138.7     753
     buffer, stream input registers ungated
b    channels between the slices without rows, scan chains in columns  -1,475.0   -346.3     1,237
     along the strip, reset synchronizer at the west end
c    local reset register in each capture buffer, lane pair and port;  -702.8     -153.9     1,047
     capture registers kept in vectors joined to their regions;
     synchronizer in the middle of the south band
d    one region for each pair's capture buffers and lanes; the logic   -643.8     -22.1      91
     that feeds one region alone joins it
e    stage chains for status and events (four stages), the register    +33.2      0          0
     block's own reset stages, and the placer's buffers removed from
     moved chains
==== ================================================================ ========== ========== =========

Step a removed the lane-to-port paths of run 12. Its worst path was a scan
link: the chains were stitched by rows, as in the slice, and a chain jumped
from the end of one sparse row to the start of the next.

::

   Startpoint: u_crossbar/lane_valid[9]$_SDFF_PN0_ (QN)
   Endpoint: g_capture[0].u_capture/g_registers.stages[0][3]$_DFF_P_ (SI)
                            -800.3   slack (VIOLATED)

SI is timed in operation as well, so the top's chains are now stitched in
columns of 20 um, west to east (``flow/deint/scan_order.tcl``).

The path from a capture buffer to its lane ran through two of the channels
between the slices in steps a and b, and through the middle of the north band
in step c, where the placer had put the pair arbitration, 150 um from both:

::

   u_crossbar/g_capture[2].position[1]$_SDFFE_PN0P_/QN                 (503, 26)
   u_crossbar/_32749_/Y  OA21x2, window compare                        (668, 178)
   u_crossbar/_39576_/Y                                                (653, 26)
                            -461.6   slack (VIOLATED)

The regions held only the registers, which are found by name. Step d gave the
logic to the regions: each cell of the crossbar and distributor whose outputs
reach the registers of one region alone joins it (3,900 cells a pair region,
2,650 a port region). That took the failing endpoints from 1,047 to 91 and
the total negative slack from -153.9 to -22.1 ns.

The reset stages moved along the strip after global placement kept the
buffers that the placer's timing mode had put between a stage and its
inverter, 320 um away, at their old places:

::

   g_port_reset[2].u_port_reset_stage/g_registers.stages[0][2] (QN)    (719, 12)
   place82692/Y                                                        (1044, 13)
   g_port_reset[2].u_port_reset_stage/_3_/Y                            (721, 12)
                            -643.8   slack (VIOLATED)

In step d the other misses were the status and event chains into the
counters (-337.2 ps), whose last stage stayed next to its slice, 880 um from
the counters, and the slices' reset pins (-313.6 ps), which the stage chains
reached from the south band. Step e spreads every such chain between its
source and what it drives (``flow/deint/stage_chains.tcl``) and ends each
slice's reset chain at its reset pin.

Step e at placement
===================

The placed top of step e is ``doc/pictures/top_placed_run13.png``. Its cells fill
the two bands, and the channels between the slices are empty.

The placement report of step e (``make top-placed-report``) gives +24.7 ps of
setup at SS and +10.5 ps of hold at FF, with ideal clocks. Its global routing,
held to 10 passes against overflow, ends with an overflow of 33,699 (run 12's
flow global routing: 173,107 at its 5th pass). In the first 20,000 overflowing
places of its report, the overflow lies here:

=================================== ============
Place                               Overflow
=================================== ============
south band, x = 500 to 900 um       10,216 (horizontal)
over the slices, one strap wide     7,723 (vertical, one track each)
north band, x = 500 to 700 um       3,492
=================================== ============

Clock tree
==========

The tree reaches the top's registers at 1,488 ps at SS and 865 ps at FF, from
1,663 and 976 ps in run 12. The slices' port registers lie within -8 to +41
ps of them at SS, and ``axil_clk`` meets ``clk`` at the register block within
1.1 ps:

::

   [INFO FLW-0981] slices padded, slow: registers 1488.0 ps, slice port registers 1501 1497 1480 1485 1514 1529
   [INFO FLW-0981] slices padded, fast: registers 865.3 ps, slice port registers 896 887 874 884 891 905
   [INFO FLW-0955] axil_clk root: 61 delay buffers, gap 1.1 ps

With the port budgets counted from the mean arrival at the port registers,
991 endpoints then missed setup by up to 213 ps, the worst on the stream input
registers (TNS -95.3 ns). A setup repair brought
the worst to -130 ps in about 8 minutes and was stopped. The tree step repairs
hold alone again (``flow/deint/post_cts.tcl``). Run again so, the tree step
found 3,699 endpoints with hold misses, the worst -251.2 ps into the stream's
``u_distributor/tready_q`` (run 12: 3,410, worst -298.7 ps). Its repair
inserted 2,479 buffers in 14 minutes and left the worst miss where it was
(TNS from -119.7 to -91.9 ns):

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2479 hold buffers.

The cause is the tree itself. The mean arrival hides a spread of more than a
nanosecond between the top's registers:

::

    761.77         network latency u_distributor/u_s1_data/data_out[179]$_DFF_P_/CLK
           1836.30 network latency g_slice_reset[5].u_slice_reset_stage/g_registers.stages[0][2]$_DFF_P_/CLK
           1074.53 skew

The tree builder balanced the gated branches and the far east end of the
strip only coarsely. The next run needs a trunk of its own along the strip,
with taps balanced as the slices' are (design review DR-24), before any timing
repair after the tree can converge.

Cells
=====

The capture entries and window slots keep their flops in the crossbar, so
that synthesis folds each flop's output inverter into the read multiplexer.
Sign-off's size check had failed on the synthesized netlist of run 12:

::

   fail cells: 42430 cells (at most 42000), buffers and ties aside; 28000 planned

With the stages of this run it passes at 41,502 cells (12,027 registers).

Global routing after the tree
=============================

The flow's global routing of the top after the tree and its hold buffers did
not converge within this run. At its 5th extra pass the first 20,000 places
of its congestion report held an overflow of 134,267 (run 12: 173,107), most
of it horizontal in the south band at x = 500 to 900 um and vertical over
slice 2. It was still running when this record was written.

Not run: detailed routing, GDS and sign-off of the top.
