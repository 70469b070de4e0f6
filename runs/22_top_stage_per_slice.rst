..
   ---------------------------------------------------------------------------
   22_top_stage_per_slice.rst  Trial: one write stage per slice, at global routing
   ---------------------------------------------------------------------------

==========================================================
Run 22: Trial of One Write Stage per Slice, Global Routing
==========================================================

Run 21's global routing overflowed west of the middle of the north band. A
session on its database counted the nets that cross the band at a given x
with every pin in the band:

::

   x=450 nets crossing: 1647, all pins in north band: 1087
   x=500 nets crossing: 1792, all pins in north band: 1097
   x=550 nets crossing: 2079, all pins in north band: 1261
   x=600 nets crossing: 1818, all pins in north band: 1035
   x=650 nets crossing: 1694, all pins in north band: 877

Traced through their buffers to the registers they join, the 1,261 nets at
x = 550 um are 840 segments from the pair stages' payload to the slices'
write ports, 256 and 78 from the broadcast register's data and descriptor
to the pair stages, and 28 of the scan chains. The band is 25.6 um high and
runs east to west on M2, M4 and M6 only, about 1,150 tracks after the
global router's adjustments. Each pair stage
(``u_distributor/g_pair[N].u_pair_payload``, 200 um wide, centred between
its two slices) sends each of its 334 bits about 215 um along the band to
the pins of both slices.

The trial gives each slice a stage of its own, in a region of 200 um centred
on that slice, so that a stage's wires drop to its slice's pins and the
broadcast runs along the band once. The RTL change makes the distributor's
stage loop run over the slices with one member each; the floorplan's pair
regions of the north band become one region a slice. Neither change is in
the repository. The trial was synthesized and placed with 4 threads in a
work folder of its own, on the views of run 20's slice, and both it and run
21's placement were routed globally without a tree (``3_place``, the
adjustments of ``flow/deint/pre_grt.tcl``, 5 extra passes), to compare the
two floorplans alone.

====================================== ================= =================
Figure, placed, no tree                Run 21 (pair)     Trial (slice)
====================================== ================= =================
cells at synthesis, with the slices    46,970            47,959
global routing demand                  3,099,967         2,201,768
overflow, M2, M4, M6 (east-west)       4,809, 5,111,     0, 0, 0
                                       1,113
overflow, M3, M5 (north-south)         17,611, 2,478     20,944, 3,570
overflow, total                        31,140            24,514
setup WNS before repair, ideal clock   -362.3 ps, 26     -561.4 ps, 38
and failing endpoints
====================================== ================= =================

With one stage a slice, global routing finds room for every east-west wire,
and the demand falls by 29%. The north-south overflow of both, 1 a gcell,
lies in gcells over the slices at y = 20 to 160 um, all along the strip.
After the tree run 21 had 60,719 on M3 and 12,162 on M5 of its 194,810; its
cause is not diagnosed yet.

The trial is not taken into the design:

- It adds 989 cells, which would take the top's own logic from 41,162 to
  about 42,150 cells, over sign-off's ceiling of 42,000 (1.5 times the
  setting of 28,000). A saving of the same size elsewhere in the top has to
  come with it.
- Its placed timing is worse: the slices' write valids miss by up to 417.2
  ps (run 21's placement: 204.2 ps), since the stage chains of
  ``flow/deint/stage_chains.tcl`` were written for pair stages, and the
  trial did not move the new stages' flags.

Second trial: no inverters between the stages
=============================================

ASAP7's flop has only QN, so each bit of a ``deint_data_register`` is a flop
and an inverter at synthesis (334 DFFHQNx1 and 334 INVx3 in each pair stage
of run 21). In the second trial the register takes a parameter that drives
its output inverted, so that the two inverters cancel inside it and the
flop's QN is the output. The broadcast register hands on the complement of
the stream, and each slice stage stores that complement and drives the true
value. The bench passes (``signoff run signoff/deint.toml --only
lock,design,bench`` in the trial's folder: 16 of 16 items). The trial was
then placed and routed globally as above, with 6 threads.

====================================== ================= =================
Figure, placed, no tree                Run 21 (pair)     Second trial
====================================== ================= =================
cells at synthesis, with the slices    46,970            45,621
slice stage (or pair stage), cells     668               334
global routing demand                  3,099,967         2,331,974
overflow, M2, M4, M6 (east-west)       4,809, 5,111,     0, 0, 0
                                       1,113
overflow, total                        31,140            25,466
setup WNS before repair, ideal clock   -362.3 ps, 26     -789.5 ps, 863
and failing endpoints
====================================== ================= =================

The cells now lie 1,349 below run 21's, so the ceiling no longer stands in
the way. Timing does: the broadcast register, near the middle of the strip,
reaches the stages of the end slices up to 520 um away, where the pair
stages lay 420 um away, and each bit's flop drives that wire and six stages
from its QN. 863 endpoints miss before the repair, the worst of the
broadcast -565.3 ps into slice 0's stage, and a capture buffer's return
stage -789.5 ps (which the stage chains of ``flow/deint/stage_chains.tcl``
move in the committed flow; the trial did not adapt them). A broadcast
register for each half of the strip, or the stage chains extended to the
new stages, is the next step; neither is tried.

Design review DR-29 records the finding.
