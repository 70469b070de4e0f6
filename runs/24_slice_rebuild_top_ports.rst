..
   ---------------------------------------------------------------------------
   24_slice_rebuild_top_ports.rst  Slice rebuilt from an empty build folder; top scan port fixes
   ---------------------------------------------------------------------------

=========================================================
Run 24: Slice Rebuilt, Top Scan Ports and Net Names
=========================================================

The build folder was empty at the start of this run. The slice was rebuilt
from the committed files (``make slice-final THREADS=8``, then ``make
slice-abstract THREADS=8``), and the top was started on its views (``make
top-final THREADS=8``) with the flow of commit 07f9244.

Slice
=====

======================== ====================================================
Stage                    Figure
======================== ====================================================
global routing           ended 12:13, 48 minutes after the tree
detailed routing         0 faults after its passes; 2 h 00 min at 8 threads,
                         24.8 GB at most
finish and views         three Liberty views and the abstract, each corner in
                         a session of its own
======================== ====================================================

The whole sign-off run (``signoff run signoff/deint_slice.toml -j 4
--record``, beside the top's flow) gave the verdict of run 20:

::

   SIGNOFF OPEN deint_slice (not signed off): 25 passed; open: clocks, electrical
   setup_slack_ns=0.012284 hold_slack_ns=0.001172 synth_cells=46170 die_area_um2=28082

The open items are those of signoff/pending: clock-pin slew of 84.3 ps at TT
on 2 of 10,381 pins under the gated clock ``add_clk``, and slew over the
limit on 69 pins at SS (worst ``u_banks/_2629_/A1``, 144.7 ps).

Top: causes found
=================

On a placement of the top from the slice's global-placement views (a
diagnostic run outside the flow's build folder), three misses of run 23 were
traced to the flow's scripts:

- ``scan_in[27]`` unbuffered: flow/deint/stage_chains.tcl stitches the
  chains again after the port buffers, and the stitching took the chain's
  start from the port's net, so the first flop of the ``axil_clk`` chain
  (``u_regs/s_axil_rdata[14]``) hung on the port beside its buffer, which was
  left without a load. The same step removed the output buffer of each chain
  end as a cell without loads. flow/deint/scan_order.tcl now starts a chain
  behind the input port's buffer and ends it ahead of the output port's, and
  removes only tie cells. On that placement, the script then put
  ``u_regs/s_axil_rdata[13]`` behind ``input404`` and kept the instance count.
- The unbound ``clk`` to ``axil_clk`` path into the scan input of that flop:
  flow/deint/func.sdc timed every scan input against ``clk``, so the full false
  path from ``scan_in[27]`` was a crossing into ``axil_clk``. The ``axil_clk``
  chain's ports now take the ``axil_clk`` budget, as in shift.sdc.
- 632 nets without full parasitics: flow/deint/drive.tcl named each buffer and
  its net ``flop_drive``, and the reader took the nodes of net
  ``flop_drive1095`` (``flop_drive1095:20``) for pins of the instance of that
  name. Each script that inserts buffers now gives the net a name of its own.

These changes enter the top's synthesis, placement and tree stages; the top
flow that this run started had none of them.

Top: flow of commit 07f9244 on the rebuilt slice
================================================

The top's flow reached detailed routing 75 minutes after it started; its
global routing ended with the overflow of run 23 (1,065), as the same inputs
give. Its detailed routing was still running when this record was written;
no figure of it is given here.

What is open
============

- The top with the three fixes above, to GDS, and its whole sign-off run in
  both modes.
- Everything that run 23 lists as open at the top.
