Release 1.1
===========

Commit a773d48 is release 1.1. Its views come from one uninterrupted build of a fresh clone with
``build/`` empty, made on 8 cores from 16:12 to 19:54 UTC on 2026-12-26.

What was run
------------

A fresh clone of commit a773d48, beside the locked limits, with ``build/`` a link to an empty folder,
ran::

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release

It synthesized and laid out both levels, ran the sign-off command with the release bars on all four
configurations (``--release``, which runs every check, the lock and the record among them), then
the own checks and the hand-off collection. No step was run again by hand and no file of the clone
was changed. The whole make took 3 hours 41 minutes (16:12:43 to 19:53:46).

.. list-table::
   :header-rows: 1

   * - step
     - from, to (UTC)
     - minutes
     - of them the constraint audit at SS
   * - synthesis and layout of the partition
     - 16:12 to 16:15
     - 3
     -
   * - ``mcx_partition``
     - 16:15 to 16:27
     - 12.0
     - 3.6 (func), 3.8 (shift)
   * - ``mcx_partition-shift``
     - 16:27 to 16:40
     - 13.1
     - 6.6 (func), 2.9 (shift)
   * - synthesis and layout of the top
     - 16:40 to 16:49
     - 9
     -
   * - ``mcx_top``
     - 16:49 to 18:19
     - 90.2
     - 86.3 (func), 46.5 (shift), side by side
   * - ``mcx_top-shift``
     - 18:19 to 19:48
     - 89.2
     - 85.3 (func), 44.6 (shift), side by side
   * - own checks and hand-off
     - 19:48 to 19:54
     - 5
     -

The audits of the two modes run side by side, so the top's run takes about as long as its audit
at func SS, which reads all 5,263 ports on one thread. Both top configurations allow 240 minutes
(``patience = 4``), against the 86.3 and 85.3 minutes here. Other runs shared the host during
the top's runs: the reads of run hold-01 and its partition study (4 threads each), and a run of the
test command (``.ci/run``, 8 of 8 steps passed on commit b129f04).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mcx_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_partition-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mcx_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   every sign-off step passed

The lock check read the testbench and the limits against the locked copies in each configuration
("0 of 11 locked files are missing or changed", no pending row). Every figure that the record
compares equalled ``runs/signoff.csv`` (29 of 29 in each partition
configuration, 28 of 28 in ``mcx_top``, 28 of 28 in ``mcx_top-shift``):

.. code-block:: text

   mcx_partition  setup/func/SS +20.3 ps, hold/func/FF +9.3 ps, 33.468 mW, mutants 29 of 30 and
                  20 of 20 (survivor 22), die 16,657 um2, aspect 2.0, 27,503 placed cells
   mcx_partition-shift  6.139 mW, drop 0.055% (VDD), 0.057% (VSS)
   mcx_top        setup/func/SS +7.0 ps (eg_ready[22] into u_partition5), hold/func/FF +4.6 ps
                  (eg_ready[1] into u_partition0), hold/func/SS +10.2 ps, setup/shift/SS +131.5 ps,
                  hold/shift/FF +12.4 ps, 275.79 mW, cell area 3,881.5 um2, wire 530,401 um,
                  14,418 cells synthesized
   mcx_top-shift  53.073 mW, drop 0.332% (VDD), 0.305% (VSS), and the main configuration's slack

Sign-off's drc read 38 of the partition's 190 windows and 324 of the top's 1,617 in this run; the
four more draws of each level (``--seed`` 2 to 5, runs release-1.0 and top-14) were on the same
layouts.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 8 chains
   SCAN SHIFT PASS: 36 chains
   RESET X CHECK PASS: 38 control outputs known in each of 1901 cycles (4 frees, tdo high in 320)
   RESET X CHECK PASS: 10 control outputs known in each of 336 cycles (3 answers)
   12 of 12 bench runs pass (final netlists of the top and the partition)
   12 of 12 bench runs pass (the top's RTL over the partition's final netlist)
   flat timing: func SS setup 18.1 ps, func FF hold 14.0 ps, shift SS setup 618.1 ps, shift FF hold 14.0 ps
   targets: 11 passed, 0 failed (drop 2.59% and 2.55% func, 0.48% and 0.45% shift; SLVT 2.5%,
            12.1% and 3.7%; latency 9 cycles; clock_slew skipped, since no SDC sets a clock-path
            transition: sign-off's clocks check reads 54.1 ps at TT)
   bad cases: the swapped and the short chain descriptions, the un-reset interrupt, the inverted
   egress bit and tdo, the tightened fabric clock and the cut parasitics, and the bad targets each
   fail as they should
   own checks passed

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
     - +7566.8 ps
     - +1736.4 ps
     - +7571.1 ps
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
     - +7918.9 ps
     - +1369.6 ps
     - +7809.6 ps
   * - chain joints (within each phase)
     - partition j to j+4
     - +96.6 to +98.0 ps
     - +9504.1 to +9506.0 ps
     - +97.7 to +99.0 ps

Flat timing also reads phase 0 to 2 and 0 to 3 (+5011.6 and +2535.1 ps, the top's registers into
partitions 2, 3, 6 and 7) and 1 to 0 and 2 to 0 (+2567.2 and +5247.4 ps), which sign-off's table
lists under the scan clocks' names. The release 1.0 figures were +7575.8, +7874.1 and +96.7 to
+97.7 ps of hold at the same boundaries.

Hand-off set
------------

``build/handoff/manifest.txt``: 25 files, 551,709,616 bytes (release 1.0: 576,830,557): for each
level GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS, TT and FF, SDC of func and
shift, and the chain description, and the top's shift-phase table. Against release 1.0's set, the
partition's twelve files and the top's LEF, SDC and chain description carry the same SHA-256 sums,
but for the partition's three SPEF files, which differ only in the date line of their header; the
top's GDS, netlist, Liberty, SPEF and phase table are new.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 from run release-1.0 and run cells-01 (its layouts), release 1.1 from this run and
``make cell-breakdown`` on its layouts. The partition's layout is the same in both: its final DEF
and GDS carry the same SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - partition: placed cells, hold buffers, cell area
     - 27,503, 4,904, 4,315.6 um2
     - the same
   * - top: placed cells
     - 44,932
     - 31,369
   * - top: hold buffers of the repairs and of the hold ECO
     - 15,574 and 109
     - 1,520 and 204
   * - top: of them between the partitions' egress pins and the ``eg_*`` ports
     - 14,319
     - 24
   * - top: other added cells (port buffers, repair, clock tree, setup, ties)
     - 14,831
     - 15,227
   * - top: standard-cell area, utilization
     - 4,844.6 um2, 90.03%
     - 3,881.5 um2, 89.41%
   * - top: leakage of its own cells at TT (sign-off), SLVT share of its cells
     - 0.116 mW, 8.5%
     - 0.117 mW, 12.1%
   * - power at TT, functional mode: partition, top
     - 33.468 mW, 276.31 mW
     - 33.468 mW, 275.79 mW
   * - power at TT, shift mode: partition, top
     - 6.139 mW, 53.048 mW
     - 6.139 mW, 53.073 mW
   * - power at SS and FF, top (``make power-corners``, runs power-01 and top-14)
     - func 263.69 and 288.08 mW, shift 43.57 and 55.24 mW
     - func 263.67 and 288.11 mW, shift 43.55 and 55.27 mW
   * - drop of the top, functional mode (VDD, VSS)
     - 1.616%, 1.500%
     - 1.637%, 1.500%
   * - drop of the top, shift mode (VDD, VSS)
     - 0.302%, 0.309%
     - 0.332%, 0.305%
   * - drop at 1.25 times the workload, partition plus top (targets)
     - 2.56% and 2.55% func, 0.45% and 0.46% shift
     - 2.59% and 2.55% func, 0.48% and 0.45% shift
   * - setup at func SS: partition, top
     - +20.3 ps, +0.6 ps
     - +20.3 ps, +7.0 ps
   * - hold at func FF: partition, top
     - +9.3 ps, +0.4 ps
     - +9.3 ps, +4.6 ps
   * - hold at func SS: top
     - +14.0 ps
     - +10.2 ps
   * - shift mode, setup at SS and hold at FF: top
     - +128.3 ps, +5.6 ps
     - +131.5 ps, +12.4 ps
   * - flat timing, setup at SS and hold at FF
     - +14.0 ps, +8.3 ps
     - +18.1 ps, +14.0 ps
   * - clock slew at TT: top
     - 52.0 ps
     - 54.1 ps

Neither level's worst setup or hold margin is below release 1.0's: the partition's are unchanged, and
the top's rose. The top's hold at func SS fell from +14.0 to +10.2 ps; FF is its binding corner. The power at SS and FF is that of the
flow's layouts read in runs power-01 and top-14, which are the layouts of the two releases.

What stays open
---------------

* The 10 ps margin aim: the top's setup (+7.0 ps) and hold at FF (+4.6 ps) and the partition's hold
  (+9.3 ps) miss it.
* The partition's hold padding: 2,278 of its 4,904 hold buffers are more than sign-off asks at 5 ps
  in either mode, 1,405 of them on scan inputs (run hold-01). Four changes to the repairs' margins
  each lost one of release 1.0's margins on the outer inputs' paths into the RAMs' read enables
  (runs top-14 and hold-01). At the top, the 121 buffers on the release inputs and 17 on the returns
  are more than either mode asks, and why the repairs put them in is not read.
* The routed repair reads some paths apart from sign-off: the top's egress outputs some 52 ps below
  (run top-14), and the partition's outer inputs into the RAMs' read enables 4 ps above (run
  hold-01).
* Mutant 22 of the partition's draw survives. The corner power estimate reads shift mode 10 to 11%
  below sign-off's TT figure. The gate-level runs have no delays. Sign-off's drc reads a sample of
  windows on each draw.
