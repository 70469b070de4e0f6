..
   ---------------------------------------------------------------------------
   design_review.rst  Review findings of the plan and their cover
   ---------------------------------------------------------------------------

=============================
Deinterleaver: Design Review
=============================

1 Findings
==========

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix now in the specification and the test or run that covers it.
Bench runs are named by their plusargs. A cover marked open has not been run
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-1
     - Bank half taken from the group parity alone: N = 8,192 from S = 0 puts
       the eight reads of a cycle in one half for 16 cycles at a time, 4.4 LLRs
       a cycle at queue depth 4.
     - high
     - Bank is ``p[5:3] XOR h`` with h from the row bits of the top three
       position bits (specification 4.1). Queue and reorder depths from the
       model's worst excess.
     - Model bank report (excess 10); ``+test=limits`` at N = 4,104, 5,000,
       6,152 and 8,192, passed.
   * - DR-2
     - Ports kept by their slice: four 8,192 blocks then 128-length blocks
       starve the blocks in slices 4 and 5.
     - high
     - Grants by age among the blocks whose slices can start them, no port
       kept by a slice (specification 4.4).
     - ``+test=order``: four 8,192 blocks then 64 blocks of 128, start order
       within each slice and the busy-slice case asserted.
   * - DR-3
     - Six slices and whole-block ports miss 32 LLRs a cycle on one 8,192
       block in eight with the rest 512.
     - medium
     - Distributor places a block where its reads end first. The rate of each
       mix is stated.
     - Model rate table; ``+test=workload`` 32,000 in and out;
       ``+test=harsh`` 21,507 in, 22,141 out (rate stated, no goal).
   * - DR-4
     - Order-free saturating sum cannot be stored in 8 bits: +100, +100, -100
       gives +100 instead of +27, and -128 stays -128.
     - medium
     - Step-by-step saturation in ascending k, first soft bit clipped
       (specification 3.2).
     - ``+test=repetition``: N = 200, E = 600 with +100, +100, -100, and a
       lone -128, passed.
   * - DR-5
     - A stream bubble during read-add-write makes a read and a write-back meet
       in one bank (N = 1,024, E = 2,048).
     - high
     - Interlock holds an operation whose half is written back in that cycle
       (specification 4.2).
     - ``+test=bubbles``: 30% bubbles during repetition, N = 1,024, E = 2,048
       included, passed.
   * - DR-6
     - Lengths below 128 refused, and the pipeline broke there (N = 96 re-reads
       a group in write-back, N = 8 repeats one word in a beat).
     - medium
     - N from 8 to 8,192. The interlock also holds a group in write-back, beats
       with repeated words are split, the read window works modulo M.
     - ``+test=limits`` at N = 8 to 128 with E = N and E > 4N, and the model's
       write-engine table, passed.
   * - DR-7
     - Synchronous reset does not reach flops behind a closed clock gate, so a
       stalled read pipeline keeps stale queue entries after reset.
     - medium
     - Clock gates forced on in reset, minimum reset length 32 ``clk`` cycles
       (interface 5.1).
     - ``+test=core_reset``: ports held not ready for 24 cycles when reset
       falls, passed.
   * - DR-8
     - Core events sampled on the half-rate clock are lost or halved, and a
       clear from ``axil_clk`` is seen twice.
     - medium
     - Counters and sticky bits in the ``clk`` domain, read as values, clear
       as one event (interface 3.3).
     - ``+test=registers``: counters against counted events, stall bursts of
       43 and 44 cycles, passed.
   * - DR-9
     - A port completes a transfer in the cycle in which reset arrives.
     - medium
     - Ready and valid outputs gated by the synchronized reset, which asserts at
       once (specification 5).
     - ``+test=core_reset`` and ``+test=axil_reset``: reset falls between
       edges with valid and ready high, passed.
   * - DR-10
     - Separate ``axil_clk`` tree against a 0.7 ns ``clk`` insertion breaks
       the one-period crossings, and chains that change clock need lock-up
       latches.
     - high
     - Insertion budget 0.8 ns, ``axil_clk`` balanced to ``clk`` at the register
       block within 50 ps, no chain mixes clocks.
     - Flat timing run with inter-clock skew at both corners (open until the
       clock trees are built). Run 23, after the tree: ``axil_clk`` within
       35.2 ps of ``clk`` at SS and 46.7 ps at FF at the register block, the
       chain's length chosen for the worse corner (``flow/deint/balance.tcl``).
   * - DR-11
     - One-cycle paths from the west end to far slices need about 860 ps.
     - medium
     - Control, status and reset go through the band's register stages.
     - Placed timing of the top at SS, run 04: open, the band stages are not
       yet fenced beside their pairs.
   * - DR-12
     - The SRAM view charges about 3 mW per clocked SRAM, idle or not.
     - medium
     - Each SRAM clock gated by its access enable. The grid is designed for the
       higher of the view's power and 1.5 mW per active SRAM.
     - Sign-off power and IR on the workload (open until routing).
   * - DR-13
     - ``NUM_SLICES`` = 8 breaks the 7:1 strip and the 96 macros.
     - medium
     - A choice of 8 would derive a second slice outline. The first synthesis
       decides.
     - Run 01: ``NUM_SLICES`` stays at 6.
   * - DR-14
     - SRAM pins lie on one long edge, so outer columns' nets cross the inner
       column on M6.
     - medium
     - Two facing pairs with a channel of about 15 um between pin edges.
     - Run 03: global route with no overflow, and the layout picture.
   * - DR-15
     - Four read credits per slice against a credit round trip of 5 to 6
       cycles: each slice sends 4 beats in 5 cycles, and the workload runs at
       26,846 LLRs per 1,000 cycles.
     - high
     - ``RD_CREDITS`` = 8, the top's capture buffer 8 beats deep.
     - Model throughput report; run 02; ``+test=workload``.
   * - DR-16
     - Splitting every beat at group and pass boundaries makes a repetition
       pass that starts inside a group wait for the write-back of that group's
       first piece: 4 cycles a beat at N = 4,104, E = 16,416.
     - medium
     - The open tail of the group is merged with the next beat's head
       (specification 4.2), 1.02 cycles a beat.
     - Model write-engine table; ``+test=limits`` and ``+test=repetition``.
   * - DR-17
     - Slices sit at different distances from the ports, so a block granted to
       a nearly finished port can start after a younger block granted to an
       idle one.
     - high
     - Beats carry their position along the port and the first beat its grant
       number. A port starts a block only after every block granted before it
       has started (specification 4.4).
     - ``+test=order`` and ``+test=workload``, start order asserted.
   * - DR-18
     - Reset asserted at once: ``axil_rst_n`` falling 10 ps before an edge
       changes ``SLICE_MASK`` inside the setup window of the running
       distributor, and ``rst_n`` drops ``deck_valid`` inside the setup window
       of a decoder that is not in reset.
     - medium
     - Both edges of each reset pass the two-stage synchronizer, and the port
       gates use its output (specification 5). A transfer can complete at the
       first two edges after the fall.
     - ``+test=core_reset`` and ``+test=axil_reset``: falls 300 ps and 10 ps
       before an edge, outputs change only on edges.
   * - DR-19
     - Bank conflicts leave gaps on ports that have no spare capacity: blocks
       of N = 4,608 back to back, decoders always ready.
     - high
     - Fixed. A slice started reading a block at its grant, and in these
       cases the block reached a port that was already idle, so its first
       beat left at once and a group that then waited a cycle or two for a
       bank left a gap; a longer lead at the port switch could not help. R0
       now issues a block from its announcement, and the reorder buffer holds
       its first group until the grant, so the block starts with all eight
       groups issued and a group may wait 3 cycles without a gap
       (specification 4.3).
     - ``+test=cases``, passed: 0 gap cycles in every case, where the bench
       counted 8 at N = 4,608, 1 at N = 8,192, 8 at N = 4,608 with E = 2N and
       1 at N = 8,192 with E = 2N. From S = 0, 40 blocks of N = 4,608 lose no
       cycle. From random starts without filler, 40 blocks lose 0.5 to 2
       cycles from the 8th block's first beat to the 32nd block's last
       (about 4,033 cycles, 31.98 to 32.00 LLRs a cycle, 8 seeds), the losses
       of DR-26 (``+test=rates``, run 29). ``+test=harsh`` then gave 31,609 in
       and 29,543 out, from 32,000 and 28,638; since the register block's
       read takes a cycle more (run 29) it gives 32,000 and 28,960.
   * - DR-20
     - Write-interlock holds in repetition (N = 8,192, E = 16,384) would stop
       the stream for a cycle each.
     - medium
     - None needed. The slice's input queue of ``WR_CREDITS`` beats absorbs
       the holds while later blocks go to other slices.
     - ``+test=cases``: ``s_axis_tready`` stays 1 in the steady window at
       N = 8,192, E = 16,384 and N = 1,024, E = 2,048, 32,000 LLRs per kcycle
       in.
   * - DR-21
     - Strict age order gives a free port to an older block whose slice is
       still reading a long block, so the port idles while a younger block in
       an idle slice waits.
     - high
     - A free port goes to the oldest ready block whose slice can start
       reading it soon (specification 4.4). The model's harsh mix rose from
       13.5 to 31.45 LLRs a cycle.
     - ``+test=order``, busy-slice case: the free port idles 0 cycles (393
       with strict age order).
   * - DR-22
     - Port budgets without a clock reference: with 0.8 ns of insertion a
       budget measured from the ``clk`` pin cannot be met, and one measured
       from a matching external latency holds only for neighbours with that
       latency.
     - medium
     - Budgets count from the mean clock arrival at the port registers at
       each corner, and the specification gives the neighbours the insertion
       they must match at SS and FF (section 5).
     - ``signoff`` timing in both modes, port items.
   * - DR-23
     - The lane stage of each pair feeds every port's window and port
       register in one cycle, and each slice's capture state feeds the
       allocator in the middle of the north band in one cycle. With the ports
       anywhere on the south edge, the far pair's lanes are 430 to 600 um from
       a port, and slice 5's reset stage is 700 um from ``block_finished[5]``.
     - high
     - Fixed. A bus stage next to each port and a grant stage next to each
       capture buffer take the wire across the band in a cycle of its own.
       Both add a cycle to the output latency and the grant lead (free level
       19). Local reset registers, region-bound logic and stage chains along
       the strip closed the rest.
     - Top placement, run 13: +33.2 ps at SS with ideal clocks (from -532.9
       ps in run 10); bench runs as before.
   * - DR-24
     - The clock insertion budget of 0.8 ns at SS cannot hold on a 1.3 mm
       strip fed at its west end: the tree builder's tree over the top's own
       registers reaches them at about 1.6 ns.
     - medium
     - Open for the insertion, fixed for the spread. The top's trunk is built
       by script (``flow/deint/pre_cts.tcl``): from the pin along the north
       band to the middle, then a tree of equal branches in each band to 15
       leaves, below which the tree builder works. Delay buffers bring each
       clock gate and each leaf's ungated registers to the latest of its
       leaf, and each leaf to the latest leaf (``flow/deint/post_cts.tcl``).
       The insertion stays above the plan's 0.8 ns: 13 trunk stages and up to
       12 delay buffers on the earliest leaf. The budget is a plan figure, not
       a limit; the port budgets count from the mean arrival (DR-22), but the
       5% OCV on the longer insertion costs the input ports' paths.
     - Run 13: 1,488 ps mean at SS, registers from 762 to 1,836 ps. Run 14:
       1,115.5 ps mean at SS and 682.8 ps at FF; the means of the 122 clock
       gates and ungated groups within 44.6 ps at SS. Run 21: 1,350.9 ps mean
       at SS; at ``dec1_ready`` the derates over the insertion take 184.5 ps
       of the port's window at SS, which leaves setup and hold together at
       -16.4 ps, so the input ports' hold cannot close at this insertion.
       Run 23: the leaves drive their clock gates without a tree (1,234.6 ps
       at SS before the padding), but each padding round moved the latest
       unit later, and the mean ended at 1.34 ns. Run 30: with the pins'
       50 ps between ``clk`` and ``axil_clk``, the derates on the two
       clocks' separate insertions leave the register block's crossings a
       narrow window. The repair of the routed top brings the two clocks
       within 28.1 ps there at SS, but the worst setups of the two
       directions sum to -7.0 ps at SS (+3.5 ps into the read data, -10.5 ps
       from ``CTRL`` into the control chain's first stage), which no balance
       of the clocks can close.
   * - DR-25
     - Input ports drive load enables across a band: ``s_axis_tvalid`` the
       enable of the 256-bit stream input register, 200 um wide, and each
       ``decN_ready`` the enables of its port's output register. Their
       budgets of 380 and 420 ps leave about 500 ps inside the block, less
       the 5% OCV on the clock's insertion, and the hold repair after the
       tree puts its buffers on the shared part of these paths.
     - high
     - Fixed in the RTL, timing open. The stream's input stage loads every
       cycle; credits, block state and target slice are taken from it a
       cycle later, and ``s_axis_tready`` is prepared from registers for the
       three cases at the pins. Each decoder port register sees a registered
       ready from a skid register, which holds the beat in flight while
       ``decN_ready`` is 0 (specification 4.4). No cycle is added. The other
       input ports were checked: the AXI4-Lite valids drive 10-bit load
       enables at the west end, within a budget of 946 ps; ``scan_en`` drives
       the clock gates' test pins and is held at 0 in operation.
     - Run 14, timing after the tree: -238.6 ps on 256 endpoints from
       ``s_axis_tvalid``, -237.1 ps on 64 from ``dec0_ready``. Synthesis of
       the top after the fix: ``s_axis_tvalid`` reaches 3 flops through 6
       cells (376 through 903 before), each ``decN_ready`` 3 flops through 5
       cells (98 through 253); 41,162 cells without buffers and ties
       (41,502). Bench: every run passes. Run 16, timing after the tree on
       placement parasitics: ``s_axis_tvalid`` misses by 38.3 ps at one
       endpoint (``tready_q``), each ``decN_ready`` by up to 59.1 ps at one
       (``port_block_out``). The stream pins now reach the input stage's
       flops directly and miss hold by up to 44.5 ps at FF.
   * - DR-26
     - Some block lengths read slower than section 3.3 states. N = 4,992
       from a start of 2,015 reads its 624 beats in 645 cycles (7.74 LLRs a
       cycle), where 7.86 is given as the slowest from N = 4,104 up, and
       N = 2,072 with E = 2,592 loses about 11 cycles a block at R0. On
       saturated ports each such cycle is a gap (DR-19 covers only blocks
       that read at full rate).
     - medium
     - Closed, no fix. The read unit does what specification 4.3 describes.
       A cycle is lost whenever the oldest group in the reorder buffer lacks
       a read: its reads wait in bank queues behind older requests and at
       the queue heads for the two return buses of their lane, while R0
       stalls on a full reorder buffer or a full bank queue. R0 loses no
       cycle of its own in single blocks. The model's bounded read has
       neither the return-bus limit nor the limit of two new requests a
       queue a cycle, so its 7.86 was an upper bound. Specification 3.3 now
       gives the RTL's figure and section 8 what the model leaves out.
     - ``+test=rates`` (``scripts/read_rates.py``, run 29), one block at a
       time, E = N: every N from 4,104 to 8,192 with 64 starts, slowest 7.38
       (N = 4,992 from S = 314), median 7.83. N = 5,024 from S = 4,158 takes
       673 cycles for 628 beats. The repetition case N = 2,072, E = 2,592
       was not measured again; no bench check holds the rate.
   * - DR-27
     - Three of the top's mutants survive the bench: the pair payload stage's
       ``in_reset`` stuck at 1 (``deint_distributor.sv``), ``lane_valid``
       without its reset (``deint_crossbar.sv``) and bit 9 of
       ``event_beats`` on the non-first-beat arm.
     - low
     - None needed, on the argument below, which no proof backs. The payload
       stage loads in every cycle in which ``wr_valid`` rises, so a slice
       never reads the extra loads. ``lane_rst_n`` and the port's reset are
       equal copies of one stage chain, so a stale lane beat in the first
       cycle of reset meets a port stage that is in reset too, and only a
       reset shorter than the 32 cycles of the interface could pass one.
       ``event_beats`` is read by the allocator only on a first beat.
     - Mutant runs at commit 8af5420: 29 of 30 and 18 of 20 caught; a
       probe run of the core reset at seeds 1 to 4 saw two lane beats in
       flight at the reset edge and no stale beat delivered.
   * - DR-28
     - The distributor's pair stage holds a first, last and abort flag for
       each pair, whose inputs are the same broadcast flags. Synthesis merged
       the three registers of each flag into one, in pair 2's stage at the
       east end of the strip, which then drove the write ports of all six
       slices, up to 1 mm away: ``g_pair[2].pair_abort`` into
       ``u_slice_0/wr_abort`` missed by 297.3 ps before the placement repair.
     - medium
     - Fixed in the RTL: ``(* keep *)`` on the stage's process holds one
       register a stage, a pair then and a slice since DR-29
       (``deint_distributor.sv``). No function changes.
     - Synthesis of run 19, step m: nine flag registers, three a pair.
       Bench: 16 of 16 items pass (``signoff run --only bench`` on the top).
   * - DR-29
     - Each pair stage of the stream bus sits between its two slices and
       sends each of its 334 bits about 215 um along the north band to both
       slices' write ports. West of the middle the band also carries the
       broadcast to pair 0: 1,261 nets cross x = 550 um with every pin in
       the band, against about 1,150 east-west tracks. Global routing after
       the tree ends with an overflow of 194,810 there and over slice 2.
     - high
     - Fixed in the RTL. Each slice has a write stage of its own, in a
       region of 200 um centred on the slice, so that the bus runs along the
       band once. The decision stage and the write stages hand on their
       flops' QN, so that their data registers need no output inverters
       (``deint_data_register``, parameter ``INVERTED``). A flop's QN alone
       drove the 1 mm broadcast through chains of BUFx2 every 15 um, which
       the placement repair paces by the driver (-788.7 ps, 39,422 buffers);
       a BUFx6f behind every flop whose net spans more than 80 um
       (``flow/deint/drive.tcl``) gave strong repeaters every 80 um or so.
     - Runs 21 and 22; run 23: 45,470 cells at synthesis, bench 16 of 16,
       mutants 29 of 30 and 19 of 20; placed, 6 endpoints below 0 before the
       repair (-245.5 ps); global routing at placement without a tree, 2
       east-west overflow and a demand of 2.19 million against run 21's
       3.10 million.
   * - DR-30
     - Blocks of E = N shorter than N = 176, back to back with every port
       ready, leave the ports below the stream's bound: from S = 0 over 192
       blocks, 23.33 LLRs a cycle at N = 128, where the model gives 32.00,
       and 16.52 to 16.95 at N = 136 to 152, where the stream carries 27.20
       to 30.40; from random starts, 26.50 to 28.18 at N = 160. The ports
       stand idle between blocks while a block is waiting (1,079 idle cycles
       at N = 128, 2,961 to 3,142 at N = 136 to 152).
     - low
     - Open. The cause has not been traced; the measurement run records no
       state of the allocator. The sustained workload, every power of two
       from 256 and N = 176 run at the stream's bound from S = 0.
     - ``+test=rates``, parts 2 and 3 (``scripts/read_rates.py``, runs 29
       and 31).
