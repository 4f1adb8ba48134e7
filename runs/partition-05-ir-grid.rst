Partition IR drop between the queue RAMs
========================================

With the RAMs at the specification's power alone, the power fell from 102.4 mW to 33.4 mW and VSS passed, but the VDD drop did not move:

.. code-block:: text

   fail drop/VDD: 0.71843 % (at most 0.6), 5.03 mV at clkbuf_5_4__f__07388_ (35.91, 54.27)

The worst cells were the large clock buffers in the channels between the queue RAMs, whose current does not depend on the RAMs. With M5 straps every 5.4 um, the channel between port 0's last queue RAM and port 1's first had its VDD strap at x = 33.4 um, and the buffer at x = 35.9 um drew its current 2.5 um along the 18 nm M1 and M2 rails. The M5 straps of the core grid are now every 2.7 um, which leaves no cell more than about 1.3 um from a strap of either net. The RAMs keep their own M5 straps at 2.7 um.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - VDD drop
     - VSS drop
     - setup
     - hold
   * - RAM power counted twice, M5 at 5.4 um
     - 102.4 mW
     - 0.718%
     - 0.706%
     - +66.6 ps
     - +11.4 ps
   * - RAM power from the specification, M5 at 5.4 um
     - 33.4 mW
     - 0.718%
     - under 0.6%
     -
     -
   * - M5 at 2.7 um
     - 33.4 mW
     - 0.335%
     - 0.419%
     - +42.9 ps
     - +12.8 ps

The drop is from the partition's own M6 pins, taken as ideal, at the functional workload of the top's bench. Shift-mode drop is not checked by sign-off and was not run.
