Top: second whole sign-off run
==============================

The top was built again with the fixes of run top-03 (window RTL, rows clear of the edge pins, wider M7 straps, the scan-enable tree repaired with case ports, hold margins of 5 and 3 ps, a sink slew limit for the tree) and one more: the arrival balance reads the clock on global routes. Balanced on placement estimates, the tree of the third build had partitions 2, 3, 6 and 7 100 ps ahead of the top's registers once the clock nets were routed (935 against 1,018 to 1,054 ps at SS), and hold repair on the global routes stopped at its buffer limit. Balanced on global routes, the registers of ``clk`` came out within 1,008 to 1,050 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage (func SS)
     - setup
     - hold
   * - top-03, routed repair
     - +0.2 ps
     - +5.0 ps (but -108 ps at sign-off on the window path)
   * - top-04, clock tree repair on global routes
     - 0.0 ps
     - -196.6 ps (scan_in to the first chain flop, before its port buffer)
   * - top-04, global route repair
     - -35.6 ps
     - -73.9 ps
   * - top-04, routed repair
     - +0.2 ps
     - -30.1 ps

The hold ECO stage found the last ends that miss hold (the partitions' ``eg_ready`` inputs) with 0.2 to 27 ps of setup slack, less than one delay buffer, and added none. A trim of the balance buffers ahead of the late partitions was written and not run, since the same ends would then miss setup: their window is short of the clock's early and late spread over a tree of about 1 ns, which no common path removes at a port.

The whole sign-off run (8 cores, 58 minutes, ``--record``) ended in SIGNOFF FAIL with 24 checks passed. Structure, crossings, lvs, power, bench, gatesim, coverage, mutants (30 of 30, 20 of 20), equivalence, routing and levels (the partition's run PASS on the same GDS and RTL) now pass:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.005757 ns, u_partition7/done_valid to u_spine.done_valid[7]$_SDFF_PP0_/D; 9 of 7307 endpoints
                      hold/func/SS: -0.033153 ns, eg_ready[15] to u_partition3/eg_ready[3]; 27 of 7247 endpoints
                      hold/func/TT: -0.015969 ns; hold/func/FF: -0.006277 ns; hold/shift/FF: -1.8e-05 ns
   FAIL  electrical   slew/func/SS: 1 pins over; worst _20244_/A 0.3203 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 63.891 ps (at most 60), u_launch.launch_hdr[53]$_DFF_P_/CLK; 34 of 2746 pins over
   FAIL  ir           drop/VDD: 2.4921 % (at most 1.8), 17.4 mV at u_partition0 (114.18, 148.804)
                      drop/VSS: 2.2614 % (at most 1.8), 15.8 mV at u_partition3 (670.26, 148.42)
   FAIL  drc          rule/M7.W.2: 139 of 'Max. horizontal width of M7 : 640nm'
                      rule/V6.S.1-2-3: 52467 of 'Min. spacing between V6 : 45nm'

Other figures: 14,306 synthesized and 42,077 placed cells (2,746 registers), cell area 4,783 um2, power 278.2 mW at the workload (the partitions at their own run's 33.68 mW each), clock latency 788 ps with 78.6 ps of skew among the top's registers, port registers within 32.6 ps of the mean, 567 mm of wire. The shift-mode run ``mcx_top-shift`` on the same layout gave 53.0 mW and a drop of 0.458%, and the own checks read flat timing at +6.4 ps setup at func SS and +3.2 ps hold at FF, 36 chains shifting, and total drop at 1.25 times the workload of 3.58% (VDD) and 3.42% (VSS) in functional mode and 0.63% in shift mode.

* VSS drop fell from 9.29% to 2.26% with the rows kept clear of the edge pins. The doubled M7 straps took VDD only from 2.68% to 2.49%, and they broke the kit's 0.64 um maximum width for M7 and the V6 spacing of their via arrays, which is all the deck found. The flow is back at 0.544 um straps; no layout has been built with them since.
* The clock was balanced on global-route estimates, which put the tree some 200 ps later than extraction does, so on extracted wires partition 7's registers are clocked about 190 ps after the spine register that takes its ``done`` output (setup -5.8 ps), and the partitions' ``eg_ready`` inputs miss hold by up to 33 ps. The next step is to balance on extracted wires, as an ECO of the routed database.
* The clock slew limit at TT (60 ps) was missed on 34 leaves after the balance buffers went in.

All misses are in ``signoff/pending`` with these figures.
