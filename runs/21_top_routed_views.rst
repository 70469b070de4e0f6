..
   ---------------------------------------------------------------------------
   21_top_routed_views.rst  Top of the current RTL on the routed slice's views
   ---------------------------------------------------------------------------

==========================================================
Run 21: Top of the Current RTL on the Routed Slice's Views
==========================================================

This run took the top of the current RTL through the committed flow
(``make top-final THREADS=8``, from an empty top build folder) on the views
of the routed slice of runs 18 and 20 (``SLICE_ABSTRACT_SOURCE=6_final``,
each corner's Liberty written in a session of its own). Timing is at SS for
setup and FF for hold, with ``scan_en`` and ``test_mode`` at 0.

Stages
======

=============================== ==================================================
Stage                           Figures
=============================== ==================================================
synthesis                       46,970 cells with the six slices, 0.5 min
floorplan                       1,337.69 x 191.16 um (255,712 um2), 0.7 min
global placement                4.4 min (timing and routability modes off)
placement repair and detailed   1.8 and 1.5 min
placement
setup repair at the tree        from -362.3 ps on 26 endpoints to -7.1 ps on one
stage's start, ideal clock      (``u_slice_5/wr_valid``), 232 s
tree                            trunk with 461 delay buffers, slices tapped and
                                padded, axil_clk balanced, hold repair; 49.7 min
global routing                  20 extra passes, 79 min; overflow 194,810
=============================== ==================================================

The setup repair at the start of the tree stage (``flow/deint/pre_cts.tcl``)
works on the placement with ideal clocks, as the placed report does. Its
-7.1 ps lies within the placed bar of -47 ps (5% of the period); the placed
report of run 19 read -115.2 ps on the slice's placement views, before that
repair.

Tree
====

::

   [INFO FLW-0987] padding round 5, 45 buffers, 24.8 ps a buffer: 133 units on 16 leaves, unit means 1334.6 to 1370.3 ps at SS
   [INFO FLW-0981] slices padded, slow: registers 1350.9 ps, slice port registers 1363 1352 1347 1352 1349 1347
   [INFO FLW-0981] slices padded, fast: registers 913.5 ps, slice port registers 905 901 904 900 893 898
   [INFO FLW-0953] register block, slow: clk 1343.7 ps, axil_clk 1423.1 ps
   [INFO FLW-0953] register block, fast: clk 894.4 ps, axil_clk 873.2 ps
   [INFO FLW-0955] axil_clk root: 15 delay buffers, gap 21.2 ps

The slices' port registers lie within 12.4 ps of the top's register mean at
SS and within 20.5 ps at FF. The register mean is 1.35 ns at SS, 0.55 ns over
the plan's 0.8 ns (DR-24, open). ``axil_clk`` meets ``clk`` at the register
block within 21.2 ps at FF but 79.4 ps at SS: the balance step
(``flow/deint/balance.tcl``) picks the chain length by the smaller gap of the
two corners, and a chain of delay buffers grows faster than the trunk from FF
to SS. The plan's bar of 50 ps at both corners (DR-10) is not met in the flow.

The chain's three rounds put axil_clk at 1,098.9, 1,251.3 and 1,423.1 ps at
SS and 674.4, 773.1 and 873.2 ps at FF. Its path grows by 1.63 from FF to
SS, the trunk of clk by 1.50 (1,343.7 against 894.4 ps). The step stops once
axil_clk is no more than 25 ps early at any corner and does not weigh how
late it then is at the other. By length alone, the best chain would meet clk
within about 43 ps at both corners (axil_clk at about 1,387 ps at SS); with
whole buffers of about 30 ps at SS and 20 ps at FF, one buffer less than the
15 placed would give about 50 ps at SS and 41 ps at FF. A margin needs a
path that changes with the corner as the trunk does.

The hold repair after the tree found 4,722 endpoints and inserted 7,668
buffers. It left -149.7 ps and 15.0 ns of TNS at the two corners together
(RSZ-0064). A session on the tree's database with placement parasitics
(``estimate_parasitics -placement``) grouped what is left:

::

   === fast: 348 hold endpoints below 0
      -118.8     4  decN_ready -> u_crossbar/port_taken[N]$_SDFF_PNN_/D
      -114.3     4  decN_ready -> u_crossbar/g_port[N].u_skid/skid_valid$_SDFF_PNN_/D
      -103.0     4  decN_ready -> u_crossbar/port_block_out[N]$_SDFF_PNN_/D
       -61.4   254  s_axis_tdata[N] -> u_distributor/sN_data[N]$_DFF_P_/D
       -58.7    78  s_axis_tuser[N] -> u_distributor/sN_desc[N]$_DFF_P_/D
   === slow: 290 hold endpoints below 0
      -151.7     4  decN_ready -> u_crossbar/port_taken[N]$_SDFF_PNN_/D
      -145.0     4  decN_ready -> u_crossbar/g_port[N].u_skid/skid_valid$_SDFF_PNN_/D
      -116.0     4  decN_ready -> u_crossbar/port_block_out[N]$_SDFF_PNN_/D
       -57.6    78  s_axis_tuser[N] -> u_distributor/sN_desc[N]$_DFF_P_/D
       -51.4   196  s_axis_tdata[N] -> u_distributor/sN_data[N]$_DFF_P_/D

Every miss left is an input port into its first register: the decoders'
ready inputs into the port registers, and the stream into the input stage.
Their minimum input delay is 0 from the registers' mean arrival, and these
registers are clocked after that mean, so a hold buffer must make up the
difference at both corners.

The worst, ``dec1_ready`` into ``u_crossbar/port_taken[1]``, shows why the
repair stopped there. The SDC written after the tree refers the port's
delay to a register near the mean arrival. Timed at SS without the derates,
the reference arrives at 1,293.0 ps and ``port_taken[1]`` at about 1,356 ps,
and hold is met by 32.8 ps. With the grade's derates, the reference path
takes the early factor and the capture path the late one, end-of-life
included, over their full 1.3 ns, and no reconvergence credit applies
between a port and a register: the reference falls to 1,228.3 ps, the
capture rises to 1,470.9 ps, and hold misses by 151.7 ps (118.8 ps at FF).
The derates thus take 184.5 ps of the port's window at SS. Setup has 135.3
ps at SS and 288.4 ps at FF, so the window at SS, setup and hold together,
is -16.4 ps: no delay cell and no shift of the register's clock can meet
both. The repair put one hold buffer on the path and stopped. The clock
insertion of 1.35 ns, against the plan's 0.8 ns (DR-24), is the cause;
at 0.8 ns the derates would take about 110 ps of the window.

Global routing
==============

Global routing's 20 extra passes took 79 minutes and ended with an overflow
of 194,810, ten times run 14's 19,257 on the old RTL and floorplan; the demand
rose from 2.86 to 3.70 million:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2074416        948110           45.70%            17 /  2 / 92031
   M3             3172194        741751           23.38%             2 / 17 / 60719
   M4             2655333       1098098           41.35%            16 /  1 / 16086
   M5             2548856        277452           10.89%             1 /  10 / 12162
   M6             1673084        572301           34.21%            20 /  1 / 9372
   M7             1686377         66295            3.93%             1 /  7 / 4440
   Total         13810260       3704007           26.82%            57 / 38 / 194810

The congestion report's first 20,000 places hold 63,224 of the overflow:
47,076 at x = 500 to 600 um and 8,462 at 600 to 700 um; by height, 32,923 at
y = 140 to 160 um and 11,474 at 120 to 140 um, which is over the top of slice
2, where the top has only M7. The band's wires are pushed there from the
north band's west of the middle. The nets named most in those places are
repeater chains of the long-wire repair (``wire*``, BUFx12f) between x = 492
and 569 um. Traced through their buffers (run 22), they carry the pair
stages' payload to the slices' write ports. The cells of the band stay at or
below 61% of its area in every 25 um of x from 400 to 850 um, so the
repeaters do not crowd the rows; the band's east-west tracks are what runs
out (design review DR-29).

Detailed routing
================

Detailed routing started on that global routing, with 8 threads. After 23
minutes of its first pass, 20% done, it counted 850,699 faults at 18.3 GB,
and was stopped: at that rate the pass alone would have taken about two
hours, and what it could route follows from the overflow above. GDS and
sign-off of this layout were not reached; run 15 stays the last whole
sign-off run of the top.
