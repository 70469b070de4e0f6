..
   ---------------------------------------------------------------------------
   09_slice_signoff.rst  First whole sign-off run of the slice
   ---------------------------------------------------------------------------

===========================================
Run 09: First Whole Sign-off of the Slice
===========================================

``signoff run signoff/deint_slice.toml -j 4`` was run on the routed slice of
run 07 (commit ad70dfa with the router capped at 20 passes, 6_final.odb, .gds
and .spef), together with the project's own checks on the same database and
netlist. The verdicts are listed below in the order the command printed them.

============ ======== =====================================================
Check        Verdict  Finding
============ ======== =====================================================
lock         pass
placement    pass
size         pass
structure    fail     ``test_mode`` has no load in the slice (unread input)
design       pass
equiv        fail     scan outputs and scan-flop next states differ from
                      the synthesized netlist
crossings    pass
lvs          pass
grid         pass
parasitics   pass
electrical   fail     clock slew at the SRAM clock gates' outputs up to
                      402 ps at SS (ICGx1 driving an SRAM clock pin), and
                      up to 167 ps at FF on two leaf clock pins
slack        fail     hold at SS -2.4 ps on two SRAM write-data inputs in
                      both modes; setup met in both modes at every corner
corners      pass
macros       pass
rtl          fail     as equiv, against the RTL
exceptions   pass
constrained  pass
clocks       fail     clock-pin slew at TT up to 168 ps on 12 of 10,372
                      pins (``u_read/u_lane_select/result_value[40]``)
sdc          pass
power        pass
bench        pass     11 runs
coverage     pass     lines 100%, branches 99.6%
ir           pass
routing      fail     12 spacing faults on M4 at the SRAM pin edges, from
                      the router's own report
gatesim      fail     every run from every start stops at its first cycle
                      on an assertion of the top's crossbar
drc          pass
============ ======== =====================================================

After these, mutants passed (29 of 30 caught over all modules, 20 of 20 in
control logic), levels, goals and faults had nothing to judge, and record
stopped because the run was made without ``--record``, so runs/signoff.csv
has no row for the slice yet. The verdict was SIGNOFF FAIL, with 19 checks
passed.

Diagnosis
=========

The structure, equiv and rtl misses come from the configuration: the scan
chains are stitched after synthesis and ``test_mode`` has no load in the
slice. ``[[inserted]]`` now holds ``scan_en`` and ``test_mode`` at 0 and names
the scan outputs, and ``[[allow]]`` gives ``test_mode``'s reason. A rerun of
those three checks on the same layout is recorded below the table when it
ends.

The gate-level runs stop in their first cycle, from random starts and from
all ones alike, on ``slot of port 2 written twice`` in the top's crossbar,
which stays RTL around the slice's netlist. Its assertions are disabled by the
port's staged reset, which comes from register stages without a reset of
their own, so at power-up they are armed before the reset has passed the
stages. The RTL bench starts those stages at 0 and passes. The assertions
need their own arming on the first reset.

The clock slews are the design's. Each SRAM's clock gate is an ICGx1 from the
wrapper, and it drives the SRAM's clock pin alone, which the tree builder does
not resize. The 12 leaf pins over 60 ps share the hold repair's stuck
endpoint of run 07. The next slice run upsizes the clock gates that drive
SRAMs after the tree and looks at that leaf net.

Own checks
==========

==================================== ======== ====================================
Check                                Verdict  Figure
==================================== ======== ====================================
SLVT share (``slvt-share-slice``)    pass     16.9% of standard cells
clock trunk (``clock-layers-slice``) fail     86.8% on M5 and M6, 8.8% on M4
utilization (``floorplan-figures``)  fail     57.7% routed (52.2% placed)
reset four-state (Icarus)            pass     6 outputs known for 500 cycles
scan flush (Verilator)               pass     4 chains of 2,593 flops
==================================== ======== ====================================

The trunk nets keep 13% of their length on M2 to M4. The clock layer range is
set by the floorplan step's routing script, and whether the global router of
the later step still holds it is not yet checked. The routed utilization includes the hold and repair buffers that
came after placement.
