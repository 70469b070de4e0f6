..
   ---------------------------------------------------------------------------
   25_top_band_shift_signoff.rst  Top with the scan port fixes and the shifted slice row, to sign-off
   ---------------------------------------------------------------------------

==================================================================
Run 25: Top with the Port Fixes and a Wider South Band, to Sign-off
==================================================================

The build folder was empty at the start of this run. The slice was rebuilt
from the committed files (``make slice-final THREADS=8``, ``make
slice-abstract THREADS=8``); the top ran with the flow fixes of run 24 and
the slice row moved north (commit 4bcddb2), and went through a whole sign-off
run. Timing is at SS for setup and FF for hold, with ``scan_en`` and
``test_mode`` at 0.

Slice
=====

The slice came out as in run 24: detailed routing with 0 faults, and its
layout picture is byte for byte the committed one
(doc/pictures/slice_routed.png). Its whole sign-off
run (``signoff run signoff/deint_slice.toml -j 4 --record``) gave:

::

   SIGNOFF OPEN deint_slice (not signed off): 25 passed; open: clocks, electrical
   setup_slack_ns=0.012284 hold_slack_ns=0.001172 synth_cells=46170 die_area_um2=28082

Open: slew over the limit on 69 pins at SS (worst ``u_banks/_2629_/A1``,
144.7 ps), and clock-pin slew 84.3 ps at TT on 2 of 10,381 pins under
``add_clk``. The project's own checks on the routed slice:

======================== ======== ==============================================
Check                    Result   Figure
======================== ======== ==============================================
scan flush               pass     4 chains, pattern of 5,410 bits
reset check              pass     6 outputs known, 500 cycles after release
SLVT share               pass     21.5% of standard cells (at most 35%)
clock trunk layers       fail     86.7% on M5 and M6 (at least 95%)
utilization              fail     54.5% cells and SRAMs over the core (52%
                                  within 2 points)
======================== ======== ==============================================

Views for the top
=================

To reach the top's detailed routing sooner, the top was placed and
routed on the slice's views written from its global routing
(``SLICE_ABSTRACT_SOURCE=5_1_grt``), in a separate work folder, while the
slice's detailed routing ran. The abstract written from the global routing is
identical to the routed slice's (``diff`` of the two LEF files: no
difference), as the abstract blocks every layer that holds a shape and the
pins do not move after placement. The timing views differ: the global
routing views take the placement's parasitic estimate. Sign-off of the top
then read the routed slice's views, GDS and netlist. The committed flow
builds the top on the routed slice's views (``make top-final``); a top built
that way has not been run.

Scan ports and parasitics
=========================

With the flow fixes of run 24, the placement has ``scan_in[27]`` on its input
buffer alone (``input404``), and sign-off finds the fixes in place:

- parasitics: every loaded net has full parasitics (run 23: 632 without);
- electrical, port buffers: every port meets a buffer;
- constrained, crossings: no unbound path from ``clk`` into ``axil_clk``.

Their pending rows are removed.

South band
==========

Run 23's first detailed routing pass left most of its faults in the south
band between x = 300 and 800 um, on M2. The route guides of the top's global
routing after the tree, summed over that part of each band and set against
the tracks there (``scripts/guide_usage.tcl`` on each trial's global
routing database), show why:

============================== ======= ======= ======= ============ =====================
Band, x = 300 to 800 um        M2      M3      M4      M6           band height
============================== ======= ======= ======= ============ =====================
south, row in the middle       55.3%   34.6%   65.1%   48.2%        25.4 um
north, row in the middle       35.2%   17.0%   43.0%   24.3%        25.6 um
south, row 5.13 um north       46.0%   28.4%   53.5%   39.5%        30.5 um
north, row 5.13 um north       42.2%   20.9%   53.8%   34.7%        20.5 um
============================== ======= ======= ======= ============ =====================

The south band carries the decoder ports' windows, the capture buffers, the
lanes and their east-west buses; the north band carries the stream and the
write buses. With the row in the middle, the south band's M4 held 65% of its
tracks in guides and M2, which also gives the cells' pin access, 55%. Both
trials routed globally with no overflow (run 23: 1,065, on the flow without
run 24's fixes; which of those changes removed it was not isolated). The row
now sits 5.13 um (19 rows) north of the middle (``flow/deint/outline.py``):
the most loaded layer of either band takes 54% of its tracks. The die, the
channels (8.59 to 8.68 um) and the west and east ends are unchanged; the
north band is 20.47 um, above the outline script's 20 um floor.

Tree and repairs
================

::

   [INFO FLW-0987] padding round 7, 22 buffers, 24.7 ps a buffer: 135 units on 15 leaves, unit means 1288.1 to 1317.0 ps at SS
   [INFO FLW-0988] trunk branches: 494 delay buffers
   [INFO FLW-0981] slices padded, slow: registers 1300.9 ps, slice port registers 1294 1306 1305 1308 1305 1298
   [INFO FLW-0981] slices padded, fast: registers 885.5 ps, slice port registers 862 870 873 871 864 866
   [INFO FLW-0953] register block, slow: clk 1310.1 ps, axil_clk 1349.5 ps
   [INFO FLW-0953] register block, fast: clk 875.5 ps, axil_clk 830.6 ps
   [INFO RSZ-0032] Inserted 8385 hold buffers.

The placement repair put 17,108 buffers in 4,075 nets. The setup repair at
the start of the tree stage left -28.4 ps on 2 endpoints (ideal clocks, from
-341.8 ps); the hold repair after the tree found 5,267 endpoints, inserted
8,385 buffers (run 23: 9,470) and left -85.2 ps on
``u_crossbar/g_port[3].u_skid/skid_valid`` (RSZ-0064). The insertion stays
at about 1.3 ns (DR-24 open).

Detailed routing
================

The committed setting, six passes, ran on 8 threads in 60 minutes, 20.7 GB
at most, and ended with no fault:

::

   [INFO DRT-0199]   Number of violations = 34178.   (pass 0)
   [INFO DRT-0199]   Number of violations = 5636.    (pass 1)
   [INFO DRT-0199]   Number of violations = 3866.    (pass 2)
   [INFO DRT-0199]   Number of violations = 122.     (pass 3)
   [INFO DRT-0199]   Number of violations = 2.       (pass 4)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Run 23's first pass left 38,873, and its second pass was at 20,312 halfway
when it was stopped. A first attempt of this run, from the same global
routing with three passes on 11 threads to save time, left the 3,866 of pass
2 (end-of-line keep-out 1,550, areas to be checked again 884, metal spacing
582; M2 2,048; south band 2,734, north band 1,074); its partial sign-off
run was stopped once the six passes had ended clean, and is not recorded.
The router gives the same counts at 8 and 11 threads.

Sign-off
========

The whole sign-off run (``signoff run signoff/deint.toml -j 12 --record``) on
the routed top with no fault, with the routed slice's views, GDS and
netlist:

::

   SIGNOFF FAIL deint (not signed off): 19 passed; failed: routing, ir, drc, lvs, parasitics, clocks, electrical, constrained; open: slack, levels
   synth_cells=45464 die_area_um2=2.5571e+05 power_mw=215.87 setup_slack_ns=-0.34721 hold_slack_ns=-0.23224

Seven of the eight failed checks failed only on pending rows that nothing
failed under any more (``nothing fails under the pending row ...: remove the
row``): routing, DRC, LVS, parasitics, electrical port buffers, clocks port
skew and the constrained crossings. Those rows are removed. IR failed on an
item that had no row; its row is added. With signoff/pending as committed
after this run, the eight checks concerned were run again on the same layout
(``--only parasitics,electrical,clocks,constrained,lvs,routing,ir,levels``,
its own ``--out``): parasitics, LVS, routing and constrained pass, and
electrical, IR, clocks and levels are open under their rows (SIGNOFF
PARTIAL, as any ``--only`` run is). A whole run with the new pending file
has not been made.

=========== ====== ============================================================
Check       Result Figure
=========== ====== ============================================================
lock, size, pass   45,464 cells at synthesis in sign-off's count
design,
structure,
placement,
grid,
macros,
corners,
sdc,
exceptions,
rtl
bench,      pass   16 of 16 items, 24 of 24 gate-level items; coverage 3 of
gatesim,           3; equivalence 6 of 6 (scan outputs not compared, scan_en
coverage,          and test_mode at 0); mutants 2 of 2, the two survivors of
equiv,             design review DR-27
mutants
crossings   pass   5 of 5
routing     pass   no rule broken on the routed top (the row of run 23 only)
drc         pass   on 536 of the die's 2,680 windows; 294,652 markers in 18
                   rules that stock blocks break too are not judged (the row
                   of run 23 only)
lvs         pass   metal and vias traced to the cells' pins, no short (the
                   row of run 23 only)
parasitics  pass   every loaded net (the row of run 23 only)
electrical  fail   3,272 pins over the slew limit at SS, worst
                   ``scan_out[12]`` 1.93 ns; port buffers pass
clocks      fail   clock-pin slew 125.3 ps at TT on 3 of 13,339 pins; port
                   skew passes
constrained pass   crossings bound (the row of run 23 only)
slack       open   setup -347.2 ps at SS on 796 of 28,824 endpoints (TNS
                   -100.5 ns), -39.6 ps at TT on 1; hold -232.2 ps at SS on
                   48, -158.4 ps at TT, -150.7 ps at FF; the shift mode
                   meets setup and misses hold as func
ir          fail   VDD 15.4% at ``wire7222`` (996.5, 31.6 um), VSS 9.2%
                   (at most 1.4%), static, fed at the 34 bump points a rail
power       pass   215.9 mW at TT, each slice counted with its own 28.3 mW
levels      open   the slice's own run is SIGNOFF OPEN
goals       pass   2 of 2
=========== ====== ============================================================

The worst setup path runs from ``u_distributor_reset_stage`` through eleven
buffers, two inverters and an OR gate to the enable of
``u_distributor/g_stage[5].u_stage_payload/u_clock_gate/u_icg`` at slice 5,
arriving 2,109 ps after the edge against 1,256 ps at the launching
register's clock pin. The worst hold path launches at
``u_counters/stall_cycles[24]``, clocked at 1,064 ps (SS, early derate),
and reaches ``u_regs/s_axil_rdata[24]`` at 1,341 ps, whose ``axil_clk``
arrives at 1,561 ps (late derate): slack -232.2 ps.

Own checks on the routed top
============================

================== ======== =====================================================
Check              Result   Figure
================== ======== =====================================================
flat timing        fail     func SS: setup -347.2 ps (TNS -122.6 ns), hold
                            -232.2 ps; func FF: setup +104.2 ps, hold -150.6
                            ps; shift SS and FF: setup +921.2 and +1,325.4
                            ps, hold as in func. Block skew (clk at the
                            registers on paths to and from axil_clk, less
                            axil_clk at its registers) -311.9 ps at SS,
                            -186.6 ps at FF; slice skew 82.5 ps at SS, 60.6
                            ps at FF
end-of-life slack  fail     clk -347.2 ps, axil_clk +181.8 ps (func, SS,
                            derate 1.05)
reset check        pass     10 control outputs known from the third (core) and
                            fifth (AXI4-Lite) edge after release, synthesized
                            netlist; the same on the final netlists
scan flush         pass     28 chains (the slices' 24 and the top's 4), 75,609
                            flops, longest 4,415; pattern of 8,894 bits
SLVT share         pass     14.1% of standard cells (at most 35%)
clock trunk layers fail     86.3% of trunk length on M6 and M7 (at least 95%);
                            M4 5.9%, M5 3.9%, M3 2.3%, M2 1.5%
channels           pass     8.59 to 8.68 um (at most 10); bands 30.51 um
                            south, 20.47 um north
================== ======== =====================================================

Flat timing reads both levels' final netlists and parasitics
(``make flat-timing``). Its worst setup endpoints are those of the top's
sign-off (the write stage's clock gate, then ``u_control``), and its setup
WNS and hold WNS equal sign-off's; its setup TNS is -122.6 ns against
sign-off's -100.5 ns, a difference that was not broken down.

What is open
============

- Setup at SS: the distributor's reset stage reaches the clock gate of
  slice 5's write stage, 1 mm east, in one cycle (-347.2 ps), as do the
  AXI4-Lite reset into the control stages and ``clear_toggle`` into the
  counters. The write stages of design review DR-29 need a local reset
  register each, as the capture buffers and ports have (an RTL change with
  this report as its reason), and the ``axil_clk`` to ``clk`` paths need the
  block skew below.
- Hold at every corner, counters into the AXI4-Lite read data: flat timing
  reads a block skew of -311.9 ps at SS. The counters' ungated registers,
  on leaf ``northwww`` of the trunk, are clocked at 1.06 ns at SS (early
  derate), while ``axil_clk`` reaches the read data registers at 1.56 ns
  (late derate); the padding of the trunk balances the units' means and the
  register block's clk registers, not these registers against ``axil_clk``.
- Electrical slew at 3,272 pins at SS: the slices' scan outputs run 1 mm to
  the west edge with slew up to 1.93 ns, and the placement repair's wire
  buffers see up to 1.02 ns at their inputs on the routed parasitics; the
  flow repairs no design rule after the tree (``SKIP_INCREMENTAL_REPAIR``).
  A scripted design repair on the routed layout is the next stage.
- Clock-pin slew 125.3 ps at TT on 3 pins of the port reset stages.
- IR drop 15.4% on VDD in the south band under slice 4 and 9.2% on VSS
  (1.4%).
- Clock trunk layers at both levels, slice utilization, DR-24's insertion
  (about 1.3 ns).
- The top on the committed flow from the routed slice's views, rather than
  the global routing views used here.
