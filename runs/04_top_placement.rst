..
   ---------------------------------------------------------------------------
   04_top_placement.rst  First placement of the top
   ---------------------------------------------------------------------------

====================================
Run 04: First Placement of the Top
====================================

The top of commit c7cb8b5 was synthesized against the slice's views, written
from an earlier placed slice (``make slice-abstract``, one corner a session),
then floorplanned as a 7:1 strip and placed (``make top-place``, 4 threads). It
was timed at the slow corner with ideal clocks and all derates, once with the
flow's SDC and once with ``scan_en`` and ``test_mode`` held at 0 as sign-off
holds them in operation.

======================================== ==========================================
Figure                                   Value
======================================== ==========================================
cells at synthesis                       48,258 and 6 slices
cells after placement                    62,972 (SLVT 14,137, 22%)
die, core                                1,352.3 x 193.1 um, 1,348.0 x 188.7 um
aspect ratio                             7.0
setup WNS at SS, flow SDC                -4,636.8 ps (``scan_en`` into the slices)
setup WNS at SS, ``scan_en`` at 0        -748.0 ps, TNS -942.5 ns
hold WNS at FF, before the tree          -914.2 ps
======================================== ==========================================

Diagnosis
=========

Two causes stand behind the misses, and neither is a path of the design.

The slice's Liberty view carries the insertion delay of the placed slice's
clock net, which has no tree yet. The top subtracts it from every path into a
slice:

::

   Startpoint: u_distributor/g_pair[2].u_pair_payload/data_out[172]$_DFF_P_
   Endpoint: u_slice_5 (rising edge-triggered flip-flop clocked by clk)
                600.58   data arrival time
                915.00 ^ u_slice_5/clk (deint_slice)
       -959.84  -44.84   macro clock tree delay
        -79.57 -124.40   library setup time
               -724.99   slack (VIOLATED)

The views must be written from a slice with its clock tree, or with the clock
left ideal in the session that writes them. Until then the top's slack on slice
pins is not meaningful. Without the 960 ps term, the path above would have
about +235 ps of slack (an estimate, not a run).

The second cause is the placement of the band stages. The layout picture of
this run, since replaced by that of run 13, showed the top's cells in two
clumps at the middle of the north and south bands, although each pair register stage belongs
beside its pair of slices. The path above takes 490 ps of buffered wire from the
middle of the north band to ``u_slice_5`` at the east end. The next run fences
each pair stage and each capture buffer into its own region of the band.

The cell count at synthesis, 48,258, is above the specification's ceiling of
42,000 (1.5 times the planned 28,000). The top's RTL engineer counted 26,733
cells with a plain Yosys script. The difference, mostly buffers and replicated
reset stages kept by the flow's hierarchical synthesis, is open.
