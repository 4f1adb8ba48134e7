First synthesis at two lane counts
==================================

The specification sets ``LANES`` from the first synthesis at 4 and 2 lanes, to come nearest the planned 23,000 cells per partition. Both runs used the committed synthesis script at the slow corner with LVT, RVT and SLVT libraries (``make synth`` and ``make synth LANES=2``, whose copy of ``mcx_pkg`` differs only in ``LANES``).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - SLVT share
   * - 4
     - 19,049
     - 6,363
     - 2.0%
   * - 2
     - 20,215
     - 6,481
     - 2.6%

Two lanes give more cells, not fewer. Each remaining lane needs a 4:1 select of the port fields, each port a 2:1 select of the lane outputs, and the FIFO head keeps a 256-bit member copy with its pass counter. This is the outcome that the plan review predicted (DR10), so ``LANES`` stays at 4, which the throughput requirement needs anyway.

Both counts are under 23,000 before placement. Port buffers, hold buffers on the RAM inputs and the clock tree are added later, so the planned size is compared with the placed count in the partition's runs.
