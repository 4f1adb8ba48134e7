Top: the layout after the TAP status change
===========================================

The TAP's status change (commit ff5b52a) adds 32 flops to the top's netlist, 14,514 synthesized
cells against release 1.1's 14,418, so the top was placed and routed again on the same flow. The
partition's netlist is the same file as release 1.1's at ``LANES`` = 4, and its layout is unchanged:
its whole sign-off run at commit c4895f2 read the recorded +20.3 ps setup and +9.3 ps hold.

First layout
------------

Sign-off (``--only power,ir,size,placement,routing,slack --record``) read the first layout at
4,474.9 um2 of cells, against 3,881.5 um2 in release 1.1, with setup +0.2 ps and hold +3.2 ps. The
cell breakdown (``make cell-breakdown``) counted 11,614 hold buffers at the top, where release 1.1
had 1,724. They came from the two routed repairs:

* The ECO stage's routed repair found one end 0.12 ps short of its 3 ps margin (a scan input of
  ``u_ingress.head_hdr``) and added 2,773 hold buffers, after which the end stood at 3.32 ps. The
  router's own note says as much: "2773 cells brought the worst end next to no nearer to
  -hold_margin".
* The repair that follows the partitions' clock delays found no end short of hold and still padded
  the ends that met it narrowly: "2596 endpoints meet hold too narrowly for coupling and variation.
  They are padded for up to 0.6 % of the area". It added 6,785 buffers.

In release 1.1 neither repair had an end to mend, so this padding did not show. Both calls now pass
the router's option that pads only the ends that miss the margin (commit 97d5bd1, through the hook in
``tools/hooks/routed_repair.tcl``). The partition's routed repair is left as it was, so its layout
does not change.

Second layout
-------------

The routed repairs then added some 30 hold buffers in all. Sign-off's electrical check
failed on 47 pins in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 47 pins over; worst load_slew15395/A 0.434 ns (at most 0.32), load_slew15394/Y 0.4309 ns (at most 0.32)

Every one of them is on the ``scan_en`` tree: the scan-enable pins of ``u_spine`` and of the slot
clock gates, and the buffers between. The repairs, which may use the kit's delay cells, had sized
the tree's buffers down to HB1xp67 from the tree's repair on (``flow/top/9_cts_repair.tcl``), where
``scan_en`` is left free. Both sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis,
so no path through these trees is timed and a delay cell there serves nothing. The hold ECO stage
now ends by making every delay cell on the two trees a BUFx2 of its flavour, placed and routed again
(118 cells on this layout, 0 routing violations).

Result
------

Sign-off on the third layout, ``--only power,ir,size,placement,routing,slack,electrical --record``
for both top configurations:

.. list-table::
   :header-rows: 1

   * - top
     - release 1.1
     - first layout
     - third layout
   * - cell area
     - 3,881.5 um2
     - 4,474.9 um2
     - 3,778.6 um2
   * - setup at func SS
     - +7.0 ps
     - +0.2 ps
     - +0.2 ps (``u_partition3/done_slot[3]`` to ``u_spine.done_slot[24]``)
   * - hold at func FF
     - +4.6 ps
     - +3.2 ps
     - +0.6 ps (``in_hdr[8]`` to ``u_ingress.head_hdr[8]``)
   * - hold at func SS
     - +10.2 ps
     -
     - +1.3 ps (``eg_ready[9]`` into ``u_partition2``)
   * - electrical
     - pass
     - not run
     - pass (13 of 13)
   * - power at TT, functional workload window
     -
     - 327.0 mW
     - 325.9 mW

Both repairs now leave far fewer cells, and the layout passes, but the margins fell from release
1.1's. The worst ends are the port windows of runs top-12 and top-14 (the partitions' ``done_slot``
outputs into the spine, ``in_hdr`` and ``eg_ready``), whose slack moves by several ps with any new
placement. No further layout was tried before the release run, so the 10 ps aim stays open with
these figures.

On the third layout ``make cell-breakdown`` counts 32,369 placed cells (release 1.1: 31,369), of
which 2,061 are hold buffers of the repairs and 199 delay buffers of the hold ECO (release 1.1: 1,724
together). Which paths those buffers guard was not read again (run hold-01 read release 1.1's). The
whole sign-off runs were left to the release run.
