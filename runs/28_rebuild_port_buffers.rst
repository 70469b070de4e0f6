..
   ---------------------------------------------------------------------------
   28_rebuild_port_buffers.rst  Rebuild from an empty build folder; slew by stage; port buffers
   ---------------------------------------------------------------------------

=====================================================================
Run 28: Rebuild, Slew by Stage at the Top, Output Port Buffers
=====================================================================

The build folder was empty at the start of this run: the machine that held
runs 26 and 27 had been replaced. Both levels are being rebuilt from the
committed files (``make THREADS=8 top-final``, started at commit aca1994;
the top's stages read the files as they stand when the top starts).

Slice rebuilt
=============

The slice's stages repeat run 18's layout: global routing gave 576,255 um of
wire, and detailed routing left 26,140 faults after pass 0 and 5,337 after
pass 1, as in run 18 and run 24 (same inputs, 8 threads).

Where the top's slew misses arise
=================================

Run 26's routed top had 3,381 pins over the slew limit at SS in sign-off.
To find the stage that makes them, the top was taken to global routing on
the slice's views from its global placement (the build folder of a CI run
on a clean clone, ``make THREADS=6 SLICE_ABSTRACT_SOURCE=3_3_place_gp
top-global-route``), and each stage's database was read with its SDC and
the flow's own estimate (``report_check_types -max_slew -violators``, limit
100 ps on data pins):

================================ ========== =================================
Stage                            Pins over  Note
================================ ========== =================================
placement (3_5, after repair)    305        24 scan outputs, up to 4.2 ns at
                                            ``scan_out[12]``; 137 pins
                                            driven by the placement
                                            repair's buffers
tree, after the hold repair      482        96 of them driven by hold
                                            buffers (HB4xp67)
global routing, its parasitics   582        overflow 0
routed, sign-off (run 26)        3,381      median 107 ps
================================ ========== =================================

The flow's estimates, at placement and at global routing, find about a
sixth of what sign-off finds on the routed layout. The growth lies between
global routing and the routed layout's extraction, which this run could
not reach on the top; comparing the two net by net on a routed top is the
next step.

The scan outputs are a cause of their own. The 24 slice chains end at the
west edge through a port buffer that global placement put at the slice's
pin, up to 790 um from its port (``output753`` at x = 790 um for
``scan_out[12]``). ``repair_design`` leaves a net that drives an output
port as it is: run again on the placed top, it mended 206 nets with 340
buffers and left ``scan_out[12]`` unchanged. On global routing's estimate
the same net read no wire capacitance at all, so no repair of the flow saw
it.

Change: output port buffers at their ports
==========================================

``flow/deint/drive.tcl``, ahead of the placement repair, sets each output
port's buffer at its port where global placement left it more than 20 um
away (FLW-0941: 28 buffers, the 24 scan outputs among them). The buffer's
input net then carries the wire, and the repair paces it. A second
placement with the change (``THREADS=2`` for placement, ``THREADS=4`` to
global routing, otherwise the same inputs):

================================ ============== ==============
Figure                           without        with
================================ ============== ==============
pins over, placement             305            278
scan outputs over, placement     24             0
worst slew, placement            4,209 ps       317 ps
pins over, after the tree        482            429
hold buffers after the tree      5,145          5,086
pins over, global routing        582            504
global routing overflow          0              0
setup at SS, global routing      -339.6 ps      -287.7 ps
hold at FF, global routing       -122.8 ps      -145.2 ps
================================ ============== ==============

The two placements ran at different thread counts, so figures away from
the moved buffers' nets differ by the placement too. Both runs' worst paths
at global routing are the register block's: the counters' hold into the
read data and their setup from the clear toggles, from ``axil_clk`` and
``clk`` arriving apart at the block on these views, which the repair of the
routed top balances again (runs 26 and 27).

Change: capture registers' output inverters
===========================================

Each slice's capture registers are set at the slice's pins after global
placement (``flow/deint/stage_chains.tcl``), but their output inverters
stayed where the placer had put them. On the second placement above, the
capture register of slice 2's conflict flag stood at its pin at (551, 170)
um, and its path into the status chain ran out through a BUFx24 and six
wire buffers to the inverter and back through five (+14.4 ps at placement
with ideal clocks; -217.6 ps in run 26's sign-off). The inverters on a
capture register's output now move with it (FLW-0943: 30 registers and 30
inverters). Placed again with the change (``THREADS=6``), the worst path
from a capture register into a status or return chain is +428.3 ps at
placement (was +14.4 ps), and slice 2's conflict flag no longer appears
among the twelve worst.

What was not run
================

The top of this rebuild started with the port buffer change and without
the inverter change, which was committed later; the next build redoes its
placement. Neither had reached detailed routing or sign-off when this
record was written. The port buffers are judged at placement and global
routing, the inverters at placement alone.
