Top: clock trims on extracted wires, M7 strap pairs, sign-off checks on the rebuilt layout
=========================================================================================

The top was rebuilt on the views of run partition-08 and checked with ``--only slack,clocks,electrical,power,ir,drc,routing,lvs`` (8 cores; the run was stopped in its constraint audit, so ``clocks`` has no result).

Drop. Read on run top-04's current map, the drop analysis draws each partition's current at the partition's middle, on each of its M6 straps. Partition 3 had a VDD strap crossing there and dropped 0.75%, while at partition 0 the nearest VDD strap lay 5.1 um of M6 away and the drop was 2.49%. The M7 straps now stand in VDD and VSS pairs 0.3 um apart, at a pitch of 10.904 um that puts a pair astride every partition's middle (within 26 nm). With the 1.6 um mesh that gave 1.78% on VDD and 1.70% on VSS; with M8 and M9 straps widened to 1.9 um, 1.55% and 1.52%.

Timing. The partitions' window on ``eg_ready`` is now about 85 ps wider (run partition-08), and the top's hold repair no longer pads those wires. On extracted wires after the routed repair, partitions 0, 1, 4 and 5 were short of setup on ``eg_ready`` (-15.0 ps) with 80 to 131 ps to spare on their outputs, while partitions 3 and 7 stood near zero on both sides. A stage after the repair now puts delay buffers ahead of such a partition's clk pin (one each here), routes them, and repairs again, since the worst ends had hidden others (``in_valid`` into the ingress skid, -1.8 ps). Inserted ahead of the first repair instead, the same delays left 290 head port inputs short of hold that the repair could not mend without losing setup.

.. list-table::
   :header-rows: 1

   * - func SS, flow's extraction
     - setup
     - hold (FF)
   * - top-04 layout, sign-off
     - -5.8 ps
     - -6.3 ps
   * - routed repair
     - -15.0 ps
     - +3.1 ps
   * - after the partition clock delays and a second repair
     - +2.2 ps
     - +3.1 ps
   * - the same layout, sign-off
     - +0.2 ps
     - -2.5 ps

Sign-off on this layout:

.. code-block:: text

   PASS  power, routing
   PASS  slack setup/func/SS, hold/shift/FF; electrical (every pin within its slew limit)
   FAIL  slack        hold/func/FF: -0.002485 ns, ahb_hwdata[22] to u_registers.base_low[20]; 15 of 7247 endpoints
   FAIL  lvs          wells: 172 n-wells reach no tap (fill every row): 11.718,158.49 um and 167 more
   FAIL  ir           (only the stale pending row: VDD 1.55%, VSS 1.52%)
   FAIL  drc          rule/V6.S.1-2-3: 22840 of 'Min. spacing between V6 : 45nm' at (15.42, 94.23) and 22837 more

Causes and fixes for the next build:

* V6 spacing: the rails' via stacks to the M7 straps had V6 cuts 34 nm apart (``via6_7_544_54_1_8_66_66``). The stack connection now takes the 0.078 um cut pitch, which gives 46 nm. The M7 width rule passes at 0.544 um.
* Wells: the ECO stages unlocked every locked cell at their end, the row-end taps too, and the second routed repair moved 431 of them out of the head's rows. An ECO now unlocks only the cells that it locked.
* Hold at FF on the head's port inputs: the flow read these ends at +3.1 ps and sign-off at -2.5 ps. The hold ECO now treats ends within 8 ps of a miss and takes a buffer at 26 ps of setup with 10 ps kept, but the ends whose D pins also take the ``in_valid`` or AHB enable paths have 18 to 40 ps of setup only.
