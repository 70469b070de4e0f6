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
after the first pass, 5,418 after the second, 1 after the last (an M3
spacing to VDD at (619.1, 19.2) um), which the repair's incremental routing
cleared.

Repair of the routed top
========================

The finishing stage's repair (``flow/deint/eco.tcl``) ran on the routed
layout's extracted parasitics (``FLW-09xx`` lines of the final stage's log):

================================== ==================================
Step                               Result
================================== ==================================
routed, before the repair          setup -327.4 ps, hold -79.6 ps
axil_clk at the register block     clk 1,162.7 ps, axil_clk 1,403.4 ps at
                                   SS; 742.8 and 886.3 ps at FF; 9 of 13
                                   delay buffers removed (26.6 ps and
                                   15.1 ps a buffer) for a gap of 7.2 ps
clock pins over 50 ps at SS        12 repeaters (worst 124.6 ps)
hold buffers off failing paths     795 removed; setup -274.4 ps
slew                               3,318 pins over the limit at SS, no
                                   design repair
hold repair                        hold -173.7 ps to -75.5 ps
legalisation and routing           691 cells new or resized, 1,983 nets
                                   routed again; 4,193 faults after the
                                   first pass, 0 after the last
================================== ==================================

Two trials of the stage stopped on variables that the final stage's
environment no longer holds (HOLD_SLACK_MARGIN, then FILL_CELLS after the
incremental routing had ended with no fault); both are taken from elsewhere
now. The stage took about 40 minutes, 30 of them in the incremental routing.

Sign-off
========

``signoff run signoff/deint.toml -j 14 --record`` on the routed top, with
the pending file of run 25 at its start:

- Verdict: SIGNOFF FAIL, 24 checks pass; failed: ir; open: slack, clocks,
  electrical, levels (the slice's own run is open).
- Pass: lock, size, design, structure, placement, crossings, bench, equiv,
  grid, coverage, macros, gatesim, parasitics, power (215.2 mW at TT), corners,
  rtl, mutants (2 of 2; the two survivors of DR-27), lvs, exceptions,
  constrained, sdc, routing, drc (536 windows, 45 minutes), goals.
- IR: VDD 1.34% and VSS 1.28% (limit 1.4%); the check failed only because
  run 25's pending row for the drop matched nothing any more (row removed).
- Open under their rows: electrical (slew, 3,381 pins at SS, 1,282 at TT,
  1,183 at FF; worst ``scan_out[12]`` 2.17 ns), slack (setup -274.3 ps at SS
  on 396 of 28,836 endpoints, TNS -26.3 ns, worst ``u_slice_0/rd_valid`` into
  a capture entry's clock gate; hold -69.8 ps at SS, -39.8 ps at TT and
  -51.1 ps at FF at ``dec1_ready`` into ``port_taken[1]``, and -176.7 ps at SS
  in shift mode from ``scan_in[27]`` into ``u_regs/s_axil_rdata[18]``),
  clocks (clock-pin slew 94.4 ps at TT on 4 of 13,345 pins, under
  ``g_capture[4].u_return``).

The project's own checks on the routed top:

======================== ======== ==============================================
Check                    Result   Figure
======================== ======== ==============================================
scan flush               pass     28 chains, pattern of 8,898 bits
reset check              pass     10 outputs known, 500 cycles after release
SLVT share               pass     14.2% of standard cells (at most 35%)
channels                 pass     8.59 to 8.68 um (at most 10)
flat timing              fail     setup -283.9 ps at SS, hold -23.7 ps at FF in
                                  func mode, -176.7 ps at SS in shift mode;
                                  block skew -15.8 ps at SS, -10.7 ps at FF
                                  (run 25: -311.9 ps); slices' spread 58.0 ps
clock trunk layers       fail     85.4% on M6 and M7 (at least 95%)
======================== ======== ==============================================

The IR check, run again alone with the updated pending file
(``signoff run signoff/deint.toml --only ir -j 4``), passes: 2 of 2 items,
VDD and VSS fed at the 170 points a rail of ``signoff/deint.power.toml``.
CI (``.ci/run`` on a clean clone, empty HOME) passed at commit 08dcd1e in
15 minutes.

Not done in this run: the slice was not rebuilt (its open items stand as in
run 25); no design repair ran after placement; the layout picture of the
placed top is run 25's.
