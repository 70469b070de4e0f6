..
   ---------------------------------------------------------------------------
   19_top_placement_dr19.rst  Top placement of the DR-19 and DR-25 RTL
   ---------------------------------------------------------------------------

===========================================================
Run 19: Top Placement of the DR-19 and DR-25 RTL
===========================================================

This run placed the top of the current RTL, with the slice's read-ahead of
DR-19 and the input and port stages of DR-25, on views of the slice of run
18 written from its global placement (``SLICE_ABSTRACT_SOURCE=3_3_place_gp``,
as CI writes them). Each step ran floorplan and placement with 4 threads in a
work folder of its own, from one synthesis of the RTL (steps a to l) or of
the RTL with the pair flags kept (steps m and n). Timing is at SS with ideal clocks,
``scan_en`` and ``test_mode`` at 0, after detailed placement and before the
flow's placement repair (``3_5_place_dp``), and after that repair where the
step reached it (``3_6_place_repair_timing``). TNS sums the endpoints' slack.

Steps
=====

==== ============================================================ ==================== ====================
Step Change                                                       Before the repair    After the repair
                                                                  WNS, TNS, failing    WNS, TNS, failing
==== ============================================================ ==================== ====================
a    flow of run 16, a region for the stream's input stage under   -6.1 ns (global      not run
     the stream pins                                               placement)
b    a, the timing mode's buffers dropped after each pass          GPL-0305             not run
     (``keep_resize_below_overflow 0``)
c    a, the timing mode's repair at 79, 64, 49 and 29% overflow    RSZ-2008             not run
d    a, the timing mode's repair at 64% overflow alone             -3,906.6 ps,         -2,997 ps
                                                                   -1,095.5 ns, 2,345
e    flow of run 16 as it stands                                   GPL-0998, stopped    not run
f    d again, for the cause                                        as d                 stopped
g    a without the timing mode                                     wire length of h,    not run
                                                                   stopped
h    a without the timing and routability modes                    -1,076.9 ps,         -473.9 ps,
                                                                   -165.6 ns, 775       -6.2 ns, 90
i    h with the timing mode, its buffers dropped after each pass,  -1,488.3 ps,         stopped
     and the read progress stage halfway                           -777.7 ns, 1,673
j    h, the read progress and return stages halfway, the capture   -742.1 ps,           -341.6 ps,
     buffers' unnamed registers joined to their regions            -64.4 ns, 364        -10.3 ns, 109
k    j and the distributor's reset chain moved                     -742.7 ps,           -319.3 ps,
                                                                   -47.8 ns, 312        -1.7 ns, 12
l    k and one region for the distributor but its pair stages      -686.2 ps,           -316.3 ps,
                                                                   -6.8 ns, 43          -0.5 ns, 4
m    l and one register a pair for the pair flags (RTL, DR-28)     -915.7 ps,           -511.4 ps,
                                                                   -7.1 ns, 33          -1.3 ns, 5
n    m and the control stages moved                                -362.8 ps,           -113.2 ps,
                                                                   -3.7 ns, 29          -0.1 ns, 1
==== ============================================================ ==================== ====================

Steps a to d ran first; the placement of step d repeated exactly in step f,
at the same thread count. Step a's figure is that of its global placement.

The placer's timing mode
========================

The worst path of step d ran from a capture buffer's read index to a lane
register of the same region, and took three buffers that the placer's
timing mode had added, at the east end of the strip, with 80 wire buffers
between them:

::

   u_crossbar/g_capture[3].read_index[2]      QN   (734.6, 25.6)    capture_pair_1
   place45187                   BUFx10             (1114.4, 6.8)
   u_crossbar/place39524        BUFx10             (1172.6, 12.2)
   u_crossbar/place26085        BUFx24             (1333.8, 13.2)
   u_crossbar/g_pair[1].g_lane[1].u_lane/data_out[71]   D       -3,906.6 ps

The timing mode repairs the nets as it places, and kept 22,085 buffers in
step d, 2,130 of them over 150 um from their drivers. A buffer that it adds
to a net inside a region is no member of that region, and the exclusive
regions of the bands push it out to the free rows at the ends of the strip.
With its buffers dropped after each pass (step i), the timing mode still
placed worse than no timing mode at all (step h). The routability mode never
reached its target in steps a to g: it inflated the cells and went back to a
snapshot twelve times, for about 2,500 iterations, with the overflow
swinging between 0.3 and 0.65, and ended with up to three times the wire
length (step a: 3.89 m against 1.23 m) or on the placer's divergence revert
(step e, ``GPL-0998``). Steps h to n place without either mode; global
placement takes 5 to 9 minutes instead of 23.

Long hops without the timing mode
=================================

Without the timing mode the placer leaves a single stage where the wire
length puts it, next to its source, and the repair then buffers the whole way
in the next cycle. Step h's worst paths, before the repair:

::

   -1,076.9   26  u_read_progress stage          -> distributor queue counts
     -740.9   10  distributor abort flag         -> each slice's held count
     -649.4    6  distributor reset stage        -> broadcast valid flags
     -599.9    9  g_capture[N].u_return stage    -> distributor credits
     -405.4  340  capture buffer register        -> lane registers

The read progress and return stages now go halfway between their sources and
loads (``flow/deint/stage_chains.tcl``), and the distributor's reset chain
goes from the synchronizer to the middle of its loads, as the slices' chains
do. The lane paths started at one of six capture-buffer registers that
synthesis had left without a source name (``u_crossbar/_47587_`` at x = 417
um, 250 um from its region); such a register now joins the region that it
feeds alone (``flow/deint/floorplan.tcl``).

Step l put the whole distributor, but for its pair stages, in one region
200 um wide under the stream pins. Its wire length grew from 1.20 m to
1.50 m, and its failing endpoints before the repair fell from 312 to 43.

Pair flags
==========

The three pairs' first, last and abort flags hold the same values, and
synthesis merged them into one register of pair 2, which drove all six
slices from the east end of the strip (``g_pair[2].pair_abort`` into
``u_slice_0/wr_abort``, -297.3 ps before step l's repair). The RTL now keeps
one register for each pair (``(* keep *)`` on the pair stage's process); the
bench passes (``signoff run signoff/deint.toml --only bench``, 16 of 16).

Result
======

Step n is the placement of the committed flow. After the placement repair
one endpoint misses, by 113.2 ps, the write valid of slice 5, whose input
the slice's placement view times at 668.2 ps; the plan's bar of -47 ps is
not met. Its worst paths before the repair:

::

   -362.8   3  crossbar lane valid     -> port bus clock gate enable
   -339.0   4  pair stage valid        -> slice write valid
   -313.9   3  crossbar lane valid     -> port bus valid
   -143.1   2  pair stage last         -> slice write last
   -125.0   2  pair stage first        -> slice write first
   -121.5   4  port start pulse        -> started count
   -111.0   2  pair stage abort        -> slice write abort

The placed report (``flow/report_placed.tcl`` on step n's repaired
placement) gives the same picture:

::

   setup worst slack, slow       -115.2 ps
   setup total negative, slow    -116.6 ps
   hold worst slack, fast          -0.6 ps
   u_slice_5/wr_valid (deint_slice)      668.15  783.32 -115.17 (VIOLATED)
   u_slice_5/wr_last (deint_slice)       891.88  893.27   -1.40 (VIOLATED)
   u_slice_5/wr_first (deint_slice)      897.86  897.90   -0.04 (VIOLATED)

Its global routing for congestion had not ended when this record was
written. The placed top is ``doc/pictures/top_placed.png``: the distributor's
region under the stream pins in the middle of the north band, the ports and
the allocator in the middle of the south band, and the capture buffers and
lanes over the slices' south edges.

Step m went on into the tree stage (``do-cts``, 4 threads). The tree stage's
own setup repair ended at -511.4 ps, as the placement repair did, and the
trunk and its padding left the register groups at 1,334.9 to 1,363.8 ps at
SS. The slices' taps then found no tree buffer that reached slice 0 by
982 ps, its target from that mean and the slice view's own clock latency,
and the stage stopped:

::

   [INFO FLW-0987] padding round 5, 30 buffers, 24.8 ps a buffer: 133 units on 16 leaves, unit means 1334.9 to 1363.8 ps at SS
   [INFO FLW-0988] trunk branches: 459 delay buffers
   [ERROR FLW-0985] no tree buffer near u_slice_0 comes ahead of 982 ps

A listing of the candidates (a debugging copy of ``flow/deint/post_cts.tcl``
on step n) showed that the tap search saw only the leaves' buffers, 1,224.5
ps and later near slice 0, and none of the trunk's own buffers, whose nets
keep the signal type that ``insert_buffer`` gave them and are no nets of the
tree builder's:

::

   DEBUG pin 145548 163306 tree buffers 1592 mean 1344.65 latency 356.40
   DEBUG 61.703 clk_trunk_northwww_direct27127 1224.52
   DEBUG 71.099 clkbuf_0_clk_trunk_northwww_direct27118 1251.24

The search now takes the trunk's buffers whatever their nets' type. With it,
step n's tree stage found a tap for each slice:

::

   [INFO FLW-0979] u_slice_0: tap on clk_trunk_northww27125, 875 ps at the pin expected, target 978 ps
   [INFO FLW-0979] u_slice_1: tap on clk_trunk_northww_r127124, 864 ps at the pin expected, target 978 ps
   [INFO FLW-0979] u_slice_2: tap on clk_trunk_northwe27131, 878 ps at the pin expected, target 978 ps

After the taps, the slices' port registers were expected at 1,211 to 1,283
ps at SS against the top's registers' mean of 1,344.7 ps (800 to 854 ps
against 909.8 ps at FF), before the delay buffers that the stage then puts at
each tap:

::

   [INFO FLW-0981] slices tapped, slow: registers 1344.7 ps, slice port registers 1249 1261 1283 1263 1211 1258
   [INFO FLW-0981] slices tapped, fast: registers 909.8 ps, slice port registers 826 834 854 836 800 834

The delays at the taps brought the slices' port registers to 1,343 to 1,358
ps at SS (876 to 887 ps at FF). The stage ended after 50.5 minutes; its hold
repair at FF inserted 8,930 buffers and left -141.5 ps, the worst into a
decoder port's skid register (RSZ-0064):

::

   [INFO FLW-0981] slices padded, slow: registers 1344.7 ps, slice port registers 1358 1347 1343 1348 1345 1343
   [INFO FLW-0955] axil_clk root: 15 delay buffers, gap 16.2 ps
       final |      64 |    8930 |            0 |    +0.4% | -141.478 | -15560.185 | u_crossbar/g_port[2].u_skid/skid_valid$_SDFF_PN0_/D

At the register block the tree left clk at 1,358.6 ps and axil_clk at
1,445.0 ps at SS, and 902.7 and 886.5 ps at FF. Global and detailed routing,
GDS and sign-off of the top are to follow, on the routed slice's views.

The registers' mean insertion of 1.34 ns at SS is 0.54 ns over the plan's
0.8 ns (DR-24). The slice views of this run come from the slice's global
placement, with a stock tree as the estimate of the slice's own latency
(356.4 ps at SS); the release flow uses the routed slice's views.

Stage times
===========

=============================== =========== ===========
Stage, 4 threads                Step d      Step l
=============================== =========== ===========
global placement                23 min      8.8 min
placement repair                n/a         14.1 min
=============================== =========== ===========
