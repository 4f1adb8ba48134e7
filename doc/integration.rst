Integration notes
=================

donaghadee-mcx is delivered as one hard block, ``mcx_top``, with the eight partitions already placed inside it. This note lists what the chip needs to know to place it, connect it and bring it up. Ports and registers are in the interface document.

Views
-----

``make signoff`` builds every view from a clean checkout. The hand-off set is:

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - ``build/partition/final/mcx_partition.gds``
     - ``build/top/final/mcx_top.gds``, with the partitions merged
   * - LEF
     - ``build/partition/views/mcx_partition.lef``
     - ``build/top/views/mcx_top.lef``
   * - Liberty (SS, TT, FF)
     - ``build/partition/views/mcx_partition_{ss,tt,ff}.lib``
     - ``build/top/views/mcx_top_{ss,tt,ff}.lib``
   * - netlist, SPEF, SDC per mode
     - ``build/partition/final/``
     - ``build/top/final/``
   * - scan chain description
     - ``build/partition/scan_chains.txt``
     - ``build/top/scan_chains.txt``

The RAMs (``fakeram7_64x256`` and ``fakeregfile_64x64``) are abstract views of the kit with a typical timing view only, and they have no layout. Their timing is derated by 10%, and their power is taken from the requirement's per-instance figures, so every power and drop figure is an estimate.

Each Liberty view was written in a session of its own, from an SDC without driving cells, because a view written with several corners loaded carries the slow clock-to-output at every corner. The top's views are of functional mode. Shift mode is timed on the block's own constraints (``constraints/mcx_top_shift.sdc``).

Placement and routing
---------------------

* Ingress, AHB-Lite, slot free, test and TAP pins are on the west edge. Egress and release pins of ports 0 to 15 leave on the north edge, and of ports 16 to 31 on the south edge, each port's pins beside its own partition.
* Signals use M1 to M7. M8 and M9 carry only power. The block must be fed from bumps on a 50 um pitch on M9, VDD and VSS alternating.
* Inside a partition, signals use M1 to M6. The top routes its broadcast and release buses on M6 over the partitions' spine-edge band, between the partitions' own M6 supply pairs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.0 ns
     - asynchronous to the others
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - one tester clock in four phases a quarter period apart
   * - ``tck``
     - 40 ns
     - asynchronous to the others

Partitions p and p+4 run on ``scan_clk`` p, the top's own flops on ``scan_clk0``. The scan clocks must keep their phase order at the pins, since hold between the phases is met by the 2.5 ns between them.

Resets
------

``rst_n`` is a system reset. The ingress arbiter's slot pool and the egress link layers must be reset by the same signal, and it must stay asserted for at least 16 ``clk`` cycles and until no return for a copy sent before it can still arrive. A link layer that keeps a copy across ``rst_n`` and returns it afterwards can free a slot that is in use again. The AHB-Lite master must not start a transfer while ``rst_n`` is asserted. ``trst_n`` resets only the TAP, at once and without a synchronizer, as IEEE 1149.1 defines it. The test master must hold TMS high while it releases ``trst_n``, so that the controller stays in Test-Logic-Reset on the edges after the release.

Scan
----

The block has 36 chains. Chains 0 to 3 belong to the top and shift on ``scan_clk0``. Chains 4+8j to 11+8j run through partition j and then partition j+4 and shift on ``scan_clk`` j. Every scan flop has only an inverting output, so a chain inverts once per flop, and the chain description gives each chain's length. Scan inputs and outputs are timed against their own phase at half its period.

Bring-up
--------

#. Release ``rst_n`` with the window disabled (the reset value), so that every header is dropped and freed.
#. Run BIST through the TAP (BIST_START), wait for every partition's done bit in BIST_STATUS, and check the fail bits.
#. Write the overlay words (staging registers, then OVERLAY_CMD) and BASE_HIGH of every partition, then PART_CONTROL bit 0 of each partition to release it.
#. Write the window base, WINDOW_CFG and GROUP_ENABLE.

BIST leaves the overlay words cleared, so step 3 always follows a run.
