Top: drive of the balance buffers ahead of leaf buffers, two trials
===================================================================

Run top-06 left 54 register clock pins over the 60 ps slew limit at TT, behind leaf buffers whose input a BUFx2 balance buffer drives. Two trials resized the last balance buffer ahead of a leaf buffer to BUFx4f after the arrival balance of the clock tree stage, and the layout went through the flow to GDS each time. The slew was read on the final layout with the TT views, outside sign-off (on top-06's layout that reading gave 69.9 ps and 53 pins, against sign-off's 70.6 ps and 54 pins).

.. list-table::
   :header-rows: 1

   * - trial
     - buffers resized
     - worst slew at TT, pins over 60 ps
     - setup at func SS, flow
   * - none (run top-06's flow)
     - 0
     - 69.9 ps, 53
     - +0.6 ps
   * - leaf buffers of drive 8 and more
     - 40
     - 69.3 ps, 30
     - +1.5 ps
   * - leaf buffers of drive 4 and more
     - 81
     - 65.2 ps, 33
     - -176.1 ps

Neither met the limit, and the second moved the leaves that the balance had evened out, since the stronger buffers are faster. The change was taken back. The buffers must be sized inside the balance rounds, before the arrivals are read, or the balance must use a stronger cell throughout; neither has been tried. No sign-off run was made on these layouts.
