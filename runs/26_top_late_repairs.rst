..
   ---------------------------------------------------------------------------
   26_top_late_repairs.rst  Top with the write stage change, a stronger grid and late repairs
   ---------------------------------------------------------------------------

=====================================================================
Run 26: Top with Local Stage Resets, a Stronger Grid and Late Repairs
=====================================================================

The slice stood as built in run 25 (its stamps unchanged, views from its
routed layout). The top was built by the committed flow on the routed slice's
views (``make top-global-route THREADS=8``, then ``make top-final
THREADS=8``), for the first time since run 19, and signed off whole. Timing
is at SS for setup and FF for hold, with ``scan_en`` and ``test_mode`` at 0.

Causes read on run 25's routed top
==================================

Paths were read in a timing session of our own on sign-off's layout and SS
parasitics of run 25, with the SDC and derates that sign-off reads.

- ``u_slice_5/wr_valid`` (-243.0 ps): the stage's flag flop drove, through
  four wire buffers, an inverter that the placer had put about 300 um away,
  and six more wire buffers back to the slice's pin.
- ``g_capture[2].u_capture`` from ``u_slice_2/sts_conflict`` (-219.0 ps): the
  capture register sat at the west end; the slice's own output path (629 ps)
  and 17 wire buffers fell in one cycle.
- ``u_distributor/s0_data[217]`` from ``s_axis_tdata[217]`` (-164.7 ps): nine
  hold buffers on the input, 480 ps at SS; without them the path had about
  280 ps to spare.
- The crossbar's lanes from ``read_index`` (-184.4 ps): the launching
  register's clock came 207 ps after the capturing one, with the OCV derates
  on about 1.1 ns of insertion.
- The register block: ``axil_clk`` reached ``u_regs`` at 1,447 ps and ``clk``
  the counters at 1,158 ps at SS (FF: 905 and 728 ps), so the counters' hold
  into the read data and the clear toggles' setup into the counters missed
  by the gap, which the flow had balanced to within 45 ps on the placement's
  estimate.
- IR drop: the M5 straps of the bands ended at the slices' halo, a rail short
  of the last row beside each slice, whose VDD rail was then fed only from
  the channels; fed at one row of bumps along the middle, each M9 strap also
  carried its current up to 95 um.

Grid trials
===========

Sign-off's own drop script of run 25 (``ir/VDD.tcl``, the instance powers of
its power check, the kit's resistances) was run again on run 25's routed
layout with the grid ripped up and built again from a trial ``pdn.tcl``, and
with the bumps as an area array (one a rail every 40 um in both directions).

============================================ ========== ==========
Grid                                         worst VDD  mean VDD
============================================ ========== ==========
run 25 grid, bumps along the middle (run 25) 15.43%     7.1%
run 25 grid                                  8.93%      1.26%
halo of 0.54 um (v1)                         3.92%      1.23%
v1, M5 at 2.7 um                             3.52%      1.21%
v1, M7 at 5.4 um and M8 at 10 um             1.38%      0.18%
v1, M7 at 5.4 um and M8 at 6.4 um            1.15%      0.12%
v1, M8 at 6.4 um (committed)                 1.34%      0.14%
============================================ ========== ==========

The drop lies in the straps above M6. M8 carries no signal, so it alone was
made denser; M7 carries the top's north-south signals over the slices.

Flow trials at global routing
=============================

Two trials went as far as global routing before the committed flow:

- With the placement's design repair 30% below the slew limit
  (``SLEW_MARGIN = 30``, ``CAP_MARGIN = 20``), placement put in 28,189
  buffers in place of 17,154, the hold repair after the tree 10,478 hold
  buffers, and global routing ended with an overflow of 16,605, 4,458 of its
  5,604 reported places with no capacity, over slice 3 and the middle of the
  north band (run 25: no overflow). The flow's design repair at global
  routing then handled 5,000 of 88,512 nets in 4 minutes; it was stopped, and
  both repairs were taken out.
- Without the margin, the hold repair after the tree still put in 11,041 hold
  buffers (run 25: 8,385), 4,500 of them in x = 650 to 800 um of the north
  band (run 25: 2,600), 2,000 of them on the stream inputs, and global routing
  ended with an overflow of 18,603 in the same place. Its closing incremental
  call stopped the step (GRT-0116). The hold repairs were then allowed the
  kit's hold buffers (HB4xp67 about 2.6 times BUFx2's delay at FF), and the
  closing calls the overflow.

Global and detailed routing
===========================

With the kit's hold buffers, the hold repair after the tree put in 5,097
hold buffers (run 25: 8,385) and global routing ended with no overflow. A
trial of the late repairs at global routing, on its parasitics, stopped the
step: the database edits left the parasitic estimate inconsistent (EST-0104),
so they run on the routed top alone. The hold repair at global routing put in
43 hold buffers. Detailed routing, six passes at 8 threads: 31,913 faults
after the first pass, 5,418 after the second.
