..
   ---------------------------------------------------------------------------
   10_top_placement_regions.rst  Top placement with split bands and ports
   ---------------------------------------------------------------------------

==================================================
Run 10: Top Placement with Split Bands and Ports
==================================================

The top of run 08 missed its placed timing by 272.6 ps, because the full-height
band regions of the outer pairs covered the pins of decoder ports 0 and 3 and
kept the port logic away from them. This run reworked the band regions, the
reset stages and the decoder port pins, and placed the top four times. Each
variant ran synthesis through placement repair with 4 threads, on slice views
written from a globally placed slice (the CI views), so the slice's clock
latency in these figures is an estimate. Timing is at SS with ideal clocks and
``scan_en`` and ``test_mode`` at 0.

Variants
========

========= ================================================================ ============
Variant   Floorplan                                                        Placed WNS
========= ================================================================ ============
A         regions in the half of each band next to the slices; a 10 um     stopped
          region for each reset stage
B         as A, reset stages moved along the strip after global placement; -683.2 ps
          decoder port k at (2k + 1) / 8 of the width
C         as B, the four ports side by side at the middle of the south     -851.3 ps
          edge
D         as C, a region for each port's window and registers above its    -532.9 ps
          pins
========= ================================================================ ============

Variant A stopped twice. Timing-driven global placement failed in its
buffering (``[CRITICAL RSZ-2008] buffering pin input384/Y: wire step options
empty``), and without timing it diverged, with an overflow of 0.88 after 3,760
iterations. The reset stages were then left out of the regions and are moved
after global placement instead (``flow/deint/reset_stages.tcl``).

In variant B the lane stage of pair 2 reached the port register of port 1
across 600 um, and the lanes of the far pair were 600 to 950 um from a port
at (2k + 1) / 8. In variant C the ports were moved to the middle, but the
placer drew each port's window towards one pair: the slots of port 0 came out
at x = 162 um and its read slot at 61 um, against pins at 510 to 590 um. The
reset stages' inverters also stayed at their old places, because they hang on
a scan net behind the flop. Variant D fixed both.

Variant D
=========

The ports' windows now lie above their pins (median x of the slots 500, 599,
741 and 841 um, pins at 470 to 870 um). The worst paths are of two kinds:

::

   Startpoint: g_slice_reset[5].u_slice_reset_stage/g_registers.stages[0][2]$_DFF_P_
   Endpoint: u_crossbar/block_finished[5]$_SDFF_PN0_
                            1416.9   data arrival time
                            -532.9   slack (VIOLATED)

   Startpoint: u_crossbar/g_pair[2].g_lane[1].u_lane/data_out[73]$_DFF_P_
   Endpoint: u_crossbar/dec_data[127]$_SDFFE_PN0P_
                            1201.9   data arrival time
                            -311.0   slack (VIOLATED)

The first kind joins a slice's state in the south band to the allocator, which
serves all slices from the middle of the north band. ``block_finished[5]``
sits beside the allocator at x = 469 um, 700 um from slice 5's reset stage.
The second is the lane-to-port path: the lane stage of each pair reaches every
port's window, its position compare and the port register in one cycle. The
compare and the port register's select take 507 ps of cells, which leaves
about 280 ps of wire, or some 250 um. The far pair's lanes are 430 to 600 um
from the ports wherever the ports are put, so placement cannot close this path.

Diagnosis
=========

Both paths cross about half the strip in one cycle, which the plan rules out
("no single cycle spans more than about a third of the strip"). The crossbar
needs a register stage between each pair's lanes and the port windows, and the
allocator needs its per-slice events and grants staged like the distributor's.
Both change the output latency and the allocator's grant lead, so they are RTL
changes that the bench must cover again. They are open; the top is routed on
variant D meanwhile.
