Hold buffers by path in both modes
==================================

``make hold-breakdown-partition`` and ``make hold-breakdown-top`` (commit 9e9b792, 4 threads, some
10 minutes a level) read every hold buffer of the flow's final layouts in functional and shift mode
at SS and FF, with the extraction and timer of final timing, and group the buffers by their worst
path (``flow/hold_breakdown.tcl``, ``scripts/hold_breakdown.py``). The layouts are those of release
1.1: their DEF and GDS files carry the same SHA-256 sums as the release build's (run release-1.1).
"Bare" is a path's slack less the delay of the hold buffers on it, what the path would have without
them (their load aside); a buffer is "not needed" at a margin where its worst path's bare slack is at
least that margin in all four tables.

The read
--------

Three things changed in the read (commit 9e9b792):

* In shift mode, OpenSTA passes no rising edge through a clock gate whose test enable is held at 1,
  so with ``scan_en`` held at 1 the gated registers were untimed there. The shift-mode read leaves
  ``scan_en`` free, with ``test_mode`` held at 1: every scan input is timed at the shift clock, as in
  sign-off's shift mode, and the data inputs are timed at the shift clock too.
* The timing is updated in full once before the first search. Without that, the first search through
  a buffer in shift mode had not ended after ten minutes; after it, each takes some 30 ms. This, not
  the paths themselves, is why run top-14's shift-mode reads did not finish.
* Each buffer's worst path is searched through the buffer alone, as for run top-14's table of the
  partition. Commit d7d2301 searched only to the ends that a buffer reaches through buffers and
  inverters, and so found no path for a buffer ahead of a gate. Read that way, run top-14's layout of
  the top had 1,022 buffers on no functional path, which that record took to be shift-mode buffers;
  read through each buffer, 102 are on no functional path, and all are on shift-mode paths (below).
  The functional tables of the partition now equal those of run top-14 row for row at both corners.

``scripts/hold_breakdown.py`` was seen to fail on a folder without the shift-mode tables ("is
missing") and on a table with a slack that does not parse.

The partition
-------------

Worst of the four tables; bare slack in ps; buffers not needed at 0, 5 and 10 ps:

.. list-table::
   :header-rows: 1

   * - path (mode of the worst table)
     - buffers
     - ends
     - slack
     - bare, least
     - bare, median
     - not needed at 0 / 5 / 10
   * - register to scan input (func; shift reads the same)
     - 1,864
     - 1,677
     - 17.4 to 47.9
     - -9.4
     - 8.7
     - 1,774 / 1,405 / 732
   * - register to RAM pin
     - 1,818
     - 859
     - 22.1 to 63.3
     - -30.6
     - -5.9
     - 684 / 591 / 507
   * - spine input to register
     - 701
     - 202
     - 19.9 to 117.3
     - -36.0
     - -26.4
     - 3 / 1 / 1
   * - register to register
     - 224
     - 224
     - 22.8 to 37.6
     - 9.4
     - 16.9
     - 224 / 224 / 222
   * - outer input to register
     - 192
     - 45
     - 14.5 to 120.2
     - -68.6
     - -63.6
     - 1 / 0 / 0
   * - register to output
     - 57
     - 57
     - 61.4 to 66.6
     - 36.4
     - 40.3
     - 57 / 57 / 57
   * - outer input to RAM pin
     - 25
     - 4
     - 9.3 to 16.0
     - -84.7
     - -67.2
     - 0 / 0 / 0
   * - ``scan_in`` to scan input (shift)
     - 23
     - 8
     - 32.5 to 75.8
     - -46.1
     - -33.8
     - 0 / 0 / 0
   * - all
     - 4,904
     -
     -
     -
     -
     - 2,743 / 2,278 / 1,519

In the partition the shift clock and the functional clock meet at the clock mux ahead of the tree, so
a scan input's path has the same slack in both modes: the shift-mode table gives the 1,864 buffers
on scan inputs the same figures as the functional one. They are there because the repairs before
routing read every end at a margin of 15 ps on placement estimates, and the median scan input has
8.7 ps without its buffers at sign-off. The 23 on the chains' ``scan_in`` ports serve shift mode
alone, and need theirs. Shift mode times no path through 933 buffers: 699 on the spine inputs, 177
on the outer inputs and 57 on the outputs.

The top
-------

.. list-table::
   :header-rows: 1

   * - path (mode of the worst table)
     - buffers
     - bare, least
     - not needed at 0 / 5 / 10
   * - head's port inputs (``in_hdr``, ``in_valid``, ``ahb_hwdata``, ``ahb_haddr``, ``in_ptr``,
       ``ahb_htrans``, ``ahb_hsize``, ``ahb_hwrite``) to registers
     - 1,253
     - -102.6
     - 8 / 4 / 3
   * - registers to scan inputs
     - 194
     - -17.4
     - 177 / 113 / 33
   * - ``rel_slot`` and ``rel_valid`` into the partitions
     - 121
     - +4.7
     - 121 / 120 / 97
   * - ``scan_in`` to the partitions' and the top's scan inputs (shift)
     - 111
     - -166.6
     - 7 / 7 / 7
   * - ``eg_ready`` into the partitions
     - 24
     - -5.8
     - 17 / 7 / 5
   * - partition outputs to the head's registers (shift)
     - 17
     - +19.0
     - 17 / 17 / 17
   * - registers to registers and to a partition input
     - 4
     - +1.9
     - 4 / 3 / 3
   * - all
     - 1,724
     -
     - 351 / 271 / 165

So none of the top's hold buffers serves shift mode alone but the 111 on ``scan_in``, and run
top-14's "1,022 serve shift mode only" is withdrawn: 920 of them are on the head's port inputs, whose
hold the specification's input delays set (-min 0 at the mean clock arrival), and which need them (bare slack down to -102.6 ps in
functional mode and -66.9 ps in shift mode). The release inputs' 121 and the returns' 17 are more than
either mode asks; why the repairs put them in is not read here.

A fourth change to the partition
--------------------------------

The tables point at the scan inputs: 1,405 of their buffers are not needed at 5 ps and 732 at
10 ps, while the binding paths (outer inputs into the RAMs' read enables) want the repairs' full
margin. The three changes of run top-14 moved every end's margin together. This one gave the scan
inputs a margin of their own, in a scratch copy of the flow (not committed): in both repairs before
routing, the scan inputs (all 6,361 ``SI`` pins) were held out of a first repair at the full 15 ps by
``set_false_path -hold -to`` in both modes, given back with ``unset_path_exceptions``, and a second
repair ran at 10 ps; the routed repair kept its 10 ps. Read with sign-off's slack check (``signoff
run signoff/mcx_partition.toml --only slack,electrical``, its own ``--out``):

.. list-table::
   :header-rows: 1

   * - partition
     - hold buffers
     - setup, func SS
     - hold, func FF
   * - release 1.0 and 1.1
     - 4,904
     - +20.3 ps
     - +9.3 ps (``eg_ready[1]`` into ``gen_port[1].u_queue.u_ram0``)
   * - scan inputs at 10 ps before routing
     - 4,182
     - +21.9 ps
     - +8.8 ps (the same path)
   * - as above, routed repair at 12 ps off the scan inputs
     - 4,182
     - +21.9 ps
     - +8.8 ps
   * - as above, routed repair with 4 ps more hold uncertainty at the RAMs' clock pins
     - 4,503
     - +6.3 ps (``rst_n`` into ``u_reset_sync.u_bypass``)
     - +9.5 ps

The first took out 722 buffers and kept setup, but the outer inputs' path into a read enable moved
0.5 ps with the placement, below release 1.0's +9.3 ps. The routed repair reads that path at 12.8 ps
against sign-off's 8.8 ps, so a higher routed margin changed nothing; with 4 ps more uncertainty at
the RAMs' clock pins it read the path as sign-off does and mended it, but its reroute took setup to
+6.3 ps elsewhere. Neither kept both of release 1.0's margins, and neither was carried to the top,
whose views a new partition changes. The partition's padding stays open; the scan inputs' own margin
is the change with the most to gain, once the read-enable path's 4 ps between the routed repair and
sign-off is understood.
