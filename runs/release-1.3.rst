Release 1.3
===========

Commit e89f276 is release 1.3. Its views come from one uninterrupted build of a fresh clone with
``build/`` empty, made on 8 cores from 13:54 UTC on 2026-12-27.

What changed since release 1.2
------------------------------

* The top's hold ECO stage ends with a flavour recovery: SLVT cells with 50 ps of setup slack step
  to LVT, then such LVT cells to RVT, with none left under 40 ps or over 150 ps of slew (run top-16).
  The routed repair had made the 4,620 egress port buffers SLVT. The top's placement and wiring are
  release 1.2's: its final DEF differs from release 1.2's only in the flavour of cells.
* The record holds the top's new power and hold figures (commit e89f276).
* RTL, constraints, the partition's flow and its layout are release 1.2's.

What was run
------------

A fresh clone of commit e89f276, beside the locked limits, with ``build/`` a link to an empty folder,
ran::

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

No step was run again by hand and no file of the clone was changed. The partitions' two runs took
21 and 22 minutes and the top's 137 and 105 (14:59 to 17:16 and 17:16 to 19:01), most of the top's
the constraint audit at func SS on one thread; the make ended at 19:06 with "every sign-off step
passed". Other runs shared the host: the test command in fresh clones of commits ef85f98 and 17d92cd
(9 of 9 steps passed each), the trials of run top-17 on a copy of the working build, and ``make
power-corners`` on the working build, whose top was copied from this build after its flow (the
working build's own top, made from the same flow before the recovery's settling check was added to
it, had the same SHA-256 sums for the final DEF, GDS and netlist).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mcx_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_partition-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcx_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks passed
   every sign-off step passed

Every configuration's lock check found none of the locked files missing or changed and no pending
row, and its record check compared every recorded figure.

.. code-block:: text

   mcx_partition  setup/func/SS +20.3 ps, hold/func/FF +9.3 ps, 39.04 mW, drop 0.443% (VDD) and
                  0.551% (VSS), mutants 29 of 30 (survivor 22) and 20 of 20
   mcx_partition-shift  6.139 mW, drop 0.055% (VDD), 0.057% (VSS)
   mcx_top        setup/func/SS +0.2 ps (u_partition3/done_slot[3] into u_spine), hold/func/FF
                  +0.9 ps (in_hdr[8]), hold/func/SS +1.3 ps (eg_ready[9] into u_partition2),
                  setup/shift/SS +134.2 ps, hold/shift/FF +11.8 ps, 325.52 mW, drop 1.716% (VDD)
                  and 1.756% (VSS), clock slew 54.3 ps, 32,369 placed cells, 3,778.6 um2,
                  mutants 29 of 30 (survivor 21) and 20 of 20, coverage 100% and 99.7%
   mcx_top-shift  52.938 mW, drop 0.430% (VDD), 0.401% (VSS)

The top's surviving mutant 21 holds the TAP's pair-stable condition at 1. Release 1.2's run had the
same survivor, which its record and README took for an equivalent mutant; it is not: the top-level
bench changes a partition's done and fail bits on one edge and cannot tell it apart, and
``tap_status_tb`` fails on it (commit 17d92cd adds that run to ``make unit-tests``).

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 36 chains
   RESET X CHECK PASS: 38 control outputs known in each of 1901 cycles (4 frees, tdo high in 320)
   RESET X CHECK PASS: 10 control outputs known in each of 336 cycles (3 answers)
   12 of 12 bench runs pass (final netlists of the top and the partition)
   12 of 12 bench runs pass (the top's RTL over the partition's final netlist)
   func SS setup +19.1 ps, func FF hold +11.8 ps, shift SS setup +636.6 ps, shift FF hold +11.8 ps (flat)
   PASS  slvt_partition         2.5% of 27516 cells  (at most 25%)
   PASS  slvt_top               4.2% of 32369 cells  (at most 25%)
   PASS  slvt_block             2.7% of 252497 cells (8 partitions)  (at most 25%)
   PASS  ir_drop_func_VDD       2.70% = 1.25 x (0.443% + 1.716%)  (at most 3%)
   PASS  ir_drop_func_VSS       2.88% = 1.25 x (0.551% + 1.756%)  (at most 3%)
   PASS  ir_drop_shift_VDD      0.61% = 1.25 x (0.055% + 0.430%)  (at most 3%)
   PASS  ir_drop_shift_VSS      0.57% = 1.25 x (0.057% + 0.401%)  (at most 3%)
   11 passed, 0 failed
   own checks passed

Every bad case of the own checks failed as it should. ``make handoff`` collected 25 files,
556,146,030 bytes, with their SHA-256 sums in ``build/handoff/manifest.txt``.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top: SLVT, LVT and RVT cells
     - 9,260, 3,849, 19,260 (28.6% SLVT)
     - 1,354, 2,761, 28,254 (4.2% SLVT)
   * - top: placement and wiring
     - run top-15
     - the same; the DEF differs only in cell flavours
   * - top: setup at func SS, hold at func FF and SS
     - +0.2, +0.6, +1.3 ps
     - +0.2, +0.9, +1.3 ps
   * - top: setup at shift SS, hold at shift FF
     - +172.7, +11.8 ps
     - +134.2, +11.8 ps
   * - power at TT, top, functional and shift
     - 325.90, 53.128 mW
     - 325.52, 52.938 mW
   * - drop at 1.25 times, partition plus top (targets)
     - 2.70% and 2.88% func, 0.61% and 0.58% shift
     - 2.70% and 2.88% func, 0.61% and 0.57% shift
   * - own checks
     - failed on the top's SLVT share
     - passed

The partition is the same layout: its final DEF, GDS and netlist carry release 1.2's SHA-256 sums.
