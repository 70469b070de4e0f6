..
   ---------------------------------------------------------------------------
   06_mutants.rst  Surviving mutants and the slices run
   ---------------------------------------------------------------------------

================================
Run 06: Surviving Mutants
================================

The mutants check of commit c7cb8b5 passed its bars at both levels with four
survivors at each. The run ``+test=slices`` was added to the testbench. It sends
the same fixed cases to each slice in turn (``SLICE_MASK`` = 1 << s) and
requires every slice to give the same ``CONFLICT_CYCLES_s`` change and the same
cycles from first to last port beat of each block, since the slices are
identical and their latencies equal. Its cases fill a bank queue, put three
queue heads on one output lane, and end a repetition pass on a beat that
starts a write group in a row whose half depends on the top position bit.

=============================================== ======================================
Survivor                                        Status
=============================================== ======================================
top, ``deint_pkg.sv:35`` in ``later_plan``      caught (N = 120, 152, 2,072 repetition)
top, ``deint_read_arbiter.sv:169`` ``head_go``  caught (three heads on one lane)
top, ``deint_distributor.sv:469`` gate forced   cannot be caught, see below
top, ``deint_read_bank_queue.sv:138``           caught (N = 400, one conflict cycle)
slice, ``deint_pkg.sv:34`` in the bank table    cannot be caught, see below
slice, ``deint_read_arbiter.sv:165``            not caught, see below
slice, ``deint_read_bank_queue.sv:138``         caught (full queue, N = 336 and 344)
slice, ``deint_read_arbiter.sv:164``            caught (N = 1,864, heads of banks 0, 1, 5)
=============================================== ======================================

The clock gate of a pair payload register forced on changes the register only
while ``wr_valid`` is 0, and the slice takes its write bus only with
``wr_valid``, so no output can show it. The bank-table mutant reads bit n-4 in
place of bit n-5 of a table constant, and both are 0 for every n, so the table
does not change. The ``one_ahead`` mutant delays one queue head by a cycle when
exactly one of two other banks shares its lane, which changes no data or order.
The specification does not fix which queue head takes a lane first, so a test
of it would need a cycle model of the arbitration in the bench. It is listed as
a miss.

With the new run the check gave 30 of 30 and 19 of 20 at the top, and 28 of 30
and 20 of 20 at the slice (``signoff run ... --only lock,design,bench,mutants``).
The eleven runs take 23.3 s of simulation together.
