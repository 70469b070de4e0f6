..
   ---------------------------------------------------------------------------
   27_top_eco_sizing.rst  Repair of the routed top: sizing, threshold swaps, scan-input hold
   ---------------------------------------------------------------------------

=====================================================================
Run 27: Sizing, Threshold Swaps and Scan-Input Hold on the Routed Top
=====================================================================

Run 26's routed top (its detailed routing unchanged) went through the
finishing stage again with a changed repair (``flow/deint/eco.tcl``):
``make THREADS=8 top-final``, which redid the finishing stage alone, since
only that stage's input changed. A trial of the same stage with the design
repair in it (run 27a) came first.

Causes read on run 26
=====================

- The shift mode's hold miss of -176.7 ps at SS, from ``scan_in[27]`` into
  the register block's first scan flop: the ``func`` SDC cuts the scan
  inputs, since they carry nothing in operation, and every hold repair of
  the flow reads that SDC, so no repair saw the path.
- Setup: the repair of the routed top took hold buffers off failing paths
  but changed no cell on them; 244 endpoints of the crossbar's lanes from
  ``read_index`` (-184 ps) and the capture entries' clock gates from
  ``u_slice_0/rd_valid`` (-274 ps) had cells that a larger or lower
  threshold flavour would speed.

Trial 27a: design repair on the routed top
==========================================

With ``repair_design`` after the hold-buffer removal, the stage took the pins
over the slew limit at SS from 3,318 to 187 with 1,936 buffers, and 7,061
nets were routed again. Routed, they came out longer in the dense bands:
3,976 pins over the limit and setup -456.5 ps on the stage's report, with
652 router faults that stayed from the sixth pass on. The router also
restarted once on a pin without an access point (DRT-1231, the scan enable
pin of a crossbar lane's data flop) in its second iteration. The repair's
own estimate before routing (-80.8 ps) was optimistic, since the new nets
had no parasitics (EST-0027). The design repair was left out again.

Changes
=======

- Setup is repaired by cell sizing and threshold swaps alone
  (``repair_timing -setup -skip_buffering -skip_gate_cloning
  -skip_pin_swap``). Buffering would add cells and routing in the dense
  bands; a pin swap would leave the cell's old wires on the swapped pins,
  since only new, moved and resized cells' nets are routed again.
- Before the hold repair, the scan inputs' exceptions are taken off and
  only their setup is cut, so the hold repair mends the shift mode's first
  stages; the scan inputs have the same budgets in both SDCs.
- A cell that changed threshold alone counts as unchanged: it keeps its
  place and its wires, since the kit's flavours of a cell differ only in the
  implant layer.

Results
=======

The ``FLW-09xx`` lines of the finishing stage's log, on the routed layout's
extracted parasitics (setup at SS, hold the worst of the loaded corners):

================================== ==================================
Step                               Result
================================== ==================================
routed, before the repair          setup -327.4 ps, hold -79.6 ps
axil_clk at the register block     9 delay buffers removed, gap 7.2 ps
clock pins over 50 ps at SS        12 repeaters (worst 124.6 ps)
hold buffers off failing paths     795 removed; setup -274.4 ps, hold
                                   -173.7 ps
slew                               3,318 pins over the limit at SS, no
                                   design repair
sizing and threshold swaps         992 cells changed (312 larger, 677 to
                                   a lower threshold); setup -93.7 ps
hold repair                        54 buffers; hold -55.4 ps (the
                                   ``scan_in[27]`` path, -175.5 ps
                                   before, mended); worst a decoder
                                   port's ready input into
                                   ``port_taken[2]``
legalisation and routing           1,042 cells new or resized, 452
                                   threshold swaps kept in place, 2,636
                                   nets routed again; 7,887 faults after
                                   the first pass, 0 after the last
after routing                      3,260 pins over the slew limit, setup
                                   -95.5 ps, hold -56.2 ps; axil_clk gap
                                   14.3 ps at SS, 12.1 ps at FF
================================== ==================================

Against run 26 on the same stage's report, setup went from -274.4 ps to
-95.5 ps after routing.

What was not run
================

The machine that held run 27's build folder was replaced before sign-off
ran on it: there is no sign-off verdict, own check or layout picture of run
27, and its logs are lost; the figures above are those read from the stage's
log during the run. The README's sign-off figures stay those of run 26. The
top is being rebuilt from the committed files in run 28.

What is open
============

- Sign-off of the repaired top (run 28).
- Slew at the top: about 3,260 pins over the limit at SS. The design repair
  on the routed top makes it worse once routed; the fix belongs to
  placement (the slices' scan outputs, driven about 800 um to the west
  ports, and the placement repair's wire buffers).
- Setup and hold residue from the OCV derates on about 1.3 ns of clock
  insertion (design review DR-10 budgets 0.8 ns): at the stream and decoder
  ports, the reference's early arrival against the capture's late one
  leaves a window that fails setup and hold.
