Where the placed cells come from
================================

``make cell-breakdown`` dumps every stage's database of both levels and sorts the cells that each
level adds after synthesis by kind and by the stage that added them (``scripts/cell_breakdown.py``;
the kinds follow the instance names that each command gives). These figures are from the layouts of
runs partition-09 and top-11 (commit c0aa7f5). The clock tree was not changed in the end (run
top-12), so there is no second set.

.. list-table::
   :header-rows: 1

   * - kind
     - partition cells
     - top cells
     - top um2
   * - port buffers
     - 851
     - 5,234
     - 377.7
   * - repair on the broadcast and release buses
     - 0
     - 2,890
     - 402.3
   * - other slew, load and length repair
     - 1,111
     - 5,791
     - 706.1
   * - clock tree buffers and inverters
     - 557
     - 256
     - 38.8
   * - clock balance and partition clock delay buffers
     - 0
     - 658
     - 54.7
   * - hold buffers of timing repair
     - 4,904
     - 15,574
     - 1,123.1
   * - delay buffers of the hold ECO
     - 0
     - 109
     - 7.9
   * - setup repair
     - 168
     - 0
     - 0.0
   * - scan (flops swapped in place, no cells added)
     - 0
     - 0
     - 0.0
   * - tie cells
     - 770
     - 2
     - 0.1
   * - added in all
     - 8,361
     - 30,514
     - 2,710.7
   * - synthesized, placed
     - 19,222, 27,503
     - 14,418, 44,932
     - 1,904.9, 4,844.6

Both levels reconcile: 19,222 - 80 + 8,361 = 27,503 and 14,418 + 30,514 = 44,932.

Half of the top's growth is hold padding, and 14,319 of its 15,574 hold buffers stand between the
partitions' egress pins and the top's ``eg_*`` ports, about three a bit. Sign-off reads those
outputs with 120 to 130 ps of hold slack at FF (the top-11 layout read in OpenROAD, run top-12), so
most of that padding is more than sign-off asks. It went in at the repairs before routing (5,553 at
the tree's repair and 7,097 at global route). Why those repairs saw short hold there is not settled.
Two leads are recorded in run top-12: the place-and-route tool times an output port against its
reference register differently from sign-off (setup on those ports read up to 97 ps apart), and its
global-route estimates of the clock were up to twice sign-off's in the trunk trials. Taking the
padding out needs the flow's reads of those ports to agree with sign-off's first, and is left open.
The 658 balance buffers stay with the tree
builder's tree. No cell was added or kept to reach a size.
