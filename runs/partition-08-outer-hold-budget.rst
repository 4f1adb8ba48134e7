Partition: hold budget on the outer inputs, tighter spine outputs
=================================================================

Run top-04 left the partitions' ``eg_ready`` inputs short of hold by up to 33 ps at SS, with 0 to 27 ps of setup slack on the same ends. Read on that run's extracted wires, the window at a partition's pin was too short on both sides at once: the top's reference register is clocked through about 0.85 ns of tree and the partition's pin through about 0.55 ns, so at 5% OCV an early reference and a late partition clock stood some 190 ps apart with no common path to take back, and the partition's view asked 225 ps of hold and 83 ps of setup at the pin. The top's two hold buffers on each of those wires cost the long paths 58 ps of setup.

The partition's constraints now ask the outer inputs (``eg_ready``, ``rel_valid``, ``rel_slot``) to hold against an arrival 50 ps ahead of the partition's own clock, so that the hold delay sits inside the partition, on the short paths only. A first build at 60 ps left the RAM read enables, whose paths from ``eg_ready`` are both the longest and hold-padded for the RAMs, 9 ps of setup, so the figure was set at 50 ps. The spine outputs are held to 650 ps before the next edge in place of 500 ps, with the top's 12 fF of wire to its first buffer as their load, since the far partitions' returns cross some 570 ps of the top's wire to their return registers by the head.

.. list-table::
   :header-rows: 1

   * - view arc at ``eg_ready[3]``, SS, first table entry
     - run partition-07
     - this run
   * - hold
     - 224.7 ps (at the top's slew)
     - 124.6 ps
   * - setup
     - 83.2 ps (at the top's slew)
     - 98.0 ps

The window at the pin is about 85 ps wider, most of it on the hold side.

The whole sign-off run on this build (6 cores, 16 minutes) passed every check but ``record``, whose setup figure had moved beyond 2% of the period from run partition-07's; ``--only slack --record`` then renewed the slack figures:

.. code-block:: text

   FAIL  record       27 of 28 items passed
           fail setup_slack_ns: 0.017137, recorded as 0.067339 (within 0.02)
   SIGNOFF FAIL mcx_partition (not signed off): 27 passed; failed: record

Figures of the run: setup +17.1 ps at SS and hold +11.0 ps at FF in functional mode (shift: +279.6 ps and +14.7 ps), 33.60 mW at the workload, drop 0.438%, 19,222 synthesized and 27,772 placed cells, clock latency 341 ps with 32.7 ps of skew, port registers within 18.4 ps of the mean, clock slew 26.5 ps at TT, 198 mm of wire, coverage 99.4% of lines and 99.3% of branches, mutants 27 of 30 and 15 of 20. Setup at SS is now bound by ``eg_ready`` into the RAM read enables.
