Partition: outline for 54% utilization
======================================

Run partition-08 ended at 55.18% utilization of its core (``make check-targets``, run top-06),
against the plan's 54% within 1 point: its outline had been sized from run partition-01's area
after hold repair (8,606.2 um2), and the outer inputs' hold budget of run partition-08 added hold
buffers since. The outline is now sized from run partition-08's final area of cells, taps and RAMs
(8,814.3 um2) at 54%, which gives 182.52 x 91.26 um (2:1), against 180.36 x 90.18 um before.

The flow was otherwise unchanged. With the new outline the stitch by location ended one chain on
an overlay word register (``u_overlay.p2_word_q[230]``) where all eight had ended on the queues'
output skids, so sign-off's ``crossings`` named a new unlisted crossing from ``clk`` to
``scan_out[4]`` and an entry that no longer matched. The entry for the chains' last flops now names
both kinds of register, with the same reason: ``scan_out`` carries their state only in shift mode.

Whole sign-off run of ``mcx_partition`` (8 threads for the flow, 6 cores for sign-off):

.. code-block:: text

   SIGNOFF PASS mcx_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS 0.020251 ns (at least 0), eg_ready[2] to gen_port[2].u_queue.head_q[6]$_SDFF_PP0_/D
   hold/func/FF 0.009316 ns (at least 0), eg_ready[1] to gen_port[1].u_queue.u_ram0.u_macro/ren_in
   drop/VDD 0.43429 % (at most 0.6); drop/VSS 0.53771 % (at most 0.6)

.. list-table::
   :header-rows: 1

   * - figure
     - run partition-08
     - this run
   * - outline
     - 180.36 x 90.18 um
     - 182.52 x 91.26 um
   * - setup at func SS, hold at func FF
     - +17.1 ps, +11.0 ps
     - +20.3 ps, +9.3 ps
   * - power at the workload
     - 33.60 mW
     - 33.47 mW
   * - drop, worst rail
     - 0.438%
     - 0.538% (VSS; VDD 0.434%)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

A trial that gave the partition's tree sharper edges and at most 16 registers a leaf cut its
clock tree path in the views by about 50 ps, and cost the top's inputs into the partitions what
it gave their outputs (run top-09); it was taken back, and this outline's build is the one that
the top uses.
