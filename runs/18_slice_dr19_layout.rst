..
   ---------------------------------------------------------------------------
   18_slice_dr19_layout.rst  Slice layout of the DR-19 RTL
   ---------------------------------------------------------------------------

=======================================
Run 18: Slice Layout of the DR-19 RTL
=======================================

This run took the slice of the current RTL, with the read-ahead of design
review DR-19, through the flow of run 17 (``make slice-final THREADS=8``,
from an empty build folder). It wrote the slice's placement views from
global placement for the top's placement of run 19. Timing is at SS for
setup and FF for hold, with ``scan_en`` and ``test_mode`` at 0.

Stages
======

==================================== ===========================================
Stage                                Figures
==================================== ===========================================
synthesis                            46,186 cells, 12,238 um2 (run 11: 46,548)
global placement                     7.2 min
tree                                 16 SRAM clock gates resized to ICGx8DC;
                                     27 sinks across SRAM columns moved to nets
                                     on their side, 7 drivers copied; setup
                                     repair on 60 endpoints to +0.9 ps; hold
                                     repair on 761 endpoints, 1,464 buffers, to
                                     +5.0 ps; 9.2 min
global routing                       no overflow after 29 extra passes (run 17:
                                     15); 576,255 um of wire; setup repair from
                                     -94.9 ps on 81 endpoints (the SRAM clock
                                     gates' enables) to +1.2 ps; hold repair on
                                     221 endpoints, 219 buffers, to +5.0 ps;
                                     39.2 min
detailed routing                     pin access 12 min; faults after pass 0:
                                     26,140 (53 min); pass 1: 5,337 (68 min);
                                     pass 2: 4,420; pass 3: 176; pass 4: 0;
                                     3 h 47 min, 8 threads, 24.7 GB at most;
                                     54% utilization, 14,490 um2 of cells
==================================== ===========================================

The machine ran the top's placements of run 19 beside the detailed router,
with 4 threads each, and the router's passes took about twice as long as
run 11's (119 minutes for all of its passes at 8 threads).

Sign-off
========

GDS, parasitics and the IR report of the flow's final stage: 0.60% worst
static drop. The slice's views were then written from the routed layout
(``make slice-abstract``), and its whole sign-off run started
(``signoff run signoff/deint_slice.toml -j 8 --record``). When this record was
written, these checks had ended:

::

   PASS  lock, placement, size, design, structure, crossings, equiv,
         parasitics, corners, lvs, grid, macros, rtl, exceptions,
         constrained, sdc, coverage, bench, power
   FAIL  slack        35 of 36 items passed, 281 s
         fail setup/func/SS: -0.004298 ns (at least 0), u_read/u_arbiter/pending[3]$_SDFF_PN0_/QN
         to u_banks/u_sram_s0_b2/u_ram/addr_in[2]; 2 of 22085 endpoints miss, by 0.004962 ns in all

Mutants, gate-level runs, DRC, routing, clocks, electrical, IR and the rest
were still running after 25 minutes; the verdict is open.

Open
====

The two setup misses of 4.3 and 0.7 ps into the SRAM address of bank s0_b2
(signoff/pending), and the rest of the whole sign-off run.
