..
   ---------------------------------------------------------------------------
   15_top_first_signoff.rst  Top routed to GDS and signed off whole
   ---------------------------------------------------------------------------

=================================================
Run 15: Top Routed to GDS, First Whole Sign-off
=================================================

Run 14 took the top through global routing after the tree and stopped at the
end of the flow's routing step. This run took the same database through
detailed routing to GDS and ran the top's sign-off whole, in both modes. The
RTL, the slice views and every stage up to the tree are those of run 14;
only the routing stage's settings changed (``flow/deint/pre_grt.tcl``,
``flow/deint/route.mk``). Flow steps ran with 8 threads.

Routing step
============

The flow's routing step ends with an incremental global routing around its
power recovery. Allowed the overflow, the closing call left no routing behind
and the step's last parasitic estimate stopped (EST-0005). With the repairs
at global routing left out, nothing changes the netlist between the two
calls, so the pair is skipped. The kit has no antenna cell (GRT-0246), and
the antenna repairs at global routing and after detailed routing are left
out too. Global routing repeats run 14's exactly, with an overflow of 19,257
after 20 passes.

Detailed routing
================

The router's first pass took 25 minutes at 8 threads and left 249,707
faults; its second ran at about 45 minutes a pass. The first attempt, with 10
passes, was stopped in the second pass, and the next, with three, was stopped
by the kernel for lack of memory as the second pass began (21 GB for the
router next to the slice's router). The layout of this run comes from two
passes (``DETAILED_ROUTE_END_ITERATION = 1``, which counts from 0), 68
minutes in all:

::

   [INFO DRT-0199]   Number of violations = 249707.     (pass 0)
   [INFO DRT-0199]   Number of violations = 57637.      (pass 1)

The router's report lists up to 10,000 faults of each kind. Of the 31,302 it
lists, 24,427 lie over slices 2 and 3 (x = 600 to 800 um), on M6, V6 and M7,
and 3,356 in the north band above them:

============================ ======================
Kind                         Listed
============================ ======================
short                        10,000 (capped)
end-of-line keep-out         10,000 (capped)
cut short                    3,682
cut spacing                  3,407
metal spacing                2,343
end-of-line spacing          1,075
============================ ======================

These are the wires that global routing pushed into the gcells of no capacity
over the slices' north edges (run 14), where the slices' own M6 lies under
the top's M7. The stream's input stage and the pair stage of slices 2 and 3
sit in that part of the north band, and the write buses of both slices leave
it for pins 110 um wide on each slice's north edge.

Own checks
==========

The project's own checks ran on the final netlists and layout of both levels
(``make`` targets of the same names):

=========================== ======== ==============================================
Check                       Result   Figure
=========================== ======== ==============================================
scan-flush-top              pass     28 chains, 74,243 flops, pattern of 8,018 bits
reset-xcheck-top            pass     10 control outputs known 3 to 5 edges after
                                     release, synthesis and final netlists
slvt-share-top              pass     9.1% of 79,500 standard cells
floorplan-figures-top       pass     channels 8.63 to 8.67 um
clock-layers-top            fail     92.5% of 28,303 um of trunk on M6 and M7
flat-timing                 fail     func: setup -1,309.8 ps (SS), -838.2 ps (FF),
                                     hold -117.9 and -100.9 ps; shift: not run
=========================== ======== ==============================================

The trunk's other 7.5% lies on M2 to M5 (2,113 um); where along the trunk
was not analysed. Flat timing of the two netlists with their parasitics puts
the slices' mean clock arrivals 155.8 ps apart at SS, where the tree step had
them within 10 ps of the top's registers on placement parasitics, and
``axil_clk`` 17.1 ps after ``clk`` at the register block. Its shift sessions
stopped on a fault of the script (slice clock pins without an arrival in that
mode read -inf), which is mended; they were not run again.

GDS and sign-off
================

The finish stage (fill, extraction, GDS with the six slices' layouts) took 11
minutes. The flow's own drop analysis read a worst VDD of -0.36 V at SS, an
average drop of 7.35 mV.

The whole sign-off run (``signoff run signoff/deint.toml --record``) did not
finish. The sign-off process grew to 31 GB: the first attempt, at 6 jobs,
and the second, at 4, were stopped by the kernel for lack of memory after 25
and 16 minutes, next to the slice's detailed routing and the flat timing
check. Between the first and the second, the constant response bits, the
unread inputs and the resets' crossings that the first reported were listed
in ``signoff/deint.toml``. The third ran at 3 jobs and was in the DRC
deck's 536 windows when this record was written:

::

   PASS  size, placement, structure, design, crossings, equiv, grid, macros,
         parasitics, corners, rtl, power, lock, sdc
   FAIL  clocks       port_skew/func/SS/clk: 0.1459 ns (at most 0.04715), u_distributor/s0_data[3]/CLK
                      at 1.392, mean 1.246; 367 of 773 port registers over
                      slew/func/TT: 129.29 ps (at most 60); 77 of 12027 pins over
   FAIL  constrained  crossings/func: clk to axil_clk: no bound on the paths to
                      u_regs/s_axil_rdata[3]$_SDFFE_PN0P_/SI
   FAIL  electrical   slew/func/SS: 1725 pins over; worst wire88580/A 3.583 ns (at most 0.1)
                      capacitance/func/SS: 13 pins over; worst wire88581/Y 119.7 fF (at most 92.16)
   FAIL  slack        setup/func/SS: -1.3098 ns, u_distributor/g_pair[1].pair_valid[0] to
                      g_port_reset[0].u_port_reset_stage/...stages[0][0]/SI; 1847 of 26189 endpoints miss
                      hold/func/FF: -0.10087 ns; 2013 of 26181 endpoints miss
   FAIL  lvs          shorts: 518 shorts: VDD to VSS to axil_clk_trunk_789827 to clk_trunk_north89283, ...
   FAIL  ir           drop/VDD: 31.101 % (at most 1.4), 218 mV at place71741 (764.1, 164.97)
                      drop/VSS: 9.0481 % (at most 1.4), 63.3 mV at (614.4, 184.1)
   OPEN  bench, coverage, mutants: run test=cases fails (DR-19, this layout's RTL)

The first attempt's gate-level runs passed on the synthesized and the final
netlists in 22 of 24 runs, the two misses being ``+test=cases`` (DR-19).

Diagnosis
=========

The router's faults, the LVS shorts and the worst slews come from the same
place: the middle of the north band, where the stream's input stage, the
pair stage of slices 2 and 3 and both slices' write buses meet. Global
routing had no room there and pushed wires into the slices' edge, which the
detailed router could not legalize in two passes. By a rough count, M2, M4
and M6 give about 1,200 horizontal tracks over the band's 25 um, less the
cells' own use of M2, while up to four buses of about 330 wires cross the
middle; the next floorplan has to spread the stream's entry and the pair
stages, or change the slices' pin edge, before the top is routed again.

The worst setup path is a scan link in operation, from a pair stage in the
north band to a port reset stage in the south band: the chains were stitched
in columns after placement, and the tree's repair and the router's detours
left links that cross both bands. The hold misses are scan links and the
stream input stage's registers.

The drop of 218 mV lies in the north band's lowest row above slice 3, next to
the slice's edge, and the VSS drop's worst cell is in the same part of the
band. Its cause, a rail that reaches the straps only far away or the LVS
short between VDD and VSS, was not found.

Not run
=======

The whole sign-off's DRC, routing, exceptions, levels, goals, faults and
record checks (the third attempt was still
running), the flat timing of the shift mode, and any ECO on the routed
database.
