Top: trials on the port windows after the partition's new outline
==================================================================

The partition's outline grew from 180.36 x 90.18 um to 182.52 x 91.26 um (run partition-09), so the
top was rebuilt on its new views. Each trial below went through the top's flow to the ECO stages
(8 threads); the figures are the flow's own, on its extraction at SS and FF, and no sign-off run
was made on any of them. The clock tree's target latency is the 95th percentile of the register
arrivals at SS in the first balance round, partitions counted with their views' clock tree paths.

What the layouts showed
-----------------------

* The first build on the new outline failed in the grid stage: the M7 strap pairs must stand
  astride every partition's middle, and the pitch was fitted to the whole span of the four columns
  (52 pitches over 562.6 um), not to one column step. The pitch is now fitted to the step between
  columns (17 pitches, 11.032 um).
* On run top-06's layout and on the first build here, the port buffers of the west edge sat outside
  the head's region, which the placer keeps to the head's cells. ``ahb_haddr[12]`` ran from its pin
  at y 143.9 um through six buffers near x 35 um, y 97 um, and back to ``u_ahb_slave.legal_q`` at
  x 9.2 um, y 143.1 um: 180 ps at SS, the path that failed setup at sign-off in run top-06.
* ``u_ahb_slave.legal_q`` took a decode of 25 address and size bits, so its address bits had short
  and long paths to one register. With the port buffers in the head it stood at +13 ps of setup at
  SS and -55 ps of hold at FF, from ``ahb_haddr[1]`` through an OR5. Delay on the short branches
  alone (153 buffers, an ECO that places them nearest the path's start) left -26 ps of hold and
  -11 ps of setup. The AHB slave now registers address and size as they come and decodes them in
  the data phase, with the same cycle behaviour at its ports (bench: 19 of 19 items pass).
* Without the long detours, the head's port inputs needed about 120 ps of hold padding at SS. With
  buffers alone the routed repair put in about 2,000 hold buffers a round and every round was
  undone for a loss of setup (hold -126.6 ps at SS left). With the kit's delay cells (HB1xp67 to
  HB4xp67) freed for hold repair, the rounds were kept.
* An ECO stage failed to find partition 2 behind its ``eg_valid`` port: the repair had put more
  than two buffers between pin and port. The search now follows up to eight.

.. list-table::
   :header-rows: 1

   * - trial
     - target latency
     - setup at func SS
     - hold at SS, FF
     - worst ends
   * - port buffers in the head, decode before the register
     - 1,129 ps
     - +2.2 ps
     - -46.7, -55.2 ps
     - hold at ``u_ahb_slave.legal_q``
   * - A: registered AHB inputs, port buffers outside the head
     - 1,157 ps
     - -22.8 ps
     - +0.8 ps
     - routed repair left 2,704 pins at limits
   * - B: registered AHB inputs, port buffers in the head, delay cells for hold
     - 1,129 ps
     - -12.0 ps
     - +12.9, +8.0 ps
     - ``eg_ready`` into partitions 0, 2, 4 and 6; ``eg_data`` out at -2.3 ps
   * - B with the tree builder aiming at 40 ps on its nets
     - 1,010 ps
     - -42.0 ps
     - +15.1, +1.4 ps
     - head port inputs, hold-padded
   * - B on the old partition views (outline of run partition-08)
     - 960 ps
     - -8.6 ps
     - +25.7, +8.0 ps
     - ``eg_ready`` into partitions 3 and 7
   * - B with the partition's tree at 40 ps and 16 registers a leaf
     - 1,005 ps
     - -18.7 ps
     - +24.8, +8.1 ps
     - ``eg_ready`` into partitions 4, 6 and 7

The partitions' outer ports stand in a window: ``eg_ready`` in, at 450 ps, and ``eg_data`` out, at
450 ps with a hold bound of 0, both against the top's reference register, through some 0.9 ns of
the top's tree at 5% OCV with no common path to take back at a port. In trial B the sum of the two
sides' slack was -14 ps at partition 6, so no shift of a partition's clock meets both. A partition
tree with less insertion delay (its own trial, last row) moved latency out of the view's setup
checks, which are not derated, into the top's tree, which is: the inputs lost what the outputs
gained. The tree builder's results move by over 100 ps of latency with small changes of the
floorplan (960 ps on the old outline, 1,129 ps on the new one, with the same flow).

A clock slew repair that upsized or split the tree's nets before the arrival balance, on global
routes, changed 155 nets in its first round and left the registers spread from 986 to 1,383 ps,
which the balance could not even out; it was taken back. The tree builder's leaf size is now held
to 16 registers, since leaves of 33 registers gave 73 ps at SS.

The flow keeps trial B. Its sign-off run is run top-10.
