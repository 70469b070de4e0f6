..
   ---------------------------------------------------------------------------
   interface.rst  Ports, registers and transfer rules of deint
   ---------------------------------------------------------------------------

=====================================
Deinterleaver: Ports and Registers
=====================================

1 Overview
==========

``deint`` receives 8-bit LLRs of code blocks on one AXI4-Stream input at 32 LLRs
a cycle and returns each block, deinterleaved, on one of four 64-bit decoder
ports at 8 LLRs a cycle each. Registers are reached over AXI4-Lite. All ports
except the AXI4-Lite group and ``axil_rst_n`` are synchronous to ``clk``. The
AXI4-Lite group is synchronous to ``axil_clk``, which is ``clk`` divided by two
outside the block, with its rising edges on every second rising edge of ``clk``.

The parameter ``NUM_SLICES`` sets the number of slices. It is 6 in the delivered
design. ``SCAN_CHAINS`` below stands for ``4 * NUM_SLICES + 4``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ============= =====================================================
Port           Dir   Width         Description
============== ===== ============= =====================================================
clk            in    1             core clock, 1.06 GHz
rst_n          in    1             core reset, active low, asynchronous, synchronized on both edges
axil_clk       in    1             register clock, ``clk`` / 2, synchronous
axil_rst_n     in    1             register reset, active low, asynchronous, synchronized on both edges
test_mode      in    1             1 in scan test, 0 in operation
scan_en        in    1             scan shift enable
scan_in        in    SCAN_CHAINS   scan chain inputs
scan_out       out   SCAN_CHAINS   scan chain outputs
============== ===== ============= =====================================================

``test_mode`` and ``scan_en`` must be 0 in operation. Chains 0 to
``4 * NUM_SLICES - 1`` belong to the slices (chain ``4 * s + c`` is chain ``c``
of slice ``s``). Chains ``4 * NUM_SLICES`` to ``4 * NUM_SLICES + 2`` are clocked
by ``clk`` and chain ``4 * NUM_SLICES + 3`` by ``axil_clk``.

2.2 Stream input
----------------

The stream input is an AXI4-Stream slave without ``tkeep`` or ``tstrb``.

================ ===== ====== ====================================================
Port             Dir   Width  Description
================ ===== ====== ====================================================
s_axis_tdata     in    256    32 LLRs, LLR ``j`` of the beat in bits ``8j+7:8j``
s_axis_tuser     in    80     block descriptor, read on the first beat of a block
s_axis_tvalid    in    1      beat valid
s_axis_tlast     in    1      last beat of a block
s_axis_tready    out   1      beat accepted when ``tvalid`` and ``tready`` are 1
================ ===== ====== ====================================================

A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. The first beat after reset, and the first beat
after a beat with ``s_axis_tlast`` = 1, starts a block. LLRs are two's
complement. Soft bit ``k`` of a block (``k`` = 0 to E-1) is LLR ``k mod 32`` of
beat ``k / 32``. A block has ``ceil(E / 32)`` beats. In the last beat, LLRs at or
above ``E mod 32`` (when that is not zero) are ignored.

``s_axis_tready`` is driven from a register. The stream inputs reach
registers alone, through at most a few gates: the data, descriptor and
``s_axis_tlast`` enter an input stage that loads every cycle, ``s_axis_tvalid``
sets the stage's valid bit and the stall event, and the two together select
the next value of the ready register. ``s_axis_tready`` can be 1 while
``s_axis_tvalid`` is 0. It falls when the slice chosen for the block has no
input credit left, when no slice can take the next block, when ``ENABLE`` is 0
at a block boundary, and for one cycle after a block of one beat (E at most 32).

2.3 Block descriptor
--------------------

The descriptor is read from ``s_axis_tuser`` on the first beat of a block and
ignored on later beats. Its fields are listed below.

============== ======== ======== ==============================================
Field          Bits     Range    Meaning
============== ======== ======== ==============================================
tag            7:0      any      block tag, returned with every output beat
length         21:8     8-8192   N, a multiple of 8
count          37:22    8-65528  E, soft bits received, a multiple of 8
start          50:38    0 to N-1 S, first output index
filler_start   63:51    0 to N   F, first filler output index (see below)
filler_count   77:64    0 to N-F L, number of filler output indices
reserved       79:78    any      ignored
============== ======== ======== ==============================================

F + L must not exceed N. For N = 8,192 the field holds at most 8,191, which
has the same effect as F = N when L is 0. A descriptor whose ``length``,
``count``, ``start`` or filler range lies outside these ranges is in error. Such a block is accepted beat by beat and discarded
whole. A block whose number of beats differs from ``ceil(E / 32)`` is discarded
whole as well. When ``s_axis_tlast`` comes before beat ``ceil(E / 32)``, the
block ends at that beat. When beat ``ceil(E / 32)`` has ``s_axis_tlast`` = 0,
the beats that follow are discarded up to and including the next beat with
``s_axis_tlast`` = 1. A block whose descriptor is in error is framed by the
same rules, with E from its count field as received, and a count of 0 ends the
block at its first beat with ``s_axis_tlast`` = 1. Whether such a block also
sets ``BEAT_COUNT`` is free. Section 3.3 lists the register bits and counters that
record both errors.

2.4 Decoder ports
-----------------

The block has four decoder ports, ``dec0_`` to ``dec3_``. Each has the ports
listed below (shown for port ``k``).

============== ===== ====== ========================================================
Port           Dir   Width  Description
============== ===== ====== ========================================================
deck_data      out   64     8 LLRs, output LLR ``i`` of the beat in bits ``8i+7:8i``
deck_tag       out   8      tag of the block, valid with ``deck_valid``
deck_valid     out   1      beat valid
deck_last      out   1      last beat of a block
deck_ready     in    1      beat taken when ``deck_valid`` and ``deck_ready`` are 1
============== ===== ====== ========================================================

A block is delivered whole on one port in ``N / 8`` beats. Beat ``j``, lane
``i`` carries the value of output index ``x = (S + 8j + i) mod N``, as defined in
the specification (section 3.2). ``deck_last`` is 1 on beat ``N / 8 - 1``
only. Once ``deck_valid`` is 1 it stays 1, and ``deck_data``, ``deck_tag`` and
``deck_last`` stay unchanged, until the beat is taken, unless ``rst_n`` falls.
The next block on a port can follow the last beat of the previous one in the
next cycle.

The outputs of a port come from its port register, or from a skid register
that holds a beat not taken, through a multiplexer that a register selects.
``deck_ready`` reaches three registers through a few gates, and no output.

Blocks start in the order in which they are granted, across all ports. A free
port goes to the oldest ready block whose slice can start reading it, so a
block can start before an older one whose slice is still reading. Blocks held
in one slice start in their arrival order. A block starts on the
lowest-numbered port that is free when it is granted. The specification
(section 4.4) states when a port counts as free and when a slice can start.

2.5 AXI4-Lite
-------------

The register port is an AXI4-Lite slave on ``axil_clk`` with a 12-bit byte
address and 32-bit data.

============== ===== ====== ===============================================
Port           Dir   Width  Description
============== ===== ====== ===============================================
s_axil_awaddr  in    12     write address
s_axil_awvalid in    1      write address valid
s_axil_awready out   1      write address ready
s_axil_wdata   in    32     write data
s_axil_wstrb   in    4      write byte enables
s_axil_wvalid  in    1      write data valid
s_axil_wready  out   1      write data ready
s_axil_bresp   out   2      write response
s_axil_bvalid  out   1      write response valid
s_axil_bready  in    1      write response ready
s_axil_araddr  in    12     read address
s_axil_arvalid in    1      read address valid
s_axil_arready out   1      read address ready
s_axil_rdata   out   32     read data
s_axil_rresp   out   2      read response
s_axil_rvalid  out   1      read response valid
s_axil_rready  in    1      read response ready
============== ===== ====== ===============================================

Address bits 1:0 are ignored. The slave handles one transaction at a time. A
write is performed once both its address and its data have been accepted, in
either order. A read is performed after every write whose address and data
have both been accepted no later than the ``axil_clk`` cycle after its own
address, and before every other write. ``s_axil_wstrb`` is applied per byte
to every writable field (RW, RW1C and WO). Writes to read-only
registers and to unmapped addresses have no effect. The response is OKAY (0)
for every mapped address and SLVERR (2) for an unmapped one, which reads 0.

3 Registers
===========

3.1 Map
-------

The registers are listed below. Addresses are byte offsets. The reset values are
those after ``axil_rst_n``.

======== ================= ====== ========== =============================================
Offset   Name              Access Reset      Content
======== ================= ====== ========== =============================================
0x000    ID                RO     0x44494E54 block identifier
0x004    VERSION           RO     0x00010000 major 1, minor 0
0x008    CONFIG            RO     see 3.2    slice and port counts
0x010    CTRL              RW     see 3.2    enable and slice mask
0x014    STATUS            RO     see 3.2    core reset and slice activity
0x018    ERROR             RW1C   0          sticky error bits
0x01C    CLEAR             WO     0          counter clear
0x020    BLOCKS_IN         RO     0          blocks accepted without error
0x024    BLOCKS_OUT        RO     0          blocks delivered on the decoder ports
0x028    STALL_CYCLES      RO     0          cycles with ``tvalid`` = 1 and ``tready`` = 0
0x02C    BLOCKS_DROPPED    RO     0          blocks discarded for an error
0x040+4s CONFLICT_CYCLES_s RO     0          bank conflict cycles of slice ``s``
======== ================= ====== ========== =============================================

``CONFLICT_CYCLES_s`` exists for ``s`` below ``NUM_SLICES``. The other addresses
up to 0x05C read 0 with OKAY. Addresses from 0x060 up are unmapped.

3.2 Fields
----------

The fields of the control and status registers are listed below.

========== ======= ========== ========================= =================================================
Register   Bits    Access     Reset                     Meaning
========== ======= ========== ========================= =================================================
CONFIG     3:0     RO         NUM_SLICES                number of slices
CONFIG     7:4     RO         4                         number of decoder ports
CONFIG     31:16   RO         8192                      largest N
CTRL       0       RW         1                         ENABLE: new blocks are accepted
CTRL       15:8    RW         ones for each slice       SLICE_MASK: slices that may take new blocks
STATUS     0       RO         (live)                    core domain in reset
STATUS     15:8    RO         (live)                    slice ``s`` holds or reads a block
ERROR      0       RW1C       0                         DESCRIPTOR: a descriptor was in error
ERROR      1       RW1C       0                         BEAT_COUNT: a block had the wrong beat count
CLEAR      0       WO         0                         1 clears every counter
========== ======= ========== ========================= =================================================

Unlisted bits read 0. ``CLEAR`` reads 0. ``SLICE_MASK`` bits at or above ``NUM_SLICES`` read 0.
When ``ENABLE`` is 0, or no slice is left in ``SLICE_MASK``, no new block is
started. A block whose first beat has been accepted is always completed, and
blocks held in slices are delivered. A change of ``ENABLE`` or ``SLICE_MASK``
applies to blocks whose first beat is accepted at least 8 ``clk`` cycles after
the write response.

3.3 Counters and sticky bits
----------------------------

Counters and sticky bits live in the ``clk`` domain, so that every event is
counted once, whatever its length. They are 32 bits wide and wrap. A read
returns the value of a ``clk`` cycle between the read address handshake and the
read response. The events are listed below.

================= =======================================================================
Counter or bit    Event, one count per ``clk`` cycle or per block
================= =======================================================================
BLOCKS_IN         the last beat of a block without error is accepted
BLOCKS_OUT        the last beat of a block is taken on a decoder port
STALL_CYCLES      ``s_axis_tvalid`` = 1 and ``s_axis_tready`` = 0, from cycle 3 after a core reset
BLOCKS_DROPPED    the last beat of a block in error is accepted
CONFLICT_CYCLES_s slice ``s`` holds a read for a busy bank in that cycle
ERROR.DESCRIPTOR  set with the first beat of a block whose descriptor is in error
ERROR.BEAT_COUNT  set when a beat count error is found
================= =======================================================================

A block with both errors counts once in ``BLOCKS_DROPPED`` and sets both bits.
A write of 1 to ``CLEAR`` bit 0 reaches the ``clk`` domain as one event, which
sets every counter to 0. A write of 1 to an ``ERROR`` bit clears it. A
``CLEAR`` or ``ERROR`` write acts in the ``clk`` domain by the first
``axil_clk`` edge at which its write response can be taken.

4 Meeting requests
==================

Where two requests meet on one register, counter or port, the outcome is fixed
as listed below.

======================================================================================= ========================================================
Requests in one ``clk`` cycle                                                           Outcome
======================================================================================= ========================================================
counter event and clear                                                                 counter is 0, the event is not counted
blocks ending on several ports                                                          ``BLOCKS_OUT`` counts each, up to four a cycle
sticky bit set and a write of 1 to clear it                                             bit is 1
read of a register and a write of it accepted no later than the next ``axil_clk`` cycle write first, read returns the new value
AXI4-Lite write address and data                                                        order free, either may come first
``tvalid`` and ``tready`` with ``rst_n`` falling                                        taken at ``clk`` edges 1 and 2 after the fall, not later
``deck_valid`` with ``rst_n`` falling                                                   taken at ``clk`` edges 1 and 2 after the fall, not later
AXI4-Lite handshake with ``axil_rst_n`` falling                                         done at ``axil_clk`` edges 1 and 2, not later
two blocks ready for one free port                                                      the older block whose slice can start is granted
two free ports for one ready block                                                      the lower-numbered port takes it
======================================================================================= ========================================================

5 Resets
========

5.1 Reset of each domain
------------------------

``rst_n`` and ``axil_rst_n`` are independent. Each passes a two-stage
synchronizer in its own domain on its fall and on its rise, so the domain enters
reset at the second rising edge of its clock after the fall, and the clock must
run while the reset is low. ``rst_n`` must stay low for at least 32 ``clk``
cycles and ``axil_rst_n`` for at least 16 ``axil_clk`` cycles, which include the
two cycles of the synchronizer.

A core reset alone (``rst_n``) drops every block in flight and every block held
in the slices. ``s_axis_tready`` and every ``deck_valid`` fall just after the
second ``clk`` edge after the fall of ``rst_n`` and stay 0 until the core is
ready again. A transfer can still complete at the first two edges, and its data
is then dropped with the rest. Whether its counter events and sticky bits are
recorded is free. No transfer completes from the third edge.
The registers keep their
values, counters and sticky bits included, and the AXI4-Lite port keeps
working. ``STATUS`` bit 0 reads 1 while the core is in reset, five ``clk``
cycles late (the synchronizer, two stages and the read sample).

An AXI4-Lite reset alone (``axil_rst_n``) returns every register, counter and
sticky bit to its reset value. From just after the second ``axil_clk`` edge
after the fall of ``axil_rst_n`` until the port is ready again, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are 0, and a transaction in progress is
dropped. Traffic on the stream and decoder ports goes on. Blocks started in this
time follow the reset values of ``CTRL``.

5.2 First cycles after a reset
------------------------------

The response after each reset is listed below. Cycle 1 is the first rising edge
of the domain's clock at which the reset input is 1.

================================ ==========================================================
Port or register                 After the reset ends
================================ ==========================================================
``s_axis_tready``                0 up to cycle 16, then 1 when ENABLE and a slice allow it
``deck_valid``                   0 until a block has been received
AXI4-Lite readies (core reset)   unaffected
AXI4-Lite readies (own reset)    0 up to ``axil_clk`` cycle 2, ready from cycle 3
registers (own reset)            reset values from ``axil_clk`` edge 3 after the fall
counters and sticky bits         0 from at most 4 ``clk`` cycles after ``axil_rst_n`` falls
================================ ==========================================================

A request presented in cycle 1 is held by the source, as AXI requires, and is
taken once the ready rises.
