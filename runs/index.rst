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

===== ========================= ============== ========= =========== ========= ======== ===== ================
Run   Level and purpose         Stage reached  WNS (ps)  TNS (ns)    Hold (ps) Overflow DRC   Area (um2)
===== ========================= ============== ========= =========== ========= ======== ===== ================
01    slice, first synthesis    synthesis      n/a       n/a         n/a       n/a      n/a   12,300 (cells)
02    top bench, sizes          RTL bench      n/a       n/a         n/a       n/a      n/a   n/a
03    slice at 943 ps           placement      +86.1     0           -8.3      0        n/a   28,164 (die)
04    top at 943 ps             placement      -748.0    -942.5      -914.2    n/a      n/a   261,100 (die)
===== ========================= ============== ========= =========== ========= ======== ===== ================
