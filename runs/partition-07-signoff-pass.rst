Partition sign-off passes in both modes
=======================================

With the reset synchronizer's bypass built from kit cells, the partition was rebuilt from synthesis (2.5 minutes to views on 8 threads) and the whole sign-off run passed. It was run again, with ``--record``, after the top's window RTL, the final testbench and the GDS merge without dates had changed its inputs, and passed again (16 minutes, 6 cores):

.. code-block:: text

   SIGNOFF PASS mcx_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS
     - +67.3 ps
     - +247.2 ps
   * - hold slack at FF
     - +13.5 ps
     - +9.8 ps
   * - power
     - 33.68 mW (27.58 mW of it the RAMs)
     - 6.14 mW (2.63 mW of it the RAMs)
   * - IR drop, worst rail
     - 0.478%
     - 0.061%

Other figures of the run: 19,464 synthesized cells (6,363 registers), 26,861 placed cells, 54.74% utilization of the 180.36 x 90.18 um outline, clock latency 310 ps with 18.7 ps of skew, port registers within 5.3 ps of the mean, clock slew 27.0 ps at TT, 196 mm of wire and no router or deck marker. The bench's 11 runs took 14.8 s, coverage was 99.4% of lines and 99.3% of branches, and the mutant draw caught 27 of 30 and 15 of 20 (bars 26 and 14).

The shift-mode figures come from the configuration ``mcx_partition-shift`` with ``--only power,ir`` on the same layout: every chain shifts random data on its phase from 66 to 3,066 ns of the ``shift`` run, and the RAMs are taken at 0.2 mW each. Power and drop rest on abstract RAM models and are estimates. The own scan shift simulation and four-state reset check passed on the final netlist. Flat timing with the top is recorded with the top's runs.
