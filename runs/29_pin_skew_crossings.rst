..
   ---------------------------------------------------------------------------
   29_pin_skew_crossings.rst  Clock pins' skew, crossing registers, read rates
   ---------------------------------------------------------------------------

======================================================================
Run 29: Clock Pins' Skew, Crossing Registers, Read Rates, CI Coverage
======================================================================

The build folder was empty at the start of this run, the machine having been
replaced again. The slice was rebuilt from the committed files (``make
THREADS=8 slice-final``, then ``make THREADS=8 slice-abstract``) and repeats
run 18's layout: 26,140 faults after the first pass of detailed routing, as
in runs 18, 24 and 28. No top of this run reached detailed routing.

Skew between the clock pins
===========================

The paths between ``clk`` and ``axil_clk`` were timed for 0 ps between the
two pins, while the integration data of section 7 allowed each pin 5% of the
period on its own. Both mode SDCs of the top now add 50 ps to the
uncertainty of every path between the clocks (78 ps for setup, 58 ps for
hold), and section 7 states the limit. Sign-off's early run on the top's
synthesized netlist passes its ``sdc``, ``constrained`` and ``exceptions``
checks with the new lines. The repair of the routed top logs the crossings'
worst setup and hold before and after its repair (FLW-0926).

Crossings on a trial top
========================

Before the RTL change below, the top was taken through the tree on the
slice's global-placement views, in a folder of its own (``make THREADS=4
SLICE_ABSTRACT_SOURCE=3_3_place_gp top-global-route``), and its tree
database was read with the new SDC and the placement estimate. The
repair's steps were then tried there: the balance of ``axil_clk`` and the
hold repair of ``flow/deint/eco.tcl``.

::

   [INFO FLW-0926] crossings, stage: clk to axil_clk setup -19.4 ps at u_regs/s_axil_rdata[4],
     clk to axil_clk hold -134.9 ps at u_regs/s_axil_rdata[4],
     axil_clk to clk setup -189.3 ps at u_counters/stall_cycles[13],
     axil_clk to clk hold -40.7 ps at u_counters/error_bits[1]
   [INFO FLW-0908] eco: axil_clk chain of 13 buffers, 27.1 15.4 ps a buffer; change +0 for a gap of 43.7 ps
   [INFO FLW-0926] crossings, repaired: clk to axil_clk setup -25.1 ps at u_regs/s_axil_rdata[16],
     clk to axil_clk hold -28.3 ps at u_regs/s_axil_rdata[26],
     axil_clk to clk setup -189.3 ps at u_counters/stall_cycles[13],
     axil_clk to clk hold -40.7 ps at u_counters/error_bits[1]

The two clocks enter on ports of their own, so their paths share no cell and
the 5% derates, with the end-of-life derate at SS, act on the whole
insertion of about 1.3 ns on each side: about 250 ps between launch and
capture at SS, before the pins' 50 ps. The register block's mean arrivals
were 43.7 ps apart at both corners, ``axil_clk`` later at SS and earlier at
FF. Within that window two structures failed:

- The clear toggle reached about 300 counter flops through the XOR with
  ``clear_seen`` and the clear's fanout. ``clear_seen`` took the toggle
  directly and needed hold delay at FF; the repair set two HB4xp67 ahead of
  the XOR (116.3 and 134.4 ps at SS), on the path to every counter, which
  then missed setup by 189.3 ps.
- The read multiplexer took every counter into ``s_axil_rdata``. Hold
  buffers at its inputs or outputs delayed its longest paths too, and after
  the repair setup and hold both missed on the read data.

Change
======

The counters now take the two toggles and the error mask through a ``clk``
register each (``rtl/deint_counters.sv``), so the clear's hold delay sits on
one flop's input and no longer ahead of its fanout. A ``CLEAR`` or ``ERROR``
write acts one ``clk`` cycle later, by the first ``axil_clk`` edge at which
its response can be taken.

The read side took two steps (``rtl/deint_regs.sv``). First the read data
passed a ``clk`` register sampling the multiplexer's word every cycle. On a
second trial top at the tree stage, the sample's crossing into
``s_axil_rdata`` read +144.3 ps of setup and +12.3 ps of hold, but the read
address still crossed into the sample through the multiplexer's decoder,
and the hold repair's two HB4xp67 on the address (about 260 ps at SS) sat on
its longest paths:

::

   [INFO FLW-0926] crossings, repaired: clk to axil_clk setup 144.3 ps at u_regs/s_axil_rdata[7],
     clk to axil_clk hold 12.3 ps at u_regs/s_axil_rdata[10],
     axil_clk to clk setup -171.4 ps at u_regs/read_sample[2],
     axil_clk to clk hold -88.6 ps at u_regs/read_sample[30]

The read address and ``CTRL`` now cross through a ``clk`` register each, the
word is selected on ``clk``, and a read is performed two ``axil_clk`` cycles
or more after its address is taken, one cycle later than before, when the
sample holds the new word. Every path between the clocks then runs from one
flop to one flop. The register block's reset stages are one fewer, since
the read sample is the last, and ``STATUS`` keeps its five cycles: without
that, ``+test=core_reset`` read bit 0 as 0 during the core reset.

On the top, sign-off's bench passes 16 of 16 items (``signoff run --only
design,bench``). The harsh mix now reads 32,000 LLRs in and 28,960 out a
thousand cycles (31,609 and 29,543 before), its stimulus being shifted by
two cycles by the longer reads. Coverage passes (100% of lines, 99.8% of
branches) and the mutants are caught as before, 29 of 30 and 19 of 20, the
survivors being those of DR-27 (``--only coverage,mutants``).

A third trial top, with both steps, read at the tree stage:

::

   [INFO FLW-0926] crossings, stage: clk to axil_clk setup 163.7 ps at u_regs/s_axil_rdata[28],
     clk to axil_clk hold 14.1 ps at u_regs/s_axil_rdata[24],
     axil_clk to clk setup -85.5 ps at u_control/g_registers.stages[0][5],
     axil_clk to clk hold -38.1 ps at u_regs/read_address_taken[8]

The repair of the routed top, tried there, changed none of the four: its
hold repair inserted 77 buffers and gave up on the read address
(RSZ-0064). The setup miss was the control chain's first stage, set
halfway to the distributor: from the ``axil_clk`` reset synchronizer and the
enable's gate, 12 wire buffers ran to it. The chain now has three stages
(``CONTROL_STAGES``), the first set beside its driver in the register block
and the others at half and the whole way (``flow/deint/stage_chains.tcl``),
so CTRL acts one ``clk`` cycle later, inside the 8 cycles of interface 3.2.
The bench passes 16 of 16 items with it. No trial ran with this change.

The hold miss at the read address is the window of a crossing between two
clock ports: about 250 ps of derate on each side's 1.3 ns of insertion at SS,
the register block's mean arrivals 43.7 ps apart with their sign turning
from SS to FF, and the pins' 50 ps. A flop-to-flop crossing needs about
190 ps of data delay at FF, which the hold buffers give at about 2.6 times
that at SS, against about 580 ps that setup leaves at SS. The balance of
``axil_clk`` picks its delay chain for the smallest gap of the means, not
for the crossings' slack, and the clock insertion stays open (DR-24).

Read rates
==========

The bench's measurement run ``+test=rates`` and ``scripts/read_rates.py``
(``--starts 64 --chunks 32``, 61 runs four at a time, 37.5 minutes, at commit
16dc351) gave the figures of specification 3.3 and design review DR-19,
DR-26 and DR-30. A second run of the same command gave identical records.

=========================================== ==================================
Case                                        Result
=========================================== ==================================
single blocks, N = 4,104 to 8,192, 64 starts slowest 7.38 (N = 4,992, S = 314),
                                            median 7.83, 2,025 of 32,768 at 8
N = 5,024 from S = 4,158                    673 cycles for 628 beats (7.47)
N = 7,704 from S = 3,533                    1,007 cycles for 963 beats (7.65)
N = 6,208 from S = 0                        809 cycles for 776 beats (7.67)
N = 4,608, 40 blocks, random starts         31.98 to 32.00, 0.5 to 2 cycles
                                            lost in about 4,033 (8 seeds)
N = 4,608, 40 blocks, S = 0                 32.00, no cycle lost
one length, powers of two from 256          32.00
one length, N = 520 and 1,000               30.59 and 31.25 (the stream)
one length, N = 128, 192 blocks             23.33, ports idle 1,079 cycles
=========================================== ==================================

In every single block, each lost cycle is a cycle in which the oldest group
in the reorder buffer lacks a read. For the slowest block, R0 had no free
reorder slot in 31 cycles, R1 held a group for queue space in 21, and a bank
queue's head waited for its lane's return bus in 54; 110 groups waited more
than 3 cycles, 446 of their 526 cycles behind older requests of their bank.
Blocks whose bank excess is at most 2 lose nothing.

CI
==

CI now runs sign-off's coverage check at both levels. At commit 16dc351 the
whole CI run (``.ci/run`` on a clean clone, empty ``HOME``) passed in 36
minutes beside the slice's flow: coverage 203 s at the slice and 241 s at
the top.

What is open
============

- The top with the pins' skew and the crossing registers, to GDS, and its
  crossings before and after the repair of the routed top (FLW-0926), then
  its whole sign-off run.
- Figures of the crossings at the routed top: only the tree stage of trial
  tops on the slice's placement views was read here, and no trial ran with
  the control chain's three stages.
- The hold window of the flop-to-flop crossings (-38.1 ps at the read
  address on the third trial): a balance of ``axil_clk`` chosen for the
  crossings' slack rather than the means, or a shorter insertion (DR-24).
- A rebuild of the top from commit 529a549 (``make THREADS=8 top-final``)
  was started on the rebuilt slice at the end of this run.
- DR-30: the ports' idle cycles at N = 128, cause not traced.
