Release 1.0
===========

Commit 70f2124 is release 1.0. Its views come from one build of a fresh clone with ``build/`` empty,
made on 8 cores between 02:00 and 06:02 UTC on 2026-12-26.

What was run
------------

1. A fresh clone of commit 50af758, beside the locked limits, with ``build/`` a link to an empty
   folder, ran::

       make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release SIGNOFF_TOP_SHIFT_FLAGS=--record

   It synthesized and laid out both levels and passed ``mcx_partition`` and ``mcx_partition-shift``
   with the release bars (35 minutes to that point). ``mcx_top`` then failed on one item of the
   record check: ``power_mw`` read 57.675 mW against the 276.31 mW recorded. The partition's
   shift-mode configuration, run whole for the first time, stood under ``build/signoff`` beside its
   main run, and the top had taken each partition's power from that run (6.14 mW, not 33.47 mW).
   Its drop figures followed that power, so the targets check then read 2.49% and 2.34% in place of
   2.56% and 2.55%. Every other check of that run passed (29 of 30). The make was stopped during the
   top's shift-mode run, which was writing the first record of that configuration.
2. Commit 70f2124 names in each top configuration the partition run that it reads (the functional
   one for ``mcx_top``, the shift-mode one for ``mcx_top-shift``). It changes no input of the
   build. The clone was moved to it (fast-forward), and in the same build folder ran::

       make own-checks THREADS=8 CHECK_THREADS=4
       make signoff-top THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release
       make signoff-top-shift THREADS=8 SIGNOFF_CORES=8
       make check-targets check-targets-bad handoff THREADS=8 CHECK_THREADS=4

   No stage of either level was rebuilt: make's content stamps were unchanged, and the sign-off
   runs began at once. The top's run took 86 minutes (04:27 to 05:53), its constraint audit most of
   it. The own checks ran before the top's second run, so their targets were run again after it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mcx_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_partition-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mcx_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     (the first top run, commit 50af758: fail power_mw: 57.675, recorded as 276.31)
   SIGNOFF PASS mcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL mcx_top-shift (not signed off): 2 passed (power, ir); the rest not run

All three whole runs passed with ``--release``, lock and record among their checks (29 of 29, 29 of
29 and 28 of 28 figures as recorded). The figures equal run top-13's:

.. code-block:: text

   mcx_partition  setup/func/SS +20.3 ps, hold/func/FF +9.3 ps, 33.468 mW, mutants 29 of 30 and
                  20 of 20 (survivor 22), lines 100%, branches 100%, die 16,657 um2, aspect 2.0
   mcx_partition-shift  6.139 mW, drop 0.055% (VDD), 0.057% (VSS)
   mcx_top        setup/func/SS +0.6 ps, hold/func/FF +0.4 ps, clock slew at TT 52.0 ps,
                  drop 1.616% (VDD), 1.500% (VSS), 276.31 mW, lines 100%, branches 99.7%,
                  mutants 30 of 30 and 20 of 20, 14,418 cells synthesized
   mcx_top-shift  53.048 mW, drop 0.302% (VDD), 0.309% (VSS)

Sign-off's drc read 38 of the partition's 190 windows and 324 of the top's 1,617. Four more draws
of the partition (``signoff run signoff/mcx_partition.toml --only drc --seed N`` for N from 2 to 5,
on the same layout in the working checkout) passed too.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 36 chains
   RESET X CHECK PASS: 38 control outputs known in each of 1901 cycles (4 frees, tdo high in 320)
   RESET X CHECK PASS: 10 control outputs known in each of 336 cycles (3 answers)
   12 of 12 bench runs pass (final netlists of the top and the partition)
   12 of 12 bench runs pass (the top's RTL over the partition's final netlist)
   func SS setup 14.0 ps, func FF hold 8.3 ps, shift SS setup 708.5 ps, shift FF hold 8.3 ps
   11 passed, 0 failed   (targets, after the top's second run)
   bad cases: the swapped and the short chain, the un-reset interrupt, the inverted egress bit and
   tdo, the tightened clock and the cut parasitics, and the bad targets each fail as they should

The targets give the drop at 1.25 times the workload: 2.56% (VDD) and 2.55% (VSS) in functional
mode and 0.45% and 0.46% in shift mode, partition and top together.

Phase boundaries
----------------

Shift mode, worst hold at FF and worst setup at SS, from sign-off's reports of the top's run
(``mcx_top_shift_phases.txt``: worst path at each endpoint) and from flat timing through both
levels' netlists (every path between the phases' registers):

.. list-table::
   :header-rows: 1

   * - boundary
     - paths
     - hold at FF, sign-off
     - setup at SS, sign-off
     - hold at FF, flat
   * - 0 to 1
     - top to partitions 1 and 5
     - +7575.8 ps
     - +1706.8 ps
     - +7580.4 ps
   * - 1 to 2
     - none
     - no path
     - no path
     - no path
   * - 2 to 3
     - none
     - no path
     - no path
     - no path
   * - 3 to 0
     - partitions 3 and 7 to top
     - +7874.1 ps
     - +1370.6 ps
     - +7839.6 ps
   * - chain joints (within each phase)
     - partition j to j+4
     - +96.7 to +97.7 ps
     - +9503.9 to +9506.2 ps
     - +97.8 to +98.8 ps

Flat timing also reads phase 0 to 2 and 0 to 3 (+4996.9 and +2525.4 ps, the top's registers into
partitions 2, 3, 6 and 7) and 1 to 0 and 2 to 0 (+2585.0 and +5264.2 ps), which sign-off's table
lists under the scan clocks' names.

Hand-off set
------------

``build/handoff/manifest.txt``: 25 files, 576,830,557 bytes: for each level GDS, LEF, Liberty at
SS, TT and FF, the final netlist, SPEF at SS, TT and FF, SDC of func and shift, and the chain
description, and the top's shift-phase table. Every file but the six SPEF files carries the same
SHA-256 sum as the set collected on the same layouts in the working checkout; the SPEF files differ
only in the date line of their header.

What stays open
---------------

* The top's shift-mode configuration did not run whole with the release bars: its record does not
  exist yet, and the run that would have written it was stopped (step 1).
* The 10 ps margin aim at the top (+0.6 ps setup, +0.4 ps hold) and the partition's hold (+9.3 ps),
  the hold padding on the egress outputs, and mutant 22, as in run top-12 and run cells-01.
* DRC at the top was judged on sign-off's one draw of windows.

CI passed on commit 50af758 and again on commit cb62d74, each from a fresh clone with an empty HOME (8 of 8 steps, 20 minutes each).
