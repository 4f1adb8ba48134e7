Partition first sign-off slice: ports without buffers
=====================================================

The first routed layout was checked with ``--only slack,electrical,clocks``. Slack and clocks passed, with setup +51.0 ps and hold +5.1 ps. Electrical failed on one item:

.. code-block:: text

   fail port_buffers: 10 ports meet logic with no buffer or pad between: bc_valid, bist_start,
        cfg_valid, eg_ready[0], eg_ready[1] and 5 more

These inputs fed AND, OR and clock-gate enable pins straight from the pin. The placement stage now puts a buffer on every input and output but the clocks before its incremental placement, and the repairs are told to keep them, so the partition's timing views show one buffer's load at each input and one buffer's drive at each output.

.. list-table::
   :header-rows: 1

   * - layout
     - port buffers
     - port_buffers item
     - utilization after hold repair
   * - first routed
     - none
     - 10 ports fail
     - 54.2%
   * - port buffers
     - 219 inputs, 633 outputs
     - pass
     - 54.2%

The buffers on the scan inputs mean that the floorplan check, which follows each chain from its scan input straight to an SI pin, no longer finds the chain's start.
