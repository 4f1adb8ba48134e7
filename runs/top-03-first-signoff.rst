Top: first routed layout and whole sign-off run
===============================================

The top went from the scan netlist through the clock tree, global and detailed route, the routed repair and the GDS merge, and the whole sign-off run (8 cores, about 80 minutes, most of it in drc and mutants) ended in SIGNOFF FAIL. Bench, gatesim, coverage (99.7% lines, 99.4% branches), mutants (30 of 30, 20 of 20), equivalence, power (278 mW, of which 269 mW are the eight partitions at their own run's 33.7 mW) and routing passed.

Two flow faults were found on the way, before the run:

* The tree builder left the registers of ``clk`` spread from 745 to 910 ps at SS. Gated branches arrived about 100 ps late behind ICGx1 gates with a 129 ps edge, and limits on skew, cluster sizes and building without the partitions did not even them out. With ICGx3 gates the spread fell to 812 to 937 ps, and a balance step now puts delay buffers ahead of each early leaf and partition pin until all groups are within 15 ps of a target: 905 to 939 ps after five rounds and 702 buffers. A separate buffered trunk to the partitions' pins, tried next, reached the far partitions only at 487 ps (0.65 ps/um on M5), so the common target fell just to 825 ps, for 2,041 balance buffers and worse timing before repair (setup -219 ps, hold -180 ps at SS), and it was dropped.
* ``repair_design`` on the global routes inserted 24,718 buffers on 21,194 nets into or over the partitions, for edges sharper than any limit asks, and the timing repair after it did not end. That stage now repairs timing only.

.. code-block:: text

   FAIL  structure    8 unread inputs not listed: ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0] ...
   FAIL  lvs          8 cells differ: u_partition4 (mcx_partition) is not at its place in the GDS ...
   FAIL  crossings    2038 crossings with no [[crossing]] entry: trst_n (asynchronous) to u_tap.tdo (tck),
                      u_partition0.bc_hold (clk+scan_clk0) to u_spine.hold_return[0] (clk) ...
   FAIL  electrical   slew/func/SS: 162 pins over; worst u_window.limit_q[10]$_DFF_P_/SE 0.4642 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.10803 ns, u_window.base_q[0]$_DFF_P_/QN to u_window.t1_group[0]$_DFFE_PP_/D;
                      218 of 7161 endpoints miss, by 6.175 ns in all
   FAIL  clocks       slew/func/TT: 60.162 ps (at most 60), u_slots.pending[3]$_SDFF_PP0_/CLK; 1 of 2672 pins over
   FAIL  ir           drop/VDD: 2.6834 % (at most 1.8), 18.8 mV at u_partition0 (114.18, 148.804)
                      drop/VSS: 9.2851 % (at most 1.8), 65 mV at hold34716 (757.701, 198.18)
   FAIL  drc          gds/cells as lvs, and ACTIVE.AUX.3, ACTIVE.FIN.EX.1, ACTIVE.S.1 ... in 87 rules
   FAIL  levels       mcx_partition: report.json says PASS, but changed since: rtl/top/mcx_window.sv

Causes and fixes for the next run:

* GDS: KLayout read the partition, whose LEF names a FOREIGN cell, as that empty cell and lost its outline, so the mirrored south row was flipped about its origin and lay below its places, over the south port band. That gave the lvs fault and most of the drc markers (ACTIVE.FIN.EX.1, ACTIVE.S.1 and others near y = 0). Building the macros from their LEF did not help, since the partition's LEF has no shape on a mapped layer, so the merge now places each partition instance from the outline that its LEF's SIZE gives. The partition's own GDS, whose fill, decap and RAM cells the reader places from their LEF sizes, came out the same either way (44,835 instances compared).
* VSS drop: the top row had no via stacks over its east 70 um, because the egress pins on M5 reach 0.384 um into the die above it. The rows now keep two rows clear of the north and south edges. VDD: the M7 straps over the partitions are doubled to 1.088 um.
* Scan enable: the modes hold ``scan_en`` by case analysis, so repairs left its tree alone and a later move put one of its buffers 45 um from its loads. The tree is now repaired with ``-case_ports`` after the clock tree and in the routed repair.
* Setup: the window match subtracted the 62-bit base and then shifted the difference by the index position, 1,054 ps of logic at SS. The RTL now shifts the address and the base separately and subtracts six bits, with the borrow from the bits below the position compared in parallel. The unit test of the window compares every group with the 64-bit definition, and fails on the RTL without the borrow or without the mask above position 58. The AHB and ingress port paths (-102 ps) carry hold padding for the 120 ps between early and late clock at 5% OCV on an 820 ps tree, with no common path to remove it; the hold margins of the repairs are cut from 15 and 10 ps to 5 and 3 ps.
* The unread AHB-Lite inputs, the TAP reset and the partition ports (whose views carry arcs from both clk and scan_clk) are now listed in the configuration with their reasons.
* Clock slew: the tree is built with a sink slew limit of 75 ps at SS.

Not judged in this run: shift-mode power and drop, and flat timing across the levels (the project's own check read it at -119.3 ps at func SS on the window path and -76.0 ps on ``u_spine.cfg_wdata[18]`` into partition 7).
