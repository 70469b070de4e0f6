..
   ---------------------------------------------------------------------------
   30_top_routed_crossings.rst  Routed top with the crossing registers and the pins' skew
   ---------------------------------------------------------------------------

=================================================================
Run 30: Routed Top with the Crossing Registers and the Pins' Skew
=================================================================

The slice stood as rebuilt in run 29 (its stamps unchanged, views from its
routed layout, one Liberty file a corner, each written in a session of its
own). The top was built by the committed flow at commit 529a549 (``make
THREADS=8 top-final``): through global routing in the build of run 29, then
detailed routing (1 h 48 min, 4 faults left after its passes) and the
finishing stage with the repair of the routed top (1 h 58 min, of which the
incremental detailed routing took about 70 min and ended with 0 faults).
Timing is at SS for setup and FF for hold, with ``scan_en`` and
``test_mode`` at 0, and with the pins' 50 ps in the uncertainty of every
path between ``clk`` and ``axil_clk`` (78 ps setup, 58 ps hold).

Crossings at global routing
===========================

A timing session of our own on the global-routing database, with the level's
SDC and global routing's parasitic estimate, read the crossings ahead of the
repair:

::

   [INFO FLW-0926] crossings, 5_1_grt: clk to axil_clk setup -38.7 ps at u_regs/s_axil_rdata[22],
     clk to axil_clk hold -37.8 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup -221.8 ps at u_control/g_registers.stages[0][5],
     axil_clk to clk hold 207.8 ps at u_regs/ctrl_enable_taken

On that estimate ``axil_clk`` reached the register block about 280 ps after
``clk`` at SS and 175 ps at FF, taken as the mean of each crossing's launch
and capture arrivals, which carry the derates in opposite directions. On
the placement estimate at the tree stage the two had been within 44 ps
(run 29): the ``axil_clk`` path is a chain of 13 delay buffers and 29 trunk
buffers along the north band, whose wires the placement estimate
underrates. Global routing's hold repair filled that gap with hold buffers:
seven HB4xp67 on the read sample into ``s_axil_rdata[22]`` (about 800 ps at
SS), three on ``CTRL``'s mask into the control chain's first stage (about
390 ps at SS, 637 ps of data path against 415 ps that setup left).

Repair of the routed top
========================

The finishing stage's log (``6_report.log``) gives the crossings on the
routed layout's extraction, after the repair and after the incremental
routing:

::

   [INFO FLW-0926] crossings, routed: clk to axil_clk setup -71.6 ps at u_regs/s_axil_rdata[22],
     clk to axil_clk hold -62.5 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup -273.8 ps at u_control/g_registers.stages[0][2],
     axil_clk to clk hold 163.3 ps at u_regs/ctrl_enable_taken
   [INFO FLW-0904] eco, register block, slow: clk 1147.4 ps, axil_clk 1418.2 ps
   [INFO FLW-0904] eco, register block, fast: clk 734.5 ps, axil_clk 898.2 ps
   [INFO FLW-0908] eco: axil_clk chain of 13 buffers, 26.3 15.0 ps a buffer; change -10 for a gap of 13.5 ps
   [INFO FLW-0919] eco: round 0, 537 hold buffers on paths below 0 with room, 377 removed,
     setup -247.9 ps, hold -152.0 ps
   [INFO FLW-0901] eco, sized: setup -66.5 ps, hold -152.0 ps
   [INFO FLW-0901] eco, repaired: setup -66.4 ps, hold -55.0 ps
   [INFO FLW-0926] crossings, repaired: clk to axil_clk setup 47.7 ps at u_regs/s_axil_rdata[16],
     clk to axil_clk hold 12.8 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup 0.1 ps at u_control/g_registers.stages[0][2],
     axil_clk to clk hold 28.1 ps at u_regs/ctrl_enable_taken
   [INFO FLW-0904] eco, register block, slow: clk 1139.2 ps, axil_clk 1167.3 ps
   [INFO FLW-0904] eco, register block, fast: clk 728.1 ps, axil_clk 752.3 ps
   [INFO FLW-0901] eco, rerouted: setup -127.7 ps, hold -54.0 ps
   [INFO FLW-0926] crossings, rerouted: clk to axil_clk setup 3.5 ps at u_regs/s_axil_rdata[18],
     clk to axil_clk hold 10.5 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup -10.5 ps at u_control/g_registers.stages[0][2],
     axil_clk to clk hold 35.7 ps at u_regs/ctrl_enable_taken

The balance took 10 of the 13 delay buffers off ``axil_clk``, and the
register block's clocks came out 28.1 ps apart at SS and 24.2 ps at FF
after the incremental routing, ``axil_clk`` the later. With the hold buffers
that setup no longer allowed taken off and hold repaired, three of the four
crossing figures are met on the rerouted layout. Setup into the control
chain's first stage misses by 10.5 ps. It cannot be closed by the balance
alone: the worst setups of the two directions, +3.5 ps and -10.5 ps, move
by the same amount in opposite directions with the ``axil_clk`` delay, so
they sum to -7.0 ps whatever the chain. The data delay of one of the two
setup paths has to shrink, which needs another round of the repair on the
routed layout; none ran in this run.

The repair took 377 hold buffers off paths that missed setup in one round,
and the worst hold went from -62.5 ps to -152.0 ps: the room it requires
through a buffer (35 ps) is below an HB4xp67's delay at FF (about 38 to
43 ps), and buffers on converging paths were taken together. The hold
repair then inserted 8 buffers and stopped within its margin at -55.0 ps
(RSZ-0064, 576 endpoints found). This is a weakness of
``flow/deint/late_repair.tcl`` (``eco_unhold``), open.

Sign-off
========

``signoff run signoff/deint.toml -j 10 --record`` on the finished top,
with the project's own checks beside it at four threads. Verdict: SIGNOFF
OPEN, 25 checks pass (lock, size, design, structure, crossings, placement,
bench, equiv, grid, coverage, macros, parasitics, corners, gatesim, rtl,
power at 45.8 mW, lvs, mutants, ir, exceptions, constrained, sdc, routing,
drc, goals); open under their pending rows: slack, clocks, electrical,
levels. Its figures are in ``runs/signoff.csv``. Power reads 45.8 mW
against run 26's 215.2 mW; the cause was not read in this run.

=================== ============================================================
Check               Result
=================== ============================================================
slack               OPEN: setup -127.7 ps at SS on 104 of 28,956 endpoints
                    (TNS -2.206 ns), worst ``u_distributor/u_s1_data/stored[219]``
                    into stage 5's payload; hold -59.2 ps at SS on 38
                    endpoints, -26.8 ps at TT, -38.4 ps at FF, the decoder
                    ports' ready inputs into the crossbar's skid and
                    ``port_taken`` registers; shift mode the same (run 26:
                    -274.3 ps on 396, TNS -26.3 ns; shift hold -176.7 ps at
                    ``scan_in[27]``)
electrical          OPEN: 3,544 pins over the slew limit at SS, 1,242 at TT,
                    1,138 at FF, worst ``wire7980/A`` 1.141 ns
clocks              OPEN: clock-pin slew 76.9 ps at TT on 1 of 13,405 pins,
                    ``g_capture[4].u_return`` (limit 60 ps), after the
                    repair's 10 clock repeaters
routing             PASS
lvs                 PASS
ir                  PASS: VDD 1.04%, VSS 1.10% (limit 1.4%)
bench, coverage,    PASS: 16 of 16 bench items; coverage, mutants (2 of 2
mutants             items), equivalence and gate-level runs pass
drc                 PASS: 536 windows, the run's last check at 6,359 s
levels              OPEN: the slice's own whole run is SIGNOFF OPEN
=================== ============================================================

The crossings in sign-off's timing tables (``timing/func/CORNER/sta.tsv``,
worst path at each endpoint):

============================================ ========== ========== ==========
Crossing                                     SS         TT         FF
============================================ ========== ========== ==========
setup, read sample into ``s_axil_rdata``     +3.5 ps    +341.1 ps  +483.7 ps
setup, ``CTRL`` into the control chain       -10.5 ps   +314.4 ps  +452.6 ps
hold, read sample into ``s_axil_rdata``      n/a        n/a        +37.5 ps
hold, ``CTRL`` into its ``clk`` register     n/a        +114.0 ps  +60.1 ps
============================================ ========== ========== ==========

At SS and TT the worst hold at the read data endpoints is their own hold
loop (+110.4 ps and +75.5 ps), so the crossing into them has more; at SS the
worst hold into the ``CTRL`` registers and the control chain's first stage
is +138.9 ps. Sign-off's two setup figures equal the finishing stage's own.

Own checks
==========

``make THREADS=4`` with each target in turn, on the finished top:

======================== =======================================================
Check                    Result
======================== =======================================================
scan-flush-top           PASS: 28 chains, 75,675 flops, pattern of 8,936 bits
reset-xcheck-top         PASS: 10 control outputs, 500 cycles after release
clock-layers-top         FAIL: trunk on M6 and M7 86.8% (at least 95%)
slvt-share-top           PASS: 13.9% of standard cells (at most 35%)
floorplan-figures-top    PASS: channels between slices 8.59 to 8.68 um
flat-timing              FAIL: setup -172.9 ps at SS (TNS -17.3 ns), worst
                         ``s_axis_tdata[65]`` into the distributor's first
                         stage; hold -6.8 ps at SS and -14.0 ps at FF; block
                         skew -30.4 ps at SS, -22.9 ps at FF; the slices'
                         mean arrivals within 48.2 ps at SS
======================== =======================================================

Flat timing reads the slices' own netlists and parasitics in place of their
views. Its worst setup lies on the stream's input ports into the
distributor's first stage, where sign-off reads -93.8 ps at
``s0_data[65]``; the cause of the 79 ps between the two was not read in
this run. Its hold is better than sign-off's (-14.0 against -38.4 ps at
FF).

Open after this run
===================

- Setup from ``CTRL`` into the control chain's first stage, -10.5 ps at SS
  with the pins' skew: a second round of the repair on the routed layout,
  which shortens that path's data delay, did not run.
- ``eco_unhold`` takes off hold buffers that hold needs, since its room of
  35 ps lies below the buffer's delay at FF.
- The top's setup, hold, transition, clock-pin slew and trunk layers, as in
  the table above and ``signoff/pending``.
