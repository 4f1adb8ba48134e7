Top: BUFx4f ahead of leaf buffers inside the arrival balance
============================================================

After the trials of run top-07, the balance rounds of the clock tree stage now insert a BUFx4f, not a BUFx2, when the buffer goes right ahead of a leaf buffer of drive 4 or more, so that the arrivals read in the next round include it. The top was built to GDS on this flow (8 threads); no sign-off run was made on it. The slew was read on the final layout with the TT views, outside sign-off, in the same way as in run top-07.

.. list-table::
   :header-rows: 1

   * - flow figure
     - run top-06's flow
     - this build
   * - worst register clock pin slew at TT, pins over 60 ps
     - 69.9 ps, 53
     - 62.1 ps, 17
   * - setup at func SS, extracted
     - +0.6 ps
     - +2.2 ps
   * - hold at FF, extracted
     - +3.2 ps
     - +6.2 ps

The slew limit is still missed on 17 pins (``u_slots.pending[82]`` the worst), so the pending row stays. The next step is a stronger cell for every balance buffer of a chain that ends at a leaf buffer, or a sink slew limit on the balance itself.
