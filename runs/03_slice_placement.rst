..
   ---------------------------------------------------------------------------
   03_slice_placement.rst  Slice placed at 943 ps
   ---------------------------------------------------------------------------

================================
Run 03: Slice Placed at 943 ps
================================

The slice of commit c7cb8b5 was taken through synthesis, floorplan, power grid,
scan replacement and stitching, and placement with the flow of commit 2bd04e7
(ORFS ``place``, 4 threads, 32 minutes), then timed at the slow corner with all
derates, 28 ps of uncertainty and ideal clocks (``flow/report_placed.tcl``).

The first placement, of an earlier RTL, had missed by 266 ps:

::

   worst slack max -266.35
   Startpoint: u_read/u_arbiter bank queue head
   -> token_valid -> accept -> issue (fanout about 100 through 5 buffers)

That read unit was still being written. In its final form R1 decides from
registers (a second group register behind the current one, two pushes a bank
queue, three writes a reorder lane), and the bank map is computed in R0.

Result
======

The worst path of the report runs from ``scan_en``:

::

   setup worst slack, slow        -41.0 ps
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_write_queue/beat_store[2407]$_DFF_P_ (SE)
        519.00  519.00 v input external delay
   ...    898.03 v place25964/Y (BUFx10_ASAP7_75t_L)

``scan_en`` carries the 519 ps budget of a functional port into a buffer tree of
10,372 scan flops. In operation it is held at 0, as sign-off holds it by case
analysis, and with that the worst path is inside the read arbiter:

::

   WNS slow 86.1  TNS slow 0.0
   Startpoint: u_read/u_arbiter/g_bank[5].u_queue/head_lane[2]$_DFFE_PP_
   Endpoint: u_read/u_arbiter/pending[0]$_SDFF_PN0_
                800.95   data arrival time
                 86.06   slack (MET)

=================================== ====================================
Figure                              Value
=================================== ====================================
cells after placement               51,186 (SLVT 10,970, 21%)
die, core                           207.0 x 136.1 um, 202.7 x 131.5 um
utilization                         52% (13,935 um2 of cells and macros)
setup WNS at SS, ``scan_en`` at 0   +86.1 ps, TNS 0
setup WNS at SS, ``scan_en`` timed  -41.0 ps
hold WNS at FF, before the tree     -8.3 ps
global route overflow               0 (M2 42%, M3 32%, M4 35%, M6 24%)
scan chains                         4 of 2,593 flops, all on ``clk``
=================================== ====================================

The floorplan check (``make check-floorplan``) passed every item on the global
placement of the same flow. Not yet done: a placement-stage budget for
``scan_en`` that the flow can meet (its shift-mode budget), the clock tree,
routing and the views written from them.
