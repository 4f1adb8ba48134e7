Both levels from a clean checkout with make signoff
===================================================

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit d9c2215 with an empty build folder: synthesis, layout and views of both levels, the whole sign-off run of each, the shift-mode runs and the project's own checks, in about 2 hours 20 minutes on 8 cores. The partition's figures equal run partition-08's, since the flow is deterministic at a fixed thread count.

.. code-block:: text

   SIGNOFF PASS mcx_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  slack        setup/func/SS: -0.000513 ns, ahb_haddr[29] to u_ahb_slave.legal_q$_DFFE_PP_/D; 1 of 7307 endpoints miss
                      pending/hold/func/FF: nothing fails under the pending row mcx_top:slack:hold/func/FF: remove the row
   FAIL  clocks       slew/func/TT: 70.588 ps (at most 60), u_registers.irq_status[0]$_SDFF_PP0_/CLK; 54 of 2746 pins over
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL mcx_top (not signed off): 27 passed; failed: slack, clocks

.. list-table::
   :header-rows: 1

   * - top
     - run top-04
     - this run
   * - setup at func SS
     - -5.8 ps (9 ends)
     - -0.5 ps (1 end)
   * - hold at func SS, TT, FF
     - -33.2, -16.0, -6.3 ps
     - +19.0, +13.3, +1.6 ps
   * - shift: setup at SS, hold at FF
     - +92.7 ps, -0.02 ps
     - +70.5 ps, +5.3 ps
   * - drop, VDD and VSS
     - 2.49%, 2.26%
     - 1.61%, 1.52%
   * - drc
     - 52,606 markers in 2 rules
     - none
   * - clock slew at TT
     - 63.9 ps on 34 pins
     - 70.6 ps on 54 pins

The top's clock delays of the hold ECO stage found no partition short on its inputs in this build, and the hold ECO put in 92 delay buffers. Every other check passed, drc and lvs among them: the V6 cut pitch in the rails' via stacks and the ECO's tap locking did what run top-05 asked of them.

What is left:

* Setup at func SS, -0.5 ps on one AHB address input, which the flow's extraction read at +2.0 ps. The head's AHB and ingress inputs stand within a few ps of a miss on both sides, setup at SS and hold at FF, and a trial of faster flavours on the worst paths of the 26 ends within 8 ps (on this layout, outside the flow) took back every swap, since each took hold at FF under its margin.
* Clock slew at TT on 54 register clock pins: a BUFx2 balance buffer drives a BUFx24 leaf buffer, and the slow edge at its input reaches its 23 registers. The tree's sink slew limit, lowered from 75 to 60 ps at SS, does not reach the balance buffers, which go in after the tree.
* The pending row for hold at FF was out of date for this layout and failed the check for that reason; the list now holds the two misses above.

The shift-mode runs and the own checks are in the table of runs and the README with their figures.
