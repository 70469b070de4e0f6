..
   ---------------------------------------------------------------------------
   05_ci_flow.rst  The continuous-integration flow from a clean clone
   ---------------------------------------------------------------------------

=========================================
Run 05: Continuous Integration from Clean
=========================================

``bash .ci/run`` was run on a clean clone with an empty ``HOME`` and no other
environment than ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``. Three faults came out
of it, each fixed before the next try.

1. The early sign-off of the slice failed its ``sdc`` check, since the slice's
   configuration gave no port budgets:

   ::

      fail input_delay/func: blk_grant, rd_credit, rst_n and 338 more: no
      [[timing.port]] gives input_ns (the SDC has [0, 0.519] ns as written at SS)

   ``signoff/deint_slice.toml`` now states the slice's budgets (55% of the
   period each way, the top's driver and load).

2. From a clean tree, ``make -j2 ci`` let the flow race on a file that a step
   writes besides its target:

   ::

      make[1]: *** No rule to make target '.../2_1_floorplan.sdc', needed by
      '.../2_floorplan.sdc'.  Stop.

   The flow's own make now runs with ``-j1``.

3. The floorplan check traced the supply pins of cells that global placement
   had not yet put on rows:

   ::

      FAIL  VDD grid reaches every pin (PSM-0069)

   Before legalization it now traces the grid and the SRAM pins
   (``check_power_grid -floorplanning``), and every cell pin once the cells
   are on rows. The logical connection of every supply pin is checked at
   every stage.

The floorplan check was then run on the same placement with
``MAX_ROUTING_LAYER=M7``, and failed as it must:

::

   FAIL  MAX_ROUTING_LAYER M7 (target M6)
   check_floorplan: 1 failed

Figures of the passing parts, on commit 7c14847:

============================================== ====================== ==========
Part                                           Result                 Minutes
============================================== ====================== ==========
slice lock, design, bench, mutants             PASS, 28/30 and 18/20  8
top lock, design, bench, mutants               PASS, 28/30 and 18/20  17
slice flow through global placement            no error               27
slice early sign-off                           PARTIAL, 4 passed      2
============================================== ====================== ==========
