Partition sign-off with one open crossing
=========================================

After the fixes of the earlier runs the whole run (12 minutes, 8 cores, with ``--record``) ended in SIGNOFF OPEN. Every check passed but one, which stands in the pending list:

.. code-block:: text

   OPEN  crossings  fail reset/rst_n: rst_n reaches gen_port[0].u_order.gen_entry[0].u_gate.u_cell.ENA,
                    which is no flip-flop ... and 1304 more

The reset synchronizer's wrapper selects ``rst_n`` over the synchronized reset in test mode with a plain conditional. Synthesis builds it as an OA222 whose third term ORs the two reset sources, so the case analysis on ``test_mode`` leaves ``rst_n`` connected in the netlist's structure, although the function no longer depends on it. A kit mux cell in the wrapper, as the clock mux has, would cut it; that is an RTL change, and the layout was not altered for it.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS
     - +42.9 ps
     - +297.6 ps
   * - hold slack at SS
     - +31.7 ps
     - +36.6 ps
   * - hold slack at FF
     - +12.8 ps
     - +12.8 ps
   * - port register skew from the mean, SS
     - 10.0 ps (limit 50)
     - 8.2 ps
   * - clock slew at registers, TT
     - 26.6 ps (limit 60)
     - 26.6 ps

Other figures: 26,131 placed cells (19,036 synthesized), cell area 4,232 um2, utilization 54.4% of a 15,974 um2 core, 195 mm of wire, no router marker, power 33.4 mW of which 27.6 mW is the RAMs at the specification's figures, IR drop 0.335% on VDD and 0.419% on VSS. Power and drop rest on abstract RAM models and are estimates. The post-route repair stage found nothing to repair. Shift-mode IR drop and a flat timing run with the top were not part of this run.
