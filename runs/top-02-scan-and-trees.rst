Top scan chains, clock trees and shift constraints
==================================================

The top's flops were swapped to scan flops on the first placement and stitched by location into its four chains on scan_clk0. Of 2,656 plain flops, 2,586 became SDFH, and the TAP's 32 flops and the 38 synchronizer flops kept their plain cells and stay out of the chains. The walk runs through the head in bands of eight rows and takes the 325 spine flops on an out-and-back loop where it reaches the spine, so every chain starts and ends in the head. The chains hold 647, 647, 646 and 646 flops and are listed in build/top/scan_chains.txt.

The first placements on the rebuilt partition views showed two constraint faults:

.. code-block:: text

   synthesis  worst slack -5285.25   scan_in[15] to u_partition1/scan_in[3]
   shift_SS   hold -841.4 ps         rel_slot[208] to u_partition7, scan_clk3 at the pin 622.8 ps,
                                     library hold time 240.2 ps, launched at the edge with no latency

* The shift phases were not bounded against clk, so in functional mode the chain ports of the partitions were timed as a 1 GHz path from a 100 MHz phase. Both directions now have the partition's own treatment: a maximum delay of one shift period and no hold check.
* The egress and release ports were timed on each partition's phase in shift mode. The phases clock no register of the top, so the port delays count from the edge at the pin, while the partition's registers see the phase about 500 ps later at SS. These ports reach only functional inputs and outputs, which the partition's registers ignore while shifting, and the partition times them on clk in both modes. They are now timed on clk at the top in shift mode too, with the bounded crossing to the phase.

The clock trees are built in one pass against the partitions' clock tree paths. At SS in functional mode the partitions' clk pins are reached at 389 to 437 ps, so their registers sit at about 700 to 750 ps, and the top's registers at 725 to 907 ps. The top's spread comes from its clock gates: a gated branch reaches its registers about 100 ps after an ungated one (an ICGx1 at 98 ps with a 129 ps edge, then a BUFx12 to 32 registers). Unlocking the larger gate cells, building without timing and evening the tree afterwards each left the spread at 155 to 190 ps.

.. list-table::
   :header-rows: 1

   * - step
     - setup func SS
     - hold func SS
     - hold shift SS
     - hold func FF
   * - clock trees, phase-timed egress
     - -150.1 ps
     - -225.6 ps
     - -841.4 ps
     - -118.2 ps
   * - egress on clk in shift
     - -150.1 ps
     - -225.6 ps
     - -190.0 ps
     - -118.2 ps
   * - setup and hold repair
     - +0.6 ps
     - -97.0 ps
     - -71.6 ps
     - -72.7 ps

Repair added 744 buffers for setup and 673 for hold. What is left are port paths into registers that the tree clocks late against its own mean, such as ``ahb_hwdata[28]`` into ``u_registers.enable_low[28]`` (capture 80 ps past the mean), where setup leaves no room for hold buffers. These figures come from placement estimates.
