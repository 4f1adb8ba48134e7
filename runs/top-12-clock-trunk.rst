Top: a clock trunk of our own, measured against the tree builder's tree
=======================================================================

The top's tree on ``clk`` comes from the tree builder, balanced afterwards with delay buffers. It
puts the top's registers at about 970 ps at SS, and the partitions' ``clk`` pins at about 620 ps,
so 5% OCV on two unshared branches takes some 80 ps from every port window (there is no common path
to take back at a port). We built a trunk of our own for ``clk`` in its place and measured each
variant on its routed layout, before the ECO stages, with sign-off's extraction and timer
(``flow/top/clock_report.tcl`` in OpenROAD, from the DEF, one corner a session). Every trial used
the partition of run partition-09 and 7 or 8 threads.

The trunk: a root buffer at the ``clk`` pin, repeaters east along the spine to its middle, a driver
between each pair of columns, and a driver on the spine at each column that reaches the column's two
``clk`` pins with equal wires. The tree builder built the top's own registers' tree with the
partitions' pins taken off ``clk``, and the trunk went in afterwards, so that nothing buffered it
again. The top's tree was then delayed behind the clock mux to meet the partitions' registers.

What the layouts showed
-----------------------

* A non-default rule of twice the width is not in the kit's width table (0.032, then 0.16 um on
  M6), and both extractors read such wires as no wire at all: the first trial's trunk showed 140 ps
  for its nine stages. The rule is now twice the spacing, or the kit's next width.
* A stage of BUFx12f over 100 um of M6 costs 40 to 50 ps at SS (about 14 fF and 1.3 kOhm with its
  via stacks), so the 680 um from the pin to the far columns took 435 to 480 ps.
* The router's global-route estimates read the trunk 25% slower than extraction, and the top's tree
  up to twice as slow. A balance made on those estimates set the two branches 80 to 190 ps apart,
  and the repairs before routing padded the wrong side of the outer inputs' windows.
* The arrival balance read the top's registers with ``test_mode`` free, as the flow's own sessions
  leave it. Through the clock mux they then read about 170 ps later than in functional mode. With
  ``test_mode`` held at 0 for the balance (trial D), the two branches met within 10 ps at SS.
* The trunk's delay is partly wire, which is the same at every corner, while the top's tree and the
  partition's own are cells. In trial D the partitions' registers came 60 ps after the top's at FF,
  with both met at SS.
* With the clock mux moved to the spine's middle (trial E), the top's registers and the partitions
  share the first half of the trunk and the corners tracked within 20 ps. The top's tree then starts
  400 um from the head, and its registers stood at 830 ps at SS, only 140 ps earlier than with the
  tree builder's tree.

.. list-table:: Latency at SS and FF (ps) and the worst outer-input window, setup at SS plus hold at FF (ps), routed, before the ECO stages
   :header-rows: 1

   * - trial
     - partition clk pins
     - partition registers
     - top registers (mean)
     - outer inputs
     - head inputs
   * - tree builder (commit c0aa7f5)
     - 631 / 353
     - 983 / 542
     - 942 / 546
     - 21.5
     - 25.1
   * - B: trunk of BUFx12f, 100 um segments, twice the spacing
     - 435 to 479 / 264 to 297
     - 787 to 831 / 453 to 486
     - 728 / 378
     - -137
     - 42
   * - C: LVT trunk on M6 and M7 at 0.16 um, 200 um segments
     - 348 to 375 / 251 to 274
     - 700 to 727 / 440 to 463
     - 528 / 281
     - -57
     - 62
   * - D: C, balanced with ``test_mode`` at 0
     - 321 to 343 / 229 to 247
     - 673 to 692 / 418 to 433
     - 687 / 362
     - -56
     - 22
   * - E: clock mux at the spine's middle, BUFx12f branches
     - 438 to 465 / 276 to 297
     - 790 to 815 / 465 to 485
     - 829 / 489
     - 4.5
     - -14

The tree kept, on run top-11's layout (``make clock-report-top``): the top's registers arrive from
873 to 968 ps at SS (mean 937) and from 506 to 566 ps at FF (mean 543), and a partition's registers
352 ps and 189 ps after its pin. The head's ingress inputs have 9.1 ps of setup at SS and 3.1 ps of hold
at FF, its AHB inputs 11.8 ps and 0.4 ps, and its outputs 132.1 ps and 52.8 ps.

.. list-table:: clk pin arrival at SS / FF, and the worst setup at SS / hold at FF of each port group (ps)
   :header-rows: 1

   * - partition
     - clk pin
     - outer inputs
     - outer outputs
     - spine inputs
     - spine outputs
   * - 0
     - 610.5 / 355.4
     - 8.6 / 6.6
     - 82.4 / 120.3
     - 115.1 / 44.3
     - 35.2 / 111.9
   * - 1
     - 603.5 / 347.2
     - 3.6 / 14.8
     - 99.2 / 129.1
     - 192.1 / 75.0
     - 125.2 / 112.5
   * - 2
     - 619.4 / 346.1
     - 16.2 / 15.9
     - 100.7 / 128.8
     - 121.5 / 59.6
     - 12.7 / 209.4
   * - 3
     - 613.7 / 343.1
     - 10.5 / 19.0
     - 103.4 / 127.2
     - 29.3 / 147.7
     - 9.9 / 246.1
   * - 4
     - 612.0 / 356.2
     - 9.7 / 6.0
     - 82.7 / 122.3
     - 116.4 / 43.8
     - 98.8 / 125.3
   * - 5
     - 600.8 / 345.9
     - 0.6 / 16.3
     - 99.3 / 129.4
     - 219.6 / 76.1
     - 119.2 / 84.6
   * - 6
     - 618.4 / 345.6
     - 15.1 / 16.5
     - 100.4 / 128.5
     - 62.1 / 63.4
     - 15.7 / 198.5
   * - 7
     - 613.7 / 343.1
     - 10.6 / 18.9
     - 103.6 / 127.8
     - 29.1 / 147.5
     - 7.4 / 224.7

No trunk beat the tree builder's tree on the windows that bind. Trial D had the shortest latency,
but the corners do not track, and trial E tracks but gains too little latency to pay for the
repairs that the estimates misled. The flow keeps the tree builder's tree (commit c0aa7f5's clock
tree stage). The ``test_mode`` finding also holds for that stage, but its balance has met the two
branches within 25 ps on every layout since run top-06, so it is left as it is for now.

Neither the trunk's stage script nor its settings are in the flow; the variants are described here
only. The measuring script stays.

The split of the outer inputs
-----------------------------

The partition holds +20.3 ps of setup and +9.3 ps of hold on its queue RAM read enables behind
``eg_ready`` (run partition-09), and the top +0.6 to +16.2 ps of setup and +6.0 to +19.0 ps of hold
on the same inputs (run top-11, read in OpenROAD as sign-off reads it). A trial gave the outer
inputs 490 ps of the partition's period in place of 480, and the partition's routed repair 14 ps of
hold margin in place of 10:

.. code-block:: text

   partition, func SS setup   12.072 ps  gen_port[2].u_queue.u_ram2.u_macro/ren_in from eg_ready[2]
   partition, func FF hold    13.211 ps  gen_port[2].u_queue.u_ram1.u_macro/ren_in from eg_ready[2]
   top, func SS setup        -33.078 ps  u_partition5/eg_ready[2] from eg_ready[22]

The partition met both sides by 10 ps, but its paths behind ``eg_ready`` came out only 1.8 ps faster
than before, and the top reads the partition's view, whose arcs carry those delays and not the
budget. The top, built again on the new views, moved by more than the budget did, as it does with
any change of the views. The trial was taken back, and the split stays at 480 ps.

Margin
------

The aim is 10 ps of setup and hold at sign-off at every level. On the layouts of runs partition-09
and top-11, read in OpenROAD from the DEF as sign-off reads them (``make clock-report-top``, which
agrees with sign-off's own slack to 0.0 ps), the ports that stand under it are:

.. list-table:: Setup at SS and hold at FF (ps), worst end of each group
   :header-rows: 1

   * - group
     - setup
     - hold
     - sum
   * - outer inputs of partitions 0 and 4
     - 8.6, 9.7
     - 6.6, 6.0
     - 15.2, 15.7
   * - outer inputs of partitions 1 and 5
     - 3.6, 0.6
     - 14.8, 16.3
     - 18.4, 16.9
   * - the head's ingress inputs
     - 9.1
     - 3.1
     - 12.2
   * - the head's AHB inputs
     - 11.8
     - 0.4
     - 12.2
   * - spine returns of partitions 2, 3, 6 and 7
     - 12.7, 9.9, 15.7, 7.4
     - over 190
     -
   * - the partition's RAM read enables behind ``eg_ready``
     - 20.3
     - 9.3
     - 29.6

Where a window's setup and hold sum to less than 20 ps, no placement of the clock meets 10 ps on
both sides. The outer inputs' and the head's inputs' windows are set by the port budgets (450 ps
outside and 480 ps in the partition, of 1000), by 5% OCV on some 0.95 ns of unshared tree on each
side, which takes about 80 ps at SS and 45 ps at FF, and by hold delay, which costs about twice at
SS what it gives at FF. Three attempts did not widen them: the trunks above (latency down by up to
280 ps, but the corners no longer track), moving 10 ps of the outer inputs' budget to the top (the
view carries the partition's delays, not its budget), and higher goals for the ECO stage's last
trims on the same routed database:

.. list-table:: The ECO stage's goals, read in OpenROAD on the final layout
   :header-rows: 1

   * - hold ECO margin, flavour trim goal
     - setup at SS
     - hold at FF
     - cells swapped by flavour
   * - 8 ps, 10 ps (commit c0aa7f5)
     - +0.6 ps
     - +0.4 ps
     - 1,733 and 994
   * - 14 ps, 16 ps
     - +4.3 ps
     - +0.9 ps (``ahb_hwdata[2]`` to ``u_registers.irq_status[2]``)
     - 2,951 and 2,368
   * - 12 ps, 12 ps
     - +3.0 ps
     - +1.5 ps
     - not counted

The higher goals gain under 4 ps and are not in the flow, since no whole sign-off run was made on
them. The aim of 10 ps stays open at the top, with +0.6 ps of setup and +0.4 ps of hold, and at the
partition's hold, +9.3 ps. The partition met both with 14 ps of routed hold margin (+12.1 ps and
+13.2 ps, in the budget trial above), but any change of the partition's views moves the top's
closure, so that margin waits for the next rebuild of both levels.
