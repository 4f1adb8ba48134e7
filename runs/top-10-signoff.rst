Top: sign-off on the partition of run partition-09
===================================================

The top of trial B of run top-09 (registered AHB inputs, the west edge's port buffers in the head,
the kit's delay cells for hold repair, leaves of at most 16 registers), with two changes to its
hold ECO stage, built by ``make top`` (8 threads) from commit 0997e5d and signed off with the whole
run of ``mcx_top`` (``make signoff-top SIGNOFF_FLAGS=--record``, 8 cores), then the shift-mode run
and the project's own checks.

The hold ECO stage's two changes:

* Clock leaf slew. The flow's layout gave 71.5 ps at TT on 23 register clock pins behind leaf
  buffers of BUFx3 and BUFx4 that drive about ten registers (read outside sign-off with the TT
  views). Each leaf buffer whose registers see over 75 ps at SS now takes its SLVT flavour, and one
  drive up over 85 ps: 17 leaves, 6 nets routed again. The reading fell to 56.6 ps, and sign-off
  gives 52.0 ps with no pin over 60 ps.
* Partition clock delay. Partition 0 stood at -14.3 ps of setup into it with +25.0 ps out of it,
  and missed its one delay buffer by 0.4 ps of the 12 ps hold reserve on its inputs; at a reserve
  of 10 ps it got it, and the flow's worst setup went from -15.0 to -1.7 ps.

.. code-block:: text

   SIGNOFF FAIL mcx_top (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  slack   setup/func/SS: -0.002265 ns, u_partition3/done_slot[5] to u_spine.done_slot[26]$_DFF_P_/D; 3 of 7355 endpoints miss, by 0.004955 ns in all
   FAIL  clocks  pending/slew/*/TT: nothing fails under the pending row mcx_top:clocks:slew/*/TT: remove the row
         slew/func/TT 52.023 ps (at most 60), u_ahb_slave.address_q[3]$_DFFE_PP_/CLK; 0 of 2770 pins over
   PASS  drc     3 of 3 items passed
   PASS  lvs     7 of 7 items passed
   PASS  ir      drop/VDD 1.6164 % (at most 1.8); drop/VSS 1.5004 % (at most 1.8)

.. list-table::
   :header-rows: 1

   * - figure
     - run top-06
     - this run
   * - setup at func SS
     - -0.5 ps (1 end)
     - -2.3 ps (3 ends)
   * - hold at func SS, TT, FF
     - +19.0, +13.3, +1.6 ps
     - +16.7, +10.3, +0.4 ps
   * - shift: setup at SS, hold at FF
     - +70.5, +5.3 ps
     - +128.3, +5.6 ps
   * - clock slew at TT
     - 70.6 ps, 54 pins over
     - 52.0 ps, none over
   * - port registers off the mean at SS
     - not recorded
     - 30.0 ps (at most 50)
   * - drop, VDD and VSS
     - 1.61%, 1.52%
     - 1.62%, 1.50%
   * - power, func and shift
     - 277.6, 53.5 mW
     - 276.3, 53.0 mW
   * - cells: synthesized, placed
     - 14,372, 42,365
     - 14,418, 44,932
   * - mutants, coverage
     - 30 of 30, 20 of 20; 99.7%, 99.4%
     - 30 of 30, 20 of 20; 99.7%, 99.4%

The clock slew item is closed; the clocks check failed only because its pending row no longer
matched, and the row is taken out. The three setup ends are the window of the partitions' ports
that run top-09 describes: the flow read the ``eg_ready`` end at -1.7 ps and the two ``done_slot``
ends as met, so sign-off reads these ports 1 to 3 ps worse than the flow's extraction. The
constraint audit took 95 minutes of the run (about 30 in run top-06).

The own checks on this layout (``make own-checks`` targets, 4 threads): scan shift through the 8 and
36 chains, the four-state reset run of both levels, flat timing over the final netlists and each
partition's SPEF (setup +5.5 ps at func SS, hold +8.3 ps at FF, both modes met), and the targets
(11 of 11 pass:
partition utilization 53.67%, total drop 2.56% and 2.55% at 1.25 times the workload in func,
0.45% and 0.46% in shift), each with its bad case failing.
