..
   ---------------------------------------------------------------------------
   specification.rst  Function, architecture, floorplan and clocking of deint
   ---------------------------------------------------------------------------

=====================================================
Deinterleaver and Rate Dematcher: Specification
=====================================================

1 Design
========

``deint`` is the uplink soft-bit deinterleaver and rate dematcher of a
base-station baseband. It takes 8-bit LLRs from the demapper at 32 a cycle,
collects each code block in one of ``NUM_SLICES`` identical slices, combines
repeated soft bits, and returns each block in deinterleaved order to the LDPC
decoder cluster over four 64-bit ports. The core clock is 1.06 GHz (943 ps) at
SS, 0.63 V, 100 C with the end-of-life derate. Registers sit on AXI4-Lite at half
that rate. The ports and registers are specified in the interface document.

The design has two levels. The slice (``deint_slice``) is hardened once and
placed ``NUM_SLICES`` times by the top (``deint``). The top holds the input
distributor, the output crossbar with its allocator, the register block, the
reset synchronizers and the scan routing.

============= ===================================== ============ ================ ==================
Level         Instances                             Macros       Routing layers   Clock trunk layers
============= ===================================== ============ ================ ==================
deint_slice   ``u_slice_0`` to ``u_slice_5``        16 SRAMs     M1 to M6         M5, M6
deint         1                                     6 slices     M1 to M7         M6, M7
============= ===================================== ============ ================ ==================

2 Parameters
============

The parameters of the design are listed below. Only ``NUM_SLICES`` is set at the
top, and the slice is built with its defaults.

================ ======= ==========================================================
Parameter        Value   Meaning
================ ======= ==========================================================
NUM_SLICES       6       slices, 16 SRAMs each
WR_CREDITS       16      beats of the slice's input queue, credited to the top
RD_CREDITS       8       beats of the top's buffer for each slice, credited to it
QUEUE_DEPTH      4       requests held for each bank on the read side
REORDER_GROUPS   8       groups of eight LLRs in the reorder buffer
================ ======= ==========================================================

3 Function
==========

3.1 Blocks and positions
------------------------

A block has length N (8 to 8,192, a multiple of 8) and count E (8 to 65,528, a
multiple of 8). The mother size is M = 2^n, the smallest power of two not below
N, so n runs from 3 to 13. Received soft bit k (0 to E-1) belongs to position
p = k mod N. Soft bits with k below N form the first pass, and every later group
of N soft bits is one more pass.

3.2 Output function
-------------------

The output of a block is N LLRs for the output indices x = S, S+1, ..., N-1, 0,
..., S-1. Output index x reads position pi(x) = BR_n(x + alpha(x)), where BR_n
reverses the n low bits and alpha(x) is the number of pruned linear addresses
(linear addresses y with BR_n(y) >= N) below the x-th valid one (Mansour, A
Parallel Pruned Bit-Reversal Interleaver, Sections II to IV).

The value of output index x is:

1. +127 when F <= x < F + L (a filler position);
2. otherwise 0 when pi(x) >= E (a position that was not transmitted);
3. otherwise the stored value of position pi(x).

The stored value of a position is built step by step in ascending k. The first
soft bit of the position is clipped to [-127, +127]. Each later soft bit is
added and the sum is clipped to [-127, +127] again. The order matters: +100,
+100, -100 gives +27, and a single -128 gives -127.

3.3 Rates
---------

The stream carries at most one beat a cycle and each decoder port one beat a
cycle, so 32 LLRs a cycle is the ceiling in each direction. The sustained
workload is the traffic that the block is specified for. It repeats three
transport blocks, whose code blocks share one length:

========== ============ ======= ======= ==========================
Transport  Code blocks  N       E       Rate matching
========== ============ ======= ======= ==========================
A          6            8,192   7,168   puncturing
B          8            4,096   4,864   repetition
C          4            6,144   6,144   none
========== ============ ======= ======= ==========================

The sums of E and of N over one round are equal (106,496), so the stream and
the ports can both run at 32 LLRs a cycle. The rates below are the reference
model's (section 8) and the testbench's (``+test=workload`` and
``+test=harsh``, run by ``signoff run signoff/deint.toml --only bench``, and
the measurement run ``+test=rates``, run by ``scripts/read_rates.py``).

============================================ ============ ============== ================
Traffic, 6 slices                            Model in/out Bench in       Bench out
============================================ ============ ============== ================
sustained workload                           32.00/32.00  32.00          32.00
one N = 8,192 in eight, the rest 512         31.78/31.78  32.00          28.96
one length, N a power of two from 256, E = N 32.00/32.00  32.00          32.00
one length, N = 128, E = N                   32.00/32.00  23.65          23.33
one length, N = 520, E = N                   not run      30.59          30.59
one length, N = 1,000, E = N                 not run      31.25          31.25
============================================ ============ ============== ================

The stream carries a block of E = N in ceil(N / 32) beats: N = 520 takes 17
beats, 30.59 LLRs a cycle. Every length measured from N = 176 up runs at that
bound from S = 0. Shorter blocks run below it, as listed below in LLRs a
cycle, from ``+test=rates`` one length back to back with E = N: from S = 0
over 192 blocks, and from random starts over blocks 8 to 32 of 40 under eight
seeds. The ports stand idle between blocks while a block is waiting, a loss
that the model does not show and whose cause is open (design review DR-30).

===== ====== ============ ==================
N     Stream S = 0 in/out Random starts, out
===== ====== ============ ==================
128   32.00  23.65/23.33  23.72
136   27.20  17.07/16.52  16.47 to 23.12
144   28.80  17.31/16.73  16.70 to 24.00
152   30.40  17.57/16.95  16.89 to 25.77
160   32.00  32.00/32.00  26.50 to 28.18
176   29.33  29.33/29.44  28.82 to 29.77
===== ====== ============ ==================

The write engine takes one cycle a beat whenever E is at most N. In repetition
a hold costs one cycle, and the model gives the cycles a beat below for the
bank map of section 4.1. The input queue absorbs a few holds a block, so the
sustained workload (N = 4,096, E = 4,864 at 1.007) loses no stream cycle.

================ ================ ================
N, E             Cycles a beat    Cause
================ ================ ================
8, 32            10.0             one word four times a beat
16, 64           5.0              one word twice a beat
32, 128          2.5              group in write-back
128, 512         1.19             half changes
1,024, 3,072     1.12             half changes
4,104, 16,416    1.02             half changes
8,192, 16,384    1.01             half changes
================ ================ ================

A read unit issues eight LLRs a cycle. A bank that holds more than N/64 words
still reads one a cycle, which leaves a tail of up to 7 reads when N is
64k + 8. The slowest block is N = 72 at 4.5 LLRs a cycle. From N = 4,104 up,
one block at a time with E = N and every port ready, a sweep of the RTL over
every length with 64 starts each gives 7.38 at the slowest (N = 4,992 from
S = 314, 624 beats in 676 cycles) and 7.83 at the median. A cycle is lost
whenever the oldest group in the reorder buffer still lacks a read. Its reads
wait in bank queues behind older requests and at the queue heads for the two
return buses of their lane, and R0 meanwhile stalls on a full reorder buffer
or a full bank queue.

4 Architecture
==============

4.1 Slice storage
-----------------

Each slice holds two blocks, one on each side of a ping-pong buffer. While one
side is written the other can be read. A side is eight banks, each one 128 x 64
SRAM holding 1,024 LLRs, eight to a word. Word w = p / 8 holds eight consecutive
positions, LLR ``p mod 8`` in bits ``8 (p mod 8) + 7 : 8 (p mod 8)``. Its row is
``p[12:6]`` and its bank is

    bank(p) = p[5:3] XOR h

where h is a 3-bit function of the block's top position bits. Writing t(d)
for bit ``p[n-1-d]`` when its index is 6 or more, and 0 otherwise,

    h[2] = t(0) XOR t(1) XOR t(2)

    h[1] = t(1) XOR t(4) XOR t(5)

    h[0] = t(0) XOR t(3) XOR t(5) XOR t(6)

Because h depends on the row alone, the map from (row, bank) to a word is
one-to-one. A write group (four aligned words, 32 positions) has one row, so
its words fall in four distinct banks, and its half (bank bit 2) is
``p[5] XOR h[2]``. The half alternates from group to group while h[2] is
constant. On the read side the top position bits follow the low bits of the
linear address, so the eight reads of a cycle spread over all banks. The terms
were chosen by the reference model's search (section 8): over every legal N and
a spread of starts, no bank exceeds its share of reads by more than 10, against
25 for h taken from the top three bits alone.

4.2 Write side
--------------

Beats enter the slice's input queue, which holds ``WR_CREDITS`` beats. The top
sends a beat only against a credit, and the slice returns one credit for every
beat that leaves the queue. The queue stores the descriptor once a block, not
once a beat. The write engine takes a free side at the first beat of a block
and turns each beat into operations, one for each piece of the beat that falls
in one write group and one pass. Words at or above E are dropped at this point.

When a pass starts inside a group, the open tail of the group is held for a
cycle and merged with the head of the next beat, so that a misaligned pass
still gives one operation a beat. A beat gives two operations only when a
first pass ends inside it, and up to four when N is below 32 and the beat holds
one word several times.

The engine issues at most one operation a cycle.

- A first-pass operation writes its words in the cycle of issue, clipped to
  [-127, +127].
- A later-pass operation reads its group in cycle t and writes the sums back in
  cycle t+3. The data are registered in t+1 and added in t+2.

An operation is held for a cycle in three cases:

- its half is the half written back in the next cycle;
- a write-back of one of its words is still in flight;
- a write-back of the other side is still in flight, because the banks have one
  write port for the side being written.

The hold is computed a cycle ahead from registers. Each hold costs one cycle of
the write engine. Words at or above E are never written, and no memory is
cleared between blocks. Each SRAM's clock is gated by its own access enable, so
an idle SRAM only leaks.

A side goes from free to written at the first beat of a block, to full in the
cycle of the block's last write-back, to read when the read unit takes it, and
back to free when its last read has returned. Side 0 is taken when both are
free. A block that ends with an abort beat frees its side once its operations
have passed the pipeline, without ``blk_done``, so the top counts that side
free when it sends the abort beat.

4.3 Read side
-------------

The read engine reads one block at a time in the pipeline below.

====== ================================================================= =======================
Stage  Work                                                              Cycle after issue
====== ================================================================= =======================
R0     pointer, validity of 16 linear addresses, first eight valid       0
R1     bit reversal, bank map, arbitration, SRAM address pins            1
R2     SRAM read, lane select, register                                  2
R3     reorder buffer write                                              3
R4     in-order retire to the slice output register                      4
T1     top capture buffer                                                5
T2     crossbar lane next to the pair                                    6
T3     crossbar bus stage next to the port                               7
T4     decoder port register                                             8
====== ================================================================= =======================

R0 looks at the 16 linear addresses from the pointer, modulo M, marks those
with BR_n(y) < N, and takes the first eight. At least eight are valid in any 16
consecutive addresses, because every even y maps below M/2. The pointer then
moves past the eighth valid address. The loop holds no adder or comparator:
the validity of the next window is prepared for each of the nine possible
advances, and counts use thermometer codes. R0 also computes the bank of each
of its 16 candidates, so that R1 has only arbitration left before the SRAM
pins.

R1 passes the eight addresses through bank arbitration. A request that finds its
bank busy waits in that bank's queue, which holds ``QUEUE_DEPTH`` requests, and
the oldest waiting request of each bank goes first (queue head, then the lowest
lane). A queue takes at most two new requests a cycle. A group that cannot be
placed whole stays in R1 and keeps its order, and R0 can issue one more group
behind it. Filler lanes and lanes of positions at or above E bypass the SRAMs.
Each reorder lane takes at most three writes a cycle (the group's own lanes,
and two queue heads), so a queue head can wait one more cycle. The reorder
buffer holds ``REORDER_GROUPS`` groups and retires them in order.

A group that met no busy bank reaches the slice output register 4 cycles after
issue and the decoder port register 8 cycles after issue, within the limit of
10. An assertion in the read unit checks the first figure on every such group
whose older groups have retired, whose block has been granted and which has an
output credit. A group that waited is later by its wait, at most
``QUEUE_DEPTH`` cycles.

The start pointer, x = S, is found by the iteration of the parallel count
(Mansour, Section III). A step takes two cycles, and the iteration stops after
n-1 steps at the latest (12 for n = 13), which Theorem 2 of the paper allows.
The reference model confirms that 12 steps suffice for every legal N. The seek
runs while the block is written or the previous block is read, and takes at most
28 cycles. The first group of a block is issued only after every read of the
previous block has returned, so that the banks switch sides in an idle cycle.

R0 does not wait for the grant. It issues a block from its announcement on,
once the previous block's reads have returned, and the reorder buffer holds the
block's first group, and with it every later one, until ``blk_grant`` reaches
the slice. R0 starts a cycle before ``blk_ready`` leaves the slice, so a block
whose ``blk_grant`` comes 5 or more cycles after its ``blk_ready``, as every
grant through the top does, has all ``REORDER_GROUPS`` groups issued at the
grant. Its first beat is then at ``rd_valid`` 3 cycles after ``blk_grant``,
against 7 for a block that starts reading at its grant. While the port takes a
beat a cycle, each later group has 7 cycles from issue to retire, so a group
that waits up to 3 cycles for its bank leaves no gap on the port. A block that
loses cycles at R0 (section 3.3) still leaves a gap for each of them. The side
of a block is handed back with ``blk_done`` only after its grant, even when
every read has returned before it, because the top holds at most two waiting
blocks a slice.

4.4 Top
-------

The distributor registers the stream at the pins and sends it east and west
along the north band to a write stage above each slice's write port. It checks the descriptor on the first beat
and picks the slice for the block among those with a free side and a set
``SLICE_MASK`` bit: the one whose queued reads end first. A slice that a first
beat in the distributor's input or decision stage is bound for is left out, so
a full slice is never chosen. A block in
error at its first beat never reaches a slice. A beat count error found later
sends the block's final beat with ``wr_abort``. The input stage at the pins
loads every cycle, without a load enable, so the stream's inputs drive only
registers. Credits are charged from that stage, a cycle after the beat is
taken, and returned if the beat is discarded. ``s_axis_tready`` is prepared
from registers for the three cases at the pins (no beat, a beat, a last beat),
counting the beat still in the input stage, and ``s_axis_tvalid`` and
``s_axis_tlast`` only select among them.

The allocator gives a decoder port to a whole block. The top counts the beats
of each port's block that the decoder has not yet taken. A port is free when that count, which lags by two
cycles, is at most the free level of 19: the 14 cycles from grant to the first
beat at the port, the lag, and 3 beats of margin that let the capture buffer
fill ahead of the switch. A free port goes to the oldest ready block whose slice
can start reading it soon, lowest port first, one grant a cycle. A slice can
start a block when none of its granted blocks is still being read, or when the
block it reads has passed the free level of its port. A slice has one read
pipeline, and without this test a block waiting behind a long block of its own
slice would hold a free port idle until that block ends. The blocks of one slice
are granted in arrival order. A ready block whose slice becomes able to start is
passed only by older blocks from then on, so no block waits without bound. The
waiting blocks, at most two a slice, are ordered by an age matrix.

Each port has a pipelined AND-OR bus along the south band, with one lane for
each pair of slices. The lane register sits next to its pair and a bus stage
next to the port, so that the wire across the band carries no logic in its
cycle. Each capture buffer takes the allocator's grants through a register
stage of its own. Blocks must start on the ports in grant order, which is
arrival order among the blocks whose slices can start, although the slices sit
at different distances. Each beat therefore carries its position along the
port, and the port register takes beats in position order from 8 slots. The
first beat of a block carries the block's grant number, and a port starts a
block only after every block granted before it has started. Two block starts are
at least 3 cycles apart, because the start of one port is seen at the others
through a register stage. When the two slices of a pair offer a beat to one
port, the beat nearer the port's read pointer goes first.

Each port ends in an output stage of two registers. The port register loads
from the window and the lanes with a ready that is one cycle old, and a skid
register beside it takes the beat that the port register hands over in a cycle
in which ``deck_ready`` is 0. The skid register loads every cycle while it is
empty, and the decoder outputs come from it while it is full and from the
port register otherwise, through a multiplexer that the skid register's valid
bit selects. ``deck_ready`` thus reaches only that valid bit and the two event
registers of the port. The stage adds no cycle: a beat that is taken on
arrival leaves from the port register.

The latencies between the levels are listed below. They are the same for every
slice and port.

========================================= ==========================================
Path                                      Latency
========================================= ==========================================
stream pins to slice input register       3 cycles
slice output register to port register    4 cycles
grant to first beat at the port           9 cycles, 14 at most (section 4.3)
status and events to registers            5 cycles
``CTRL`` to the distributor               3 cycles
core reset release to slices              5 cycles, and 2 more inside the slice
========================================= ==========================================

4.5 Slice interface
-------------------

Every slice port is registered in the slice, and the top drives and captures
each from a register, so the band's register stages can be added freely.
Transfers on ``wr_`` and ``rd_`` are credited, which makes them independent of
the latency between the levels. The ports are listed below.

============== ==== ====== ===============================================================
Port           Dir  Width  Description
============== ==== ====== ===============================================================
clk            in   1      core clock
rst_n          in   1      synchronous reset, active low, from the top's reset stages
test_mode      in   1      scan test
scan_en        in   1      scan shift enable
scan_in        in   4      scan chain inputs
scan_out       out  4      scan chain outputs
wr_valid       in   1      beat for this slice, sent against a credit
wr_first       in   1      first beat of a block, with ``wr_desc``
wr_last        in   1      last beat of a block, which commits it
wr_abort       in   1      last beat of a block to be discarded, data ignored
wr_data        in   256    32 LLRs
wr_desc        in   78     descriptor bits 77:0, valid with ``wr_first``
wr_credit      out  1      one beat left the input queue
blk_ready      out  1      pulse: the next held block can be granted
blk_grant      in   1      pulse: read the block announced by ``blk_ready``
blk_done       out  1      pulse: the reads of a block have ended and its side is free
rd_valid       out  1      output beat, sent against a credit
rd_data        out  64     8 LLRs in lane order
rd_tag         out  8      block tag
rd_last        out  1      last beat of a block
rd_credit      in   1      one beat left the top's buffer for this slice
sts_conflict   out  1      a read waited for a busy bank in this cycle
sts_busy       out  1      the slice holds or reads a block
============== ==== ====== ===============================================================

The top starts with ``WR_CREDITS`` credits for each slice and the slice with
``RD_CREDITS``. Each ``blk_ready`` pulse is followed by exactly one
``blk_grant`` pulse, at any later time, before the next ``blk_ready`` of that
slice. ``wr_abort`` and ``wr_last`` are never 1 on one beat.

5 Clocks and resets
===================

``clk`` is the core clock. ``axil_clk`` enters on its own port at half the
rate, with its rising edges on every second rising edge of ``clk``, and is timed
against ``clk`` as a synchronous clock. Every path between the two is timed at
one core period, without exceptions, and carries the skew between the two
pins that section 7 allows. Each such path runs from one flop to one flop.
The counters take the ``CLEAR`` and ``ERROR`` toggles and the error mask
through a ``clk`` register each. The register block takes the read address
and ``CTRL`` across the same way, selects the read word on ``clk``, samples
it in every cycle and performs a read two ``axil_clk`` cycles or more after
its address is taken.

Each domain has an active-low asynchronous reset input and a two-stage
synchronizer that passes both its fall and its rise. Flops behind the
synchronizers use synchronous reset, so every flop but the synchronizers can be
a scan flop. An asynchronous fall would reach their inputs, the clock gate
enables and the port gates at any time, inside a setup window of a register that
must keep working (the slice mask under an AXI4-Lite reset, or a decoder that is
not in reset), so assertion is synchronized too. Clock gates are forced on while
their domain is in reset, so gated flops reset too. The ready and valid outputs
of every port are gated by the synchronizer's output, so a port closes at the
clock edge at which the logic behind it sees the reset, or earlier.

The core reset reaches the slices through the band's register stages.
Counters and sticky bits are in the ``clk`` domain but are reset by the
AXI4-Lite reset, through a synchronizer of their own in the ``clk`` domain.

6 Sizes and Floorplan
=====================

6.1 Cell counts and slice count
-------------------------------

The first syntheses gave the counts below (run records 01 and 04). The counts
include the 16 SRAMs of a slice.

=================== ============ ============= ===========================
Level               Planned      Synthesized   Ceiling at synthesis
=================== ============ ============= ===========================
``deint_slice``     22,000       46,564        66,000
``deint`` own logic 14,000       48,258        42,000
=================== ============ ============= ===========================

``NUM_SLICES`` is the value from 6 to 8 whose total lies nearest 146,000 cells.
With 46,564 cells a slice every choice lies above it, and 6 lies nearest, so the
design keeps 6 slices and the 96 SRAMs of the plan. The storage of the slice
sets most of its size: the input queue holds 4,900 flops, and the bank queues
and reorder buffer of the read side about 9,000 cells.

6.2 Slice
---------

The slice outline is derived from the placed area at 52% utilization (cells,
taps and SRAMs over the core). The placed slice of the frozen RTL (run 18)
holds about 13,840 um2 of cells and SRAMs, which gives a core of 26,620 um2. At
an aspect ratio of 0.65 and a core margin of 2.16 um the core is 202.37 x
131.54 um and the die 206.69 x 135.86 um (28,082 um2). The routed slice of run
18 has 54% utilization over its core, repair and hold buffers included. The SRAMs
stand in four columns of four as two facing pairs. The columns of a pair turn
their pin edges (MY and R0) towards a channel of 15 um, which holds each bank's
registers. The centre, between the backs of the pairs, holds the read unit. The
write bus enters on the north edge with the clock pin at its middle, and the
output leaves on the south edge. The slice has 353 signal pins on the north
edge (the write bus, grant, credit, reset, clock and scan inputs) and 78 on the
south edge (the output beat, block and status events, credit and scan
outputs). The grid runs on M1 to M6 and routing on M2 to M6, with the clock
above the leaves on M5 and M6.

6.3 Top
-------

The top is a strip of 1,337.69 x 191.16 um (255,712 um2, 7.0:1), derived from
the slice outline (``flow/deint/outline.py``, run 19). The six slices sit in one row,
``u_slice_0`` at the west, with channels of 8.61 to 8.66 um between them. A
north band of 20.5 um carries the stream broadcast and a south band of 30.5 um
the decoder port buses: the row sits 5.13 um north of the middle, since the
south band's route guides took up to 65% of a layer's tracks between x = 300
and 800 um with equal bands, and the north band's 43% (run 25). The west end of 40 um holds the register block and the entry of
clock, AXI4-Lite and scan. Over a slice the top routes only on M7, so every
east-west signal and the clock trunk run in the bands. Global routing gives M7
no capacity over a slice, so a guide that crosses a slice on M3 or M5 is
moved to M7 before detailed routing (``flow/deint/guides.tcl``). M8 and M9
carry power. The top's grid has M5 and M6 straps at 5.4 um in the bands, M7
at 10.8 um over the whole die, which meets the slices' M6 straps, M8 at 6.4 um
(half of it metal) and M9 at 40 um (``flow/deint/pdn.tcl``).

The stream enters at the middle of the north edge. The four decoder ports
leave side by side at the middle of the south edge, 150 um each, port 0 at the
west, because each port takes beats from the lanes of all three pairs. Ports 1
and 2 are 120 um apart, and the allocator sits between them. Each
band is split in height for placement. The half next to the slices holds the
stages that serve one pair or one slice: each slice's write stage (200 um
wide, centred on the slice) in the north band, and each pair's two capture
buffers and lane stages (from 75 um west of the first slice's centre to 75 um
east of the second's) in the south band. The outer half holds the stream's
input stages and each port's window and port registers above the port's pins,
with the bus stages that feed them, and the allocator between ports 1 and 2.
The logic that feeds the registers of one
of these regions alone joins that region. The channels between the slices have
no rows, so they carry wires between the bands but no cells.

The core reset synchronizer sits at the middle of the south band. The last
reset stage of each slice and port is set at the middle of the registers it
resets, in the band that holds most of them, and the others at equal steps
between the synchronizer and it. Each capture buffer, pair and port then
resets its own registers from a local register. Each slice's capture
registers are set at the slice's pins, with their output inverters, from
which the status chains start.
The top's scan chains are
stitched in columns 20 um wide along the strip, once the stages are in place.
Before the placement repair, every flop whose net spans more than 80 um gets
a BUFx6f at its output (``flow/deint/drive.tcl``), because the repair spaces
its repeaters by the strength of the net's driver. Each output port's buffer
is set at its port there too, since the repair leaves a net that drives an
output port as it is; the slices' scan outputs then reach the west edge
through repeaters.

The clock enters at the north-west corner. Its trunk runs along the north
band to the middle of the strip, and from there a binary tree in each band,
with branches of equal length, reaches 16 leaves, one for each eighth of a
band (``flow/deint/pre_cts.tcl``); leaves with no sinks are left out. A leaf
drives the clock gates of its eighth, and its ungated registers through a
buffer of their own, without a tree in between. The tree builder builds the
trees below those buffers, behind the clock gates and of ``axil_clk``. Delay buffers then bring each
clock gate and each leaf's ungated registers to the latest of its leaf, and
each leaf to the latest leaf, at SS (``flow/deint/post_cts.tcl``). Each slice
hangs on that tree at a buffer near its clock pin, and a chain at the tap
delays the slice's pin to the registers' mean arrival less the slice's own
latency to its port registers, at SS. ``axil_clk`` runs through a copy of the
trunk's buffers, placed where they are, and a chain of delay buffers, to meet
``clk`` at the register block (``flow/deint/balance.tcl``). A delay buffer
grows more from FF to SS than the trunk does, so the chain's length is the
one that gives the smallest gap at the worse of the two corners.

The hold repairs after the tree and at global routing may use the kit's hold
buffers (HB1xp67 to HB4xp67). On the routed layout's extracted parasitics,
ahead of the final report, ``axil_clk`` is balanced to ``clk`` at the
register block again, a clock pin over the clock slew limit gets a repeater
halfway from its leaf buffer, hold buffers come off paths that miss setup
where hold has room without them, setup is repaired by cell sizing and
threshold swaps alone (no buffers, no pin swaps), and hold is repaired, the
scan inputs' first stages included, since the ``func`` SDC cuts the scan
inputs (``flow/deint/late_repair.tcl``, ``flow/deint/eco.tcl``). There is no
design repair of slew at that point: it adds buffers whose rerouted nets come
out longer in the dense bands. A cell that changed threshold only keeps its
place and wires; the new, moved and resized cells' nets are routed again.

6.4 RTL freeze
--------------

The RTL is frozen at the commit that carries this section, with the outlines
above. A later RTL change needs a reason from a report, a review finding or a
failing test. Two such reasons stand open at the freeze: the port gaps of
design review DR-19, which the bench's cases run shows, and the cell counts of
section 6.1, which lie above their ceilings at both levels.

The top's RTL changed after the freeze for these reasons:

- A bus stage next to each port and a grant stage next to each capture buffer,
  for the half-strip paths of design review DR-23 (run 10 and run 12). Both
  add a cycle, and the latencies of section 4.4 include it.
- The capture entries and window slots keep their flops in the crossbar
  module, so that synthesis folds the flops' output inverters into the read
  multiplexers. Sign-off's size check failed at 42,430 cells against 42,000.
- The stream input registers run on the free clock. Behind a clock gate they
  were clocked about 300 ps after the other port registers, which broke hold
  at the stream pins (run 12).
- Each capture buffer, lane pair and port resets its registers from a local
  register, so that a reset's fanout has a cycle of its own next to its
  registers (run 13, step c). The crossbar leaves reset one cycle after the slices.
- Status and events reach the counters and registers through four stages in
  place of two, and the register block reads the core reset through three
  stages of its own, because the west end lies up to 1.2 mm from a slice
  (run 13, step e).
- The stream's input stage loads every cycle and each decoder port has a
  skid register, so that no input port drives a load enable across a band
  (design review DR-25, run 14). Neither adds a cycle to the latencies of
  section 4.4.
- The distributor's pair stage keeps one register a pair for the first, last
  and abort flags, which synthesis had merged into one register driving all
  six slices from the east end of the strip (design review DR-28, run 19).
  The function and the latencies do not change.
- Each slice has a write stage of its own in place of one for each pair of
  slices, and the decision stage and the write stages hand on their flops'
  inverted outputs, so that their data registers need no output inverters
  (design review DR-29, runs 21 to 23). The function and the latencies do
  not change.
- Each write stage resets from a register of its own beside it, and stores
  its valid, first, last and abort flags inverted, so that the flops' QN drive
  the slice's pins with no inverter (run 25: the distributor's reset into the
  clock gate of slice 5's write stage, 1 mm in one cycle, -347.2 ps, and slice
  5's valid through an inverter placed about 300 um from its stage, -243.0 ps). A
  write stage leaves reset one cycle after the distributor, while the decision
  stage holds no beat; the latencies of section 4.4 do not change.

- The counters take the ``CLEAR`` and ``ERROR`` toggles and the error mask
  through a ``clk`` register each, and the register block takes the read
  address and ``CTRL`` across the same way and samples the read word on
  ``clk``, so that every path between ``clk`` and ``axil_clk`` runs from one
  flop to one flop (section 5). With the pins' skew of section 7, a trial
  top at the tree stage missed setup by 189.3 ps from the clear toggle into
  the counters, behind hold buffers that the repair had put ahead of the
  clear's fanout, and hold and setup together on the read multiplexer, on
  the read data and then on its address (run 29). ``CTRL`` reaches the core
  through three stages, the first beside the register block. A ``CLEAR`` or
  ``ERROR`` write acts one ``clk`` cycle later, ``CTRL`` one ``clk`` cycle
  later, and a read is performed one ``axil_clk`` cycle later. The register block's reset stages are one
  fewer, since its read sample register is the last, so ``STATUS`` keeps
  its latency.

The slice's RTL changed after the freeze for this reason:

- A slice issues a block's reads from its announcement and holds the block's
  first group in the reorder buffer until the grant, so that saturated ports
  carry no gap (design review DR-19, the bench's cases run). The grant to
  first beat latency of section 4.4 falls to 9 cycles, 14 at most.

7 Budgets
=========

The port budgets of the top are the specification's limits: 380 ps on the
stream, 420 ps on the decoder ports and 940 ps on AXI4-Lite, each way. Each
budget counts from the mean clock arrival at the block's port registers of its
clock, at each corner, and not from the clock pin. The constraints give the
external clock that latency at every corner once the tree is built (the SDC
sources sign-off's ``at_mean_arrival`` after ``clock_tree_built`` is set). A
neighbour meets the budgets only if its own registers on these ports are
clocked at that latency, so the integration must deliver the clock to the
block's ``clk`` and ``axil_clk`` pins early by the block's insertion at SS and
at FF, within the port-register skew that sign-off reports (at most 5% of the
period). The ``clk`` and ``axil_clk`` pins must also lie within 50 ps of each
other at SS and at FF. The paths between the two clocks pass no synchronizer,
so the constraints of both modes add those 50 ps to their uncertainty (78 ps
for setup and 58 ps for hold). The block's insertion at both corners is given with the sign-off
figures of the routed top (README and run records) and belongs to the
integration data. The slice's own ports have 55% of the
period on each side (519 ps), which leaves each side's register to pin path
inside its level. Timing is judged at SS with 5% OCV early and late, and an
end-of-life late cell derate of 1.05 on top at SS. The SRAM view is typical
only, so its cell delays take 10% each way. Its setup and hold checks take no
derate. The transition limit is 100 ps on data and
60 ps on clocks. The static IR limit of 2% per rail is split as 0.6% in the
slice and 1.4% at the top, since their drops add.

The top's grid is fed on M9 at the chip's bumps. They are modelled as an area
array with one bump a rail every 40 um in both directions: a feed point on
each M9 strap of the rail, in rows 40 um apart about the die's mid-height
(``signoff/deint.power.toml``, written by ``scripts/power_sources.tcl`` from
the floorplan). The integration must give the block its supply bumps at least
that densely over its whole area. Fed at one row of bumps along the middle of
the strip, the grid of run 25 dropped 15.4% on VDD, the current of each M9
strap running up to 95 um along it.

8 Reference model
=================

The reference model is written in Python and run by ``make model``, which
writes its reports to ``build/model``. It checks the following before the RTL:

- the parallel count of pruned addresses against the sequential algorithm
  (Mansour, Section II, Algorithm 1) for every legal N and every x, with the
  largest number of steps (12, at N = 4,104);
- the output function with the step-by-step saturation of section 3.2;
- the bank map of section 4.1 for every legal N: the map is one-to-one, each
  write group lies in four banks of one half, and the per-bank excess of the
  read side over a spread of starts, which sets ``QUEUE_DEPTH`` and
  ``REORDER_GROUPS``;
- the write engine's operations and holds for each traffic case, against the
  step-by-step sums, with stream bubbles;
- a cycle model of distributor, slices, allocator and ports over the sustained
  workload, the harsh mix and the long-then-short case of the design review.

The model's search over a family of bank maps gave the map of section 4.1. Its
worst per-bank excess is 10 over every legal N, against 25 for h taken from the
top three bits alone. The smallest sizes that lose nothing against unbounded
queues are ``QUEUE_DEPTH`` = 4 and 9 groups in flight. The model's bounded
read places a group whole, and has neither the lane's limit of two return
buses nor the limit of two new requests a queue a cycle, so its rates are
upper bounds of the RTL's (section 3.3). The cycle model showed
that 4 read credits cannot cover the credit round trip of 5 to 6 cycles, which
set ``RD_CREDITS`` to 8. With strict age order the harsh mix reached only 13.5
LLRs a cycle, because a free port waited for a block whose slice was still
reading. The allocator rule of section 4.4, with reads that start before the
grant (section 4.3), gives 31.78 in and out. The bench's harsh run, with its
own block sequence, takes 32.00 in and delivers 28.96 out (section 3.3). The
difference from the model is not yet explained.

