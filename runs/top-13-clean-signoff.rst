Both levels from a clean checkout with make signoff
===================================================

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
b9e48b6 with an empty build folder: synthesis, layout and views of both levels, the whole sign-off
run of each, the shift-mode runs and the project's own checks. It took 1 hour 58 minutes on 8 cores,
85 minutes of it in the top's constraint audit, and ended with "every sign-off step passed". The
flow is deterministic at a fixed thread count: both levels' final DEF files are the same files as
those of runs partition-09 and top-11, and every figure of both whole runs equals runs partition-09 and top-11, which had
been built by ``make`` in the cache folder. What changed since then is the testbench (the read-fault
run), the port budgets' modes in the partition's configurations and the limits' text.

.. code-block:: text

   SIGNOFF PASS mcx_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.020251 ns, eg_ready[2] to gen_port[2].u_queue.head_q[6]$_SDFF_PP0_/D
   hold/func/FF 0.009316 ns, eg_ready[1] to gen_port[1].u_queue.u_ram0.u_macro/ren_in
   mutants all 29 of 30 caught; control 20 of 20; survivor 22
   coverage lines 349 of 349, branches 148 of 148
   goals: die_area_um2=16657, outline_aspect=2
   SIGNOFF PASS mcx_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.000602 ns, eg_ready[21] to u_partition5/eg_ready[1]
   hold/func/FF 0.00041 ns, ahb_hwdata[5] to u_registers.base_low[3]$_SDFF_PP0_/D
   hold/shift/FF 0.005588 ns, u_ahb_slave.ahb_hrdata[7]$_DFFE_PP_/QN to u_registers.base_low[29]$_SDFF_PP0_/SI
   slew/func/TT 52.023 ps; drop/VDD 1.6164 %, drop/VSS 1.5004 %
   power: partition 33.468 mW func, 6.1392 mW shift; top 276.31 mW func, 53.048 mW shift
   own checks: SCAN SHIFT PASS: 8 chains; SCAN SHIFT PASS: 36 chains; RESET X CHECK PASS at both
   levels; flat timing func SS setup 14.0 ps, func FF hold 8.3 ps; targets 11 passed, 0 failed

.. list-table:: The closure milestone, before (runs partition-09 and top-11, cache build) and after (this run)
   :header-rows: 1

   * - item
     - before
     - after
   * - verdicts
     - PASS, PASS (cache build)
     - PASS, PASS (clean checkout)
   * - setup at SS, hold at FF, partition
     - +20.3 ps, +9.3 ps
     - +20.3 ps, +9.3 ps
   * - setup at SS, hold at FF, top
     - +0.6 ps, +0.4 ps
     - +0.6 ps, +0.4 ps (aim of 10 ps open, run top-12)
   * - the flow's final timing against sign-off's
     - a few ps apart on long spine paths
     - 0.0 ps on the worst 100 endpoints at SS and FF, both levels
   * - top's clock tree
     - tree builder's
     - tree builder's, five trunks measured and not kept (run top-12)
   * - partition mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - partition coverage (lines, branches)
     - 99.4%, 99.3%
     - 100%, 100%
   * - pending rows
     - 2 (planned size)
     - none
   * - added cells by kind
     - not counted
     - run cells-01
   * - hand-off set and manifest
     - views in the build folders
     - make handoff on the same layouts (commit 8a73b43, outside this run), 25 files with sizes and sums

The lock check is not applicable in a clone that stands away from the project's locked limits. Run
in the working checkout beside them, ``signoff run --only lock`` passed for both levels (2 of 2 items
each). CI passed on the same commit from a fresh clone with an empty HOME (8 of 8 steps).

The flow's final timing (``make final-timing-partition``, ``make final-timing-top``) on the same
layouts agrees with these runs' endpoints to 0.0 ps at func SS and FF at both levels.

What stays open is in run top-12: the 10 ps margin at the top (+0.6 ps setup, +0.4 ps hold) and at
the partition's hold (+9.3 ps), and the hold padding on the egress outputs (run cells-01).
