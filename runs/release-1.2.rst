Release 1.2
===========

Commit 3c8bfaa is release 1.2. Its views come from one uninterrupted build of a fresh clone with
``build/`` empty, made on 8 cores from 07:49 UTC on 2026-12-27.

What changed since release 1.1
------------------------------

* RTL: the TAP takes each partition's BIST done and fail bits into BIST_STATUS only after the pair
  has read the same for two ``tck`` cycles, and the input FIFO's threshold and depth follow from the
  passes of a header (4 and 8 below ``LANES`` = 4). The partition's netlist at ``LANES`` = 4 is the
  same file as release 1.1's, so its layout is unchanged (run rtl-freeze).
* Sign-off: functional power and drop are averaged over the workload's 600 measured cycles, the
  limits plan the requirement's cell estimates, and CI runs coverage and the unit tests.
* The top was laid out again with two changes to its ECO stages (run top-15).

What was run
------------

A fresh clone of commit 3c8bfaa, beside the locked limits, with ``build/`` a link to an empty folder,
ran::

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

No step was run again by hand and no file of the clone was changed. The top's two runs took 116 and
111 minutes (08:40 to 10:36 and 10:36 to 12:27), most of it the constraint audit at func SS on one
thread. An earlier clone of commit eb885df was stopped after both partition configurations had
failed the record check alone, on the bench's two new window figures, which the record did not yet
hold; commit 3c8bfaa records them. Other runs shared the host: the test command in a fresh clone of
commit eb885df (9 of 9 steps passed), and ``make power-corners``, ``make cell-breakdown`` and flat
timing on the working build, whose final DEF and GDS files of both levels carry the same SHA-256
sums as this build's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mcx_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_partition-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcx_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks failed: check-targets

Every configuration's lock check found none of the 11 locked files missing or changed and no
pending row, and its record check compared every recorded figure (``mcx_top`` read 24,247 timed
endpoints against the 24,183 recorded, within its 2%).

.. code-block:: text

   mcx_partition  setup/func/SS +20.3 ps, hold/func/FF +9.3 ps, hold/func/SS +40.2 ps, 39.04 mW,
                  drop 0.443% (VDD) and 0.551% (VSS), mutants 29 of 30 and 20 of 20, coverage 100%
   mcx_partition-shift  6.139 mW, drop 0.055% (VDD), 0.057% (VSS)
   mcx_top        setup/func/SS +0.2 ps (u_partition3/done_slot[3] into u_spine), hold/func/FF
                  +0.6 ps (in_hdr[8]), hold/func/SS +1.3 ps (eg_ready[9] into u_partition2),
                  setup/shift/SS +172.7 ps, hold/shift/FF +11.8 ps, 325.90 mW, drop 1.717% (VDD)
                  and 1.757% (VSS), clock slew 54.3 ps, 32,369 placed cells, 3,778.6 um2,
                  mutants 29 of 30 (one proved equivalent) and 20 of 20, coverage 100% and 99.7%
   mcx_top-shift  53.128 mW, drop 0.436% (VDD), 0.404% (VSS)

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 36 chains
   RESET X CHECK PASS: 38 control outputs known in each of 1901 cycles (4 frees, tdo high in 320)
   RESET X CHECK PASS: 10 control outputs known in each of 336 cycles (3 answers)
   12 of 12 bench runs pass (final netlists of the top and the partition)
   12 of 12 bench runs pass (the top's RTL over the partition's final netlist)
   FAIL  slvt_top               28.6% of 32369 cells  (at most 25%)
   PASS  slvt_block             5.8% of 252497 cells (8 partitions)  (at most 25%)
   PASS  ir_drop_func_VDD       2.70% = 1.25 x (0.443% + 1.717%)  (at most 3%)
   PASS  ir_drop_func_VSS       2.88% = 1.25 x (0.551% + 1.757%)  (at most 3%)
   PASS  ir_drop_shift_VDD      0.61% = 1.25 x (0.055% + 0.436%)  (at most 3%)
   PASS  ir_drop_shift_VSS      0.58% = 1.25 x (0.057% + 0.404%)  (at most 3%)
   10 passed, 1 failed
   the swapped and the short chain descriptions fail as they should
   the inverted egress bit and the inverted tdo fail as they should
   the tightened fabric clock and the cut parasitics fail as they should

Flat timing on the same layouts (working build): +19.2 ps setup at func SS, +11.8 ps hold at FF.

The top's SLVT share missed its target: 28.6% of its cells, where release 1.1 had 12.1%. The whole
block (5.8%) and the partition (2.5%) pass. Which stage put the SLVT cells in was not read before the
session ended; the hold ECO's flavour trims and the routed repairs, which changed in run top-15, are
the first place to look. A count by instance name in the final netlist gives 9,260 SLVT cells: 4,621
output port buffers, 3,366 repair buffers (``rebuffer``), 183 input port buffers, 176 slew buffers
and 805 others. Which stage swapped them was not read. ``make signoff`` therefore did not end with every step passed.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top: synthesized, placed cells
     - 14,418, 31,369
     - 14,514, 32,369
   * - top: hold and delay buffers
     - 1,724
     - 2,260
   * - top: standard-cell area, SLVT share
     - 3,881.5 um2, 12.1%
     - 3,778.6 um2, 28.6%
   * - top: setup at func SS, hold at func FF and SS
     - +7.0, +4.6, +10.2 ps
     - +0.2, +0.6, +1.3 ps
   * - power at TT, functional: partition, top
     - 33.468, 275.79 mW (whole run)
     - 39.041, 325.90 mW (workload window)
   * - power at TT, shift: partition, top
     - 6.139, 53.073 mW
     - 6.139, 53.128 mW
   * - drop at 1.25 times, partition plus top (targets)
     - 2.59% and 2.55% func, 0.48% and 0.45% shift
     - 2.70% and 2.88% func, 0.61% and 0.58% shift

Not read here: the hand-off manifest (the hand-off step was still running when this was written),
hold buffers by path, and drc draws beyond sign-off's own.

Later reads (run release-1.3): the top's surviving mutant 21 (the TAP's pair-stable condition held at
1) is not an equivalent mutant, as the README of this release called it; the top-level bench cannot
tell it apart, and ``tap_status_tb`` fails on it. Run top-16 reads which stage made the SLVT cells.
