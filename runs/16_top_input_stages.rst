..
   ---------------------------------------------------------------------------
   16_top_input_stages.rst  Top with the input and port stages of DR-25
   ---------------------------------------------------------------------------

=======================================================
Run 16: Top with the Input and Port Stages of DR-25
=======================================================

Design review DR-25 found input ports driving load enables across a band.
The RTL now has a stream input stage that loads every cycle and a skid
register at each decoder port (specification 4.4). This run took the top of
that RTL through synthesis, placement and the tree, on the slice views of
run 11 and with the flow of run 14, with 4 threads, and was stopped at global
routing to free memory for run 15. The slice's read-side change of DR-19 was
not in it.

Timing after the tree
=====================

Timing is read on the tree step's database with placement parasitics, at SS
for setup and FF for hold, with ``scan_en`` and ``test_mode`` at 0:

=================================== ==================== ====================
Figure                              Run 14               Run 16
=================================== ==================== ====================
failing setup endpoints             1,116                156
setup TNS                           -150.1 ns            -10.3 ns
``s_axis_tvalid`` paths             -238.6 ps, 256 ends  -38.3 ps, 1 end
``decN_ready`` paths                -237.1 ps, 64 a port -59.1 ps, 1 a port
worst hold at FF                    -74.1 ps             -48.4 ps
hold buffers of the tree step       3                    742
=================================== ==================== ====================

The input ports' misses are gone, but the stream pins now reach the input
stage's flops with no logic between, and the port budget's minimum of 0 counts
from the mean arrival at the registers. The tree step's hold repair found
4,093 endpoints, the worst -182.5 ps into ``u_distributor/s0_desc``, and its
742 buffers left -46.0 ps (RSZ-0064):

::

   -44.5     1  s_axis_tlast -> u_distributor/s0_last$_DFF_P_/D
   -42.1    70  s_axis_tuser[*] -> u_distributor/s0_desc[*]$_DFF_P_/D
   -35.7   186  s_axis_tdata[*] -> u_distributor/s0_data[*]$_DFF_P_/D

Stage chain
===========

The worst setup path, -832.0 ps into ``u_slice_3/rst_n``, came from the stage
chain script. The placer's timing mode had resized the chain's output
inverter to CKINVDCx14, which the script did not take for an inverter. The
inverter and eleven buffers behind it stayed at the east end of the strip:

::

   g_slice_reset[3].u_slice_reset_stage/g_registers.stages[0][2]   (742, 180)
   place87201                      BUFx3                         (1336, 19)
   g_slice_reset[3].u_slice_reset_stage/_3_   CKINVDCx14         (1335, 23)
   place83914 ... place83904       11 buffers back west          (742, 121)
   u_slice_3/rst_n

``flow/deint/stage_chains.tcl`` now takes CKINV cells for inverters, and
reports a chain with no output inverter.

The other misses are those of run 14 at smaller size: the pair stages into
slice 0's write controls (-256.3 ps), the read progress into the
distributor's queue counts (-177.4 ps) and the lanes into the port windows
(-144.3 ps).

Not run
=======

Global and detailed routing, GDS and sign-off of this netlist. The top is to
be built again on the slice of the DR-19 RTL.
