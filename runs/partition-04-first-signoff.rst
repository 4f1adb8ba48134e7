Partition first whole sign-off run
==================================

The first whole run (16 minutes, 8 cores) passed timing, clocks, electrical, routing, DRC, LVS, equivalence, the bench and gate-level simulation through the top's bench, and failed four checks:

.. code-block:: text

   FAIL  structure  unread_input: 17 unread inputs ...: bc_hdr[61], bc_hdr[62], ...
   FAIL  crossings  unlisted/func: 8 crossings ... out_data_q[5] (clk) to scan_out[7] (scan_clk)
                    reset/rst_n: rst_n reaches ...u_gate.u_cell.ENA, which is no flip-flop ... and 1304 more
   FAIL  ir         drop/VDD: 0.71843 % (at most 0.6), 5.03 mV at clkbuf_5_4__f__07388_ (35.91, 54.27)
                    drop/VSS: 0.70557 % (at most 0.6), 4.94 mV at gen_port[0].u_queue.u_ram1.u_macro
   ERROR record     runs/signoff.csv has no row for mcx_partition

The causes, and what followed:

* Header bit 61 (address bit 63) and bits 77 to 62 (requester ID) are replaced from the overlay word in every copy, so the partition never reads them. They are listed under ``[[allow]]`` with that reason.
* The scan chains end on the output skid registers, which drive ``scan_out`` on clk in functional mode. That crossing is listed as scheme other in functional mode only.
* Synthesis builds the reset synchronizer's test_mode bypass as an OA222 with a consensus term on rst_n, so with test_mode at 0 the raw reset still reaches the synchronous reset logic in the netlist's structure. This needs a change to the wrapper's RTL and stays open.
* Power was 102.4 mW, of which 96.5 mW came from the RAMs: the kit's RAM views carry clock pin energy of 5.4 mW per queue RAM, and sign-off added the specification's per-instance figures on top. Sign-off now reads copies of the RAM views without power groups, so the RAMs count at the specification's figures alone.
* The record needs a run with ``--record``, which the last run of this series makes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +66.6 ps
   * - hold slack (FF)
     - +11.4 ps
   * - power
     - 102.4 mW
   * - IR drop VDD, VSS
     - 0.718%, 0.706%
