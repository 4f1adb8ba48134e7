Partition clock tree, hold repair and outline
=============================================

The first clock tree and hold repair ran on the outline that the floorplan had sized from the synthesized cells at 54%. The tree is built below the test clock mux on the flow's constraints, and repair then runs on both sign-off modes at SS and FF in one session, with the constraints read after the tree so that port delays count from the registers' mean arrival.

Left without a skew limit, the tree builder spent skew on timing and clocked the RAMs early:

.. code-block:: text

   CTS-0901  Latency 186.8 - 343.5 ps, skew 156.7 ps
   network latency gen_port[2].u_queue.u_ram2.u_macro/rclk   168.89
   network latency u_config.gen_base_high[1].value_q[3]/CLK  361.33

With ``-max_skew 25`` every RAM clock pin sits on its own leaf buffer of the register tree and arrives within the registers' spread (309 to 364 ps against 295 to 364 ps at SS), so the RAM clock pins need no separate handling. Repair then met setup and hold:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
     - utilization
   * - tree, before repair
     - -7.7 ps
     - -74.2 ps (shift)
     - 56.4%
   * - after setup and hold repair
     - +8.1 ps
     - +15.0 ps
     - 58.4%
   * - resized outline, after hold repair
     - +5.4 ps
     - +15.0 ps
     - 54.2%

Hold repair added 3,638 buffers, most of them on scan inputs behind a neighbouring flop's QN. The placed area after hold repair was 8,606.2 um2 of cells, taps and RAMs, against 7,985 um2 synthesized, so the floorplan now sizes the core from that figure: 8,606.2 / 0.54 = 15,937 um2, which gives a 180.36 x 90.18 um die (core 15,974 um2 after rounding to rows).

The first session also showed two constraint faults. Hold between clk and scan_clk was timed, so scan inputs into clk registers failed by 215 ps in functional mode and spine inputs into scan_clk registers by 214 ps in shift mode. These paths are never selected in the mode that launches them, so hold is no longer checked across the two asynchronous clocks, and the set_max_delay bound stays. The reset's input delay counted from the tree's mean arrival, which took 370 ps of its one-period bound; it now counts from the pin.

The placed-design floorplan check still measures utilization on the placed DEF, where it is now 51.5%, so it fails until it reads the DEF after hold repair.
