Top placement: the head's logic left the head
=============================================

The first placements of the top ran on the partition's placed outline and a stand-in Liberty view, with the real top RTL. Setup at SS missed badly.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
   * - first placement
     - no region
     - -1,019 ps
     - -912 ns
   * - head region by module name
     - registers of the head modules held in a 24 um region
     - -532 ps
     - -59 ns
   * - head region with fan-in
     - the unnamed gates feeding the head's cells held there too
     - +77 ps
     - 0

Left free, the placer spread the 1,152 slot-mask flops along the spine towards the ``done`` return registers, and the slot-busy check to ``in_ready`` failed by 616 ps. A region by module name held only the 2,480 named cells, since synthesis flattens the logic and the gates between registers are unnamed. Those 10,700 gates were still strewn up to 180 um away (the window's limit adder lay between x = 24 and 182 um along the north band). The worst paths then looked like logic depth (the free pick at -532 ps, the window subtract at -183 ps), but a trial that pulled each head cell's combinational fan-in into the group brought the unchanged RTL to -26 ps, and the free pick to +111 ps. RTL changes to the free pick and the window (a banked arbiter, two group candidates) moved WNS by less than the placement noise of about 50 ps and were taken back out.

The placement stage now adds the fan-in gates to the head group. The remaining worst paths are the ``done`` return from the spine register to the pending vector and the free pointer. These figures come from the stand-in partition view and are estimates until the top is placed on the partition's own views.
