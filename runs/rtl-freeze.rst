RTL freeze
==========

The RTL is frozen at commit 6dab92c, the window match with the group taken from the shifted address and base. From here an RTL change needs a reason from a sign-off report, a review row or a failing test, and is recorded with that reason in the runs.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - placed cells
     - placed cell area
     - outline
   * - ``mcx_partition``
     - 19,464
     - 6,363
     - 26,861
     - 4,279 um2 and 4,365 um2 of RAMs
     - 180.36 x 90.18 um, 54.74% of the 15,974 um2 core
   * - ``mcx_top``
     - 14,306
     - 2,746
     - 42,077
     - 4,783 um2
     - 760.48 x 198.45 um with the eight partitions

The partition's outline was set in run partition-01 from its placed cell area after hold repair and has not changed since; the figures above are from run partition-07. The top's figures are from run top-04. Coverage at the freeze is 99.4% of lines and 99.3% of branches in the partition and 99.7% and 99.4% in the top, and every mutant of the sign-off draw is caught at the top.

Changes after the freeze
------------------------

* AHB slave (commit 9a042c8), for a timing report: the decode of the address and size ahead of
  ``u_ahb_slave.legal_q`` gave the address bits short and long paths to one register, which failed
  setup at sign-off in run top-06 (-0.5 ps) and hold in the flow in run top-09 (-55 ps at FF). The
  slave now registers address and size as they come and decodes them in the data phase, with the
  same cycle behaviour at its ports. The top then synthesized to 14,418 cells (run top-10); the
  bench, coverage (99.7% and 99.4%) and the top's mutants (30 of 30, 20 of 20) pass on it.
* The partition's RTL did not change before release 1.1. Its outline was set again in run
  partition-09, from run partition-08's final area at 54%: 182.52 x 91.26 um.
* TAP BIST status (commit ff5b52a), for a failing test: a partition's done and fail bits change on
  one clk edge, but their two synchronizers on tck could resolve a cycle apart, so a capture of
  BIST_STATUS could read done 1 with fail 0 after a failing run. The TAP now takes each pair into
  the register only after it has read the same for two tck cycles (design review, F1). The unit test
  tap_status_tb failed on 10 of 360 captures before the change and passes after it. The change adds
  four flops a partition to the TAP, which is outside the scan chains.
* Input FIFO below ``LANES`` = 4 (commit ff5b52a), for a failing test: with two passes a header, the
  hold fell with one header left and the FIFO ran dry for part of each round trip, so ``LANES`` = 2
  took 0.389 headers a cycle with 3 or 4 members in a partition, not 0.5 (design review, F2). The
  threshold and depth now follow from the passes (4 and 8 entries below ``LANES`` = 4), and the unit
  test lanes_rate_tb measures 0.499. At ``LANES`` = 4 the parameters keep their values and the
  partition's synthesized netlist is the same file as before the change, so its layout is unchanged.
