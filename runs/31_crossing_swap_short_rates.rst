..
   ---------------------------------------------------------------------------
   31_crossing_swap_short_rates.rst  Crossing setup by a threshold swap, rates of short blocks
   ---------------------------------------------------------------------------

==================================================================
Run 31: Crossing Setup by a Threshold Swap, Rates of Short Blocks
==================================================================

The slice and the top's finishing stage stood as built in run 30 (their
stamps unchanged). A new last stage of the top (``make THREADS=8
top-eco``, ``flow/deint/eco_crossings.tcl``) took the crossing from
``CTRL`` into the control chain's first stage from -10.5 ps to +13.6 ps at
SS with one threshold swap on the finished layout, and the top went through
sign-off again. The measurement run ``+test=rates`` gave the rates of short
blocks. Timing is at SS for setup and FF for hold, with ``scan_en`` and
``test_mode`` at 0, and with the pins' 50 ps in the uncertainty of every
path between ``clk`` and ``axil_clk`` (78 ps setup, 58 ps hold).

The missing path
================

Sign-off's own SS session of run 30 (its libraries, its extraction and
``flow/deint/func.sdc``), asked for the worst path from ``axil_clk`` to
``clk``:

::

   u_regs/ctrl_mask[2]/CLK        1259.54   axil_clk at the register
   u_regs/ctrl_mask[2]/QN           80.89
   u_regs/hold20875 (HB4xp67_R)    123.80
   u_regs/wire17509 (BUFx2_L)       34.05
   u_regs/hold20876 (HB4xp67_R)    128.08
   u_regs/wire17508 (BUFx2_SL)      31.21
   u_regs/hold20877 (HB4xp67_R)    139.44   fanout 2
   u_regs/wire17507, wire17506      79.51
   u_regs/_1434_ (NAND2x1_R)        20.61
   u_control/g_registers.stages[0][2]/D     arrival 1902.47
   clk at that register           1994.32   (943 ps later edge)
   inter-clock uncertainty         -78.00
   library setup time              -24.31
   slack                           -10.46

``axil_clk`` reaches the mask register 208 ps after ``clk`` reaches the
first stage (1,259.5 against 1,051.3 ps), where the register block's
registers are within 28.1 ps of each other on average: the first stage
hangs on another leaf of ``clk``. Three hold buffers take 391 ps of the
643 ps of data path. A timing session of our own on the same layout, with
the flow's slow and fast corners, read hold through them:

::

   u_regs/hold20875..20877   setup -10.5 ps
     slow hold 191.4 ps, fast hold 50.1 ps   into u_regs/ctrl_mask_taken[2]
   u_regs/wire17507          setup -10.5 ps
     slow hold 242.3 ps, fast hold 79.4 ps   into u_control/g_registers.stages[0][2]

The three buffers serve the same bit's ``clk`` register for reads
(``ctrl_mask_taken[2]``), whose hold at FF needs them, and the first stage
shares them. The same session swapped each buffer one threshold faster,
one at a time and back:

=================== ========= ==================== ============================
Swap                Setup, SS Hold FF, first stage Hold FF, ``ctrl_mask_taken``
=================== ========= ==================== ============================
none (as routed, R) -10.5 ps  +79.4 ps             +50.1 ps
hold20877 to L      +27.8 ps  +71.5 ps             +42.1 ps
hold20876 to L      +38.5 ps  +64.4 ps             +35.0 ps
hold20875 to L      +38.5 ps  +57.6 ps             +28.2 ps
hold20877 to SL     +38.5 ps  +66.8 ps             +37.4 ps
=================== ========= ==================== ============================

The L rows add up, each keeping the swaps above it; the SL row swaps
hold20877 alone. From +38.5 ps the worst setup into the first stage is
another path. One swap closes the path with hold at FF above the
flow's 10 ps margin at both endpoints, and a threshold swap keeps the
cell's layout and wires, so the layout needs no routing.

The crossings' stage
====================

``flow/deint/eco_crossings.tcl`` runs after the finishing stage, in a work
folder of its own (``build/deint_eco``), on the finishing stage's layout,
constraints and parasitics. Each cell on a crossing path below 0 ps of
setup goes one threshold faster, the slowest cell first, and stays where
the path's setup improves and hold through the cell stays at or above
10 ps at both corners; otherwise it goes back. It writes the top's final
files, and the stage's GDS is merged as the flow's. Its log
(``eco_crossings.log``):

::

   [INFO FLW-0931] eco_crossings, finished: setup -142.5 ps, hold -27.2 ps
   [INFO FLW-0926] crossings, finished: clk to axil_clk setup 3.5 ps at u_regs/s_axil_rdata[18],
     clk to axil_clk hold 10.5 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup -10.5 ps at u_control/g_registers.stages[0][2],
     axil_clk to clk hold 35.7 ps at u_regs/ctrl_enable_taken
   [INFO FLW-0933] eco_crossings: u_regs/hold20877 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L,
     setup at u_control/g_registers.stages[0][2] -10.5 to 27.8 ps, hold through it 42.1 ps
   [INFO FLW-0935] eco_crossings: 1 threshold swaps kept, 0 undone
   [INFO FLW-0931] eco_crossings, swapped: setup -142.5 ps, hold -27.2 ps
   [INFO FLW-0926] crossings, swapped: clk to axil_clk setup 3.5 ps at u_regs/s_axil_rdata[18],
     clk to axil_clk hold 10.5 ps at u_regs/s_axil_rdata[1],
     axil_clk to clk setup 13.6 ps at u_control/g_registers.stages[0][5],
     axil_clk to clk hold 35.7 ps at u_regs/ctrl_enable_taken

The whole-design figures of this session (-142.5 ps, -27.2 ps) are on the
finishing stage's parasitics read for both corners, where the finishing
stage's own report gave -127.7 ps and -54.0 ps; sign-off's figures follow.
The stage took about 7 minutes at 8 threads, with the GDS merge and the
picture, which shows no change from run 30's.

Sign-off
========

``signoff run signoff/deint.toml -j 10`` on the crossings' stage's final
files (``make THREADS=10 signoff-top``, 2 h 2 min, DRC the last check at
7,207 s), with the project's own checks beside it at four threads.
Verdict: SIGNOFF OPEN, 26 checks pass (lock, size, design, structure,
crossings, placement, bench, equiv, grid, coverage, gatesim, parasitics,
macros, corners, rtl, power, mutants, lvs, ir, exceptions, constrained,
sdc, routing, drc, goals, record); open under their pending rows: slack,
clocks, electrical, levels. Every figure of ``runs/signoff.csv`` repeats
run 30's, and the record check compares them and passes.

=================== ============================================================
Check               Result
=================== ============================================================
slack               OPEN: setup -127.7 ps at SS on 103 endpoints (TNS
                    -2.196 ns; run 30: 104, -2.206 ns), worst
                    ``u_distributor/u_s1_data`` into stage 5's payload; hold
                    -59.2 ps at SS, -26.8 ps at TT, -38.4 ps at FF at the
                    decoder ports' ready inputs, shift mode the same
electrical          OPEN: 3,544 pins over the slew limit at SS, 1,242 at TT,
                    1,138 at FF, worst ``wire7980/A`` 1.141 ns
clocks              OPEN: clock-pin slew 76.9 ps at TT on 1 of 13,405 pins,
                    ``g_capture[4].u_return``
routing, drc, lvs   PASS: 0 router violations, 536 DRC windows
ir, power           PASS: 1.10% worst drop, 45.8 mW
levels              OPEN: the slice's own whole run is SIGNOFF OPEN
=================== ============================================================

The crossings in sign-off's timing tables (``timing/func/CORNER/sta.tsv``,
worst path at each endpoint):

============================================ ========== ========== ==========
Crossing                                     SS         TT         FF
============================================ ========== ========== ==========
setup, read sample into ``s_axil_rdata``     +3.5 ps    +341.1 ps  +483.7 ps
setup, ``CTRL`` into the control chain       +13.6 ps   +330.2 ps  n/a
hold, read sample into ``s_axil_rdata``      n/a        n/a        +37.5 ps
hold, ``CTRL`` into its ``clk`` register     +159.4 ps  +114.0 ps  +60.1 ps
============================================ ========== ========== ==========

An n/a marks a corner where every such endpoint's worst path is another
one: the read data's own hold loop at SS and TT (+110.4 ps and +75.5 ps),
the synchronized ``axil_rst_n`` into the control chain's first stage at FF
(+459.2 ps). Through the swapped buffer, hold at FF reads +66.6 ps into
``ctrl_mask_taken[2]`` and +96.1 ps into the first stage's bit 2.

Own checks, ``make THREADS=4`` with each target in turn, on the final
files: scan flush (28 chains), reset X-check (10 outputs), SLVT share
(13.9%) and floorplan figures (channels 8.59 to 8.68 um) pass; clock trunk
layers (86.8% on M6 and M7) and flat timing (setup -172.9 ps at SS, hold
-14.0 ps at FF) fail, each with run 30's figures.

Rates of short blocks
=====================

``python3 scripts/read_rates.py --out DIR --parts 2 3 --saturated-lengths
128 136 144 152 160 176 --steady-lengths 128 136 144 152 160 176`` (66
runs, 4.8 minutes on 4 processes after a 281 s build). Part 3 sends one
length back to back from S = 0 and measures from the edge at which the last
port took its first beat to the edge at which the first port took its last;
its input rate is over the whole stream. Part 2 sends 40 blocks from random
starts, under eight seeds, and from S = 0, and measures from the first beat
of block 8 to the last beat of block 32. In LLRs a cycle, by part, with
part 3's count of blocks; the bound is the stream's, N over ceil(N / 32)
beats.

=== ===== ============== ========== ================ ========
N   Bound 3: in/out, 192 3: out, 24 2: random starts 2: S = 0
=== ===== ============== ========== ================ ========
128 32.00 23.654/23.333  23.916     23.718 (all)     23.718
136 27.20 17.067/16.520  16.911     16.471 to 23.117 16.744
144 28.80 17.312/16.730  17.116     16.696 to 24.000 16.696
152 30.40 17.570/16.952  17.659     16.889 to 25.767 17.000
160 32.00 32.000/32.000  32.000     26.503 to 28.178 32.000
176 29.33 29.333/29.440  30.000     28.819 to 29.770 29.082
=== ===== ============== ========== ================ ========

Part 3 counts 2,961 to 3,142 port cycles between blocks while a block
waited for a port at N = 136 to 152 over 192 blocks, 1,079 at N = 128, and
none at 160 and 176. At N = 128 the figures repeat run 29's. The run
records no state of the allocator, so it neither confirms nor rules out a
cause of DR-30, which stays open. Lengths from 176 up are at the stream's
bound from S = 0 in this run (176) and in run 29 (520, 1,000 and the powers
of two from 256).

Open after this run
===================

- ``eco_unhold`` in the repair of the routed top takes off hold buffers
  that hold needs, since its room of 35 ps lies below the buffer's delay at
  FF (run 30); the crossings' stage leaves it as it is.
- DR-30: short blocks below the stream's bound, cause not traced.
- The top's setup, hold, transition, clock-pin slew and trunk layers, as in
  the tables above and ``signoff/pending``.
