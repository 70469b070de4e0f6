..
   ---------------------------------------------------------------------------
   index.rst  Table of the runs
   ---------------------------------------------------------------------------

=====
Runs
=====

Each run that decided something has a record in this folder. The table lists
them with their figures. Timing is at SS (0.63 V, 100 C) with 5% OCV, the
end-of-life derate and 28 ps of uncertainty, with ideal clocks before the tree.
WNS is given with ``scan_en`` and ``test_mode`` at 0, as sign-off holds them in
operation. Hold is at FF before the tree. A figure that a run did not produce
is marked n/a.

===== ========================= ============== ========= =========== ========= ======== ====== ================
Run   Level and purpose         Stage reached  WNS (ps)  TNS (ns)    Hold (ps) Overflow DRC    Area (um2)
===== ========================= ============== ========= =========== ========= ======== ====== ================
01    slice, first synthesis    synthesis      n/a       n/a         n/a       n/a      n/a    12,300 (cells)
02    top bench, sizes          RTL bench      n/a       n/a         n/a       n/a      n/a    n/a
03    slice at 943 ps           placement      +86.1     0           -8.3      0        n/a    28,164 (die)
04    top at 943 ps             placement      -748.0    -942.5      -914.2    n/a      n/a    261,100 (die)
05    CI from a clean clone     global place   n/a       n/a         n/a       n/a      n/a    n/a
06    mutant survivors          RTL bench      n/a       n/a         n/a       n/a      n/a    n/a
07    slice to GDS              GDS            met       0           -42.0     0        12     28,162 (die)
08    top clock tree            global route   -272.6    -20.7       -0.7      open     n/a    256,415 (die)
09    slice sign-off            sign-off       met       0           -2.4      n/a      12     28,162 (die)
10    top floorplan variants    placement      -532.9    -353.8      -0.9      n/a      n/a    256,415 (die)
11    slice clock gates, hold   sign-off       +9.1      0           +5.0      0        12     28,162 (die)
12    top clock tree, routing   global route   -739.7    -279.3      -298.7    open     n/a    256,415 (die)
13    top crossbar stages       global route   +33.2     0           +10.5     open     n/a    256,415 (die)
14    top clock trunk, ports    global route   -61.2     -0.2        -74.1     open     n/a    256,415 (die)
15    top first sign-off        sign-off       -1,309.8  -522.0      -100.9    19,257   57,637 256,415 (die)
16    top input stages          tree           -256.3    -10.3       -48.4     n/a      n/a    256,415 (die)
17    slice hold, clock, joints global route   +0.006    0           +5.0      0        n/a    28,162 (die)
18    slice layout, DR-19 RTL   detailed route +1.2      0           +5.0      0        0      28,082 (die)
19    top placement, DR-19 RTL  placement      -115.2    -0.1        -0.6      n/a      n/a    255,712 (die)
20    slice threshold swap      sign-off       +12.3     0           +2.0      0        0      28,082 (die)
21    top on routed views       global route   -7.1      -0.007      -118.8    194,810  n/a    255,712 (die)
22    top stage a slice, trial  global route   -561.4    -6.9        n/a       24,514   n/a    255,712 (die)
22b   22, no inverters, trial   global route   -789.5    -208.5      n/a       25,466   n/a    255,712 (die)
23    top stage a slice         sign-off       -325.1    -136.2      -128.9    1,065    38,873 255,712 (die)
24    slice rebuilt, top ports  sign-off       +12.3     0           +1.2      0        0      28,082 (die)
25    top, wider south band     sign-off       -347.2    -100.5      -150.7    0        0      255,712 (die)
26    top, stage resets, ECO    sign-off       -274.3    -26.3       -51.1     0        0      255,712 (die)
27    top ECO sizing, scan hold finish         -95.5     n/a         -56.2     0        0      255,712 (die)
28    rebuild, port buffers     global route   -287.7    -50.6       -145.2    0        n/a    255,712 (die)
29    pin skew, crossings       tree, trial    -222.6    n/a         -90.5     n/a      n/a    255,712 (die)
30    top routed, crossings     sign-off       -127.7    -2.2        -38.4     0        0      255,712 (die)
31    crossing swap, rates      sign-off       -127.7    -2.2        -38.4     0        0      255,712 (die)
===== ========================= ============== ========= =========== ========= ======== ====== ================

Runs 07, 09 and 11 give the slice's slack after routing as sign-off's (07:
hold at global routing in the flow). Run 08's figures are at placement with
ideal clocks; its global routing did not end. Run 10's are those of its last
variant, on slice views from global placement. Run 12's WNS and TNS are
those of the setup repair at placement ahead of the tree, and its hold that
of the repair after the tree, at its start. Run 13's WNS is after detailed
placement, its hold that of the placement report at FF (``make
top-placed-report``). Its global routing after the tree did not converge
(overflow in its record).

Run 14's WNS and TNS are those of the flow's placement repair with ideal
clocks, its hold that after the tree at FF; after the tree, setup misses by
up to 242.9 ps on the input ports' paths (its record). It also ran the
slice's whole sign-off again, with the same three open items as run 11.

Run 15's figures are sign-off's, at SS for setup and FF for hold, on a
layout whose detailed routing stopped after two passes with 57,637 faults
(DRC column: the router's count). Run 16's are those after the tree, on
placement parasitics, at SS and FF.

Run 17's WNS is that of the flow's setup repair at global routing, and its
hold that after the tree at FF, read alone at the fast role as sign-off
reads it. Its detailed routing was stopped twice, once by the kernel for lack
of memory, and GDS and sign-off were not reached.

Run 19's figures are those of the placed report (``make top-placed-report``
on step n's placement, which the flow's placement repair has been through),
on placement views of the slice of run 18. Run 18's WNS and hold are those of
the flow's repairs at global routing, and its DRC figure the router's faults
after its last pass.

Run 20's figures are sign-off's, on run 18's routed slice after the
threshold swap of the finishing stage (DRC column: sign-off's routing
check). Run 21's WNS and TNS are those of the setup repair with ideal clocks
at the start of the tree stage, its hold that left after the tree at FF
(placement parasitics), and its overflow that of global routing after 20
extra passes.

Run 22's figures are those of its placement before any repair, with ideal
clocks, and of global routing on that placement without a tree (5 extra
passes); run 21's placement, routed the same way, had an overflow of 31,140.

Run 23's WNS, TNS and hold are sign-off's, at SS and FF, on a layout of one
detailed routing pass (DRC column: the router's count); its overflow is
that of global routing after the tree.

Run 25's WNS, TNS and hold are sign-off's, at SS and FF, on the top routed
with no router fault (DRC column: the router's count); its overflow is that
of global routing after the tree. The slice of run 25 gave run 24's figures.

Run 26's WNS, TNS and hold are sign-off's, at SS and FF, on the top after
the repair of the routed top, whose incremental routing ended with no fault
(DRC column: the router's count); its overflow is that of global routing
after the tree.

Run 27's WNS and hold are those of the finishing stage's own report after
its incremental routing, on the extracted parasitics (hold the worst of the
loaded corners); no sign-off ran on it (its record). Its overflow is run
26's global routing, which it did not redo.

Run 28's figures are those of a top on the slice's global-placement views,
with output port buffers at their ports, at global routing on its own
estimate (hold at FF); its worst paths are the register block's, which the
repair of the routed top balances. Its slice repeats run 18's layout.

Run 29's figures are those of a trial top on the slice's global-placement
views at the tree stage, with the pins' skew in the SDC and the register
block's crossing registers, on the placement estimate after the repair of
the routed top was tried there (worst setup at SS and hold over both
corners); its crossings are in its record. Its slice repeats run 18's
layout.

Run 30's WNS, TNS and hold are sign-off's, at SS and FF, on the top after
the repair of the routed top, whose incremental routing ended with no fault
(DRC column: the router's count), with the pins' skew in the SDC; its
overflow is that of global routing after the tree. Its slice repeats run
18's layout. Run 31 is run 30's layout after the last stage's
threshold swap of one cell, which moves no wire; its figures are
sign-off's.
