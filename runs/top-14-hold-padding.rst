Top: where the egress hold padding came from, and hold repaired on placement estimates
======================================================================================

Release 1.0 carries 15,574 hold buffers at the top, 14,319 of them between the partitions' egress
pins and the ``eg_*`` ports (run cells-01), where sign-off reads 120 to 150 ps of hold slack at FF.
This run reads those paths at the stages that padded them and as sign-off reads the final layout,
term by term, and changes the stages where the terms part.

What was read
-------------

All reads are of release 1.0's layouts (commit 70f2124, the build of run release-1.0), in
functional mode at FF, where hold is tightest.

- ``flow/top/egress_hold.tcl`` reports the hold path of egress outputs with the clocks expanded: a
  sample of 24 (bits 0 and 300 and ``eg_valid`` of each partition's first port) or, with
  ``EGRESS_ALL=1``, all 4,640. It reads a stage's database as that stage's repair saw it (the
  tree's repair reads ``8_cts`` after its slew repair on global-route estimates; the repair on
  global routes reads ``9_cts_repair``), or the final DEF with the extraction and single corner of
  final timing. It runs in the place-and-route tool and in OpenROAD, whose extraction and timer
  sign-off uses (final timing agrees with sign-off to 0.0 ps on the worst 100 endpoints, run top-12).
- Each read counts the delay of the hold cells on each path, so that the slack without them is
  known ("bare" below).

All 4,640 egress outputs, hold slack at FF in ps (minimum / mean / maximum):

.. list-table::
   :header-rows: 1

   * - read
     - hold cells on the paths
     - slack
     - bare
   * - place and route, tree repair's input, global-route estimates
     - 0
     - -28.4 / -6.4 / 40.7
     - -28.4 / -6.4 / 40.7
   * - place and route, global-route repair's input, global-route estimates
     - 5,418
     - -34.1 / 14.1 / 47.8
     - -35.2 / -12.7 / 31.7
   * - place and route, tree repair's input, placement estimates
     - 0
     - 33.7 / 48.0 / 87.3
     - 33.7 / 48.0 / 87.3
   * - OpenROAD, global-route repair's input (DEF), placement estimates
     - 5,418
     - 61.2 / 102.9 / 153.7
     - 61.2 / 76.0 / 104.8
   * - place and route, final layout, its own extraction
     - 14,319
     - 67.2 / 83.3 / 111.5
     - 7.2 / 26.8 / 72.8
   * - OpenROAD, final layout, sign-off's extraction (as sign-off)
     - 14,319
     - 120.3 / 134.9 / 149.6
     - 66.9 / 78.8 / 111.7

Without a single hold cell, sign-off would read every egress output at 66.9 ps or more. The place and
route tool's repairs read the same outputs 83 to 163 ps lower (mean 141) at the tree's repair.

One path, term by term
----------------------

``eg_data[1728]``, from ``u_partition3/eg_data[0]``, in ps:

.. list-table::
   :header-rows: 1

   * - term
     - sign-off, final
     - place and route, final
     - place and route, tree repair's input
   * - ``clk`` port (driving cell on the clock input)
     - 15.5
     - 7.9
     - 8.3
   * - arrival at ``u_partition3/clk``
     - 300.1
     - 284.4
     - 380.3
   * - the view's clock-to-output arc
     - 232.8
     - 232.9
     - 233.2
   * - hold cells, 4 (none at the tree's repair)
     - 61.1
     - 61.4
     - 0
   * - data arrival at the port
     - 610.0
     - 594.7
     - 631.7
   * - output delay's reference register
     - ``u_ingress.head_hdr[79]``
     - ``u_launch.hold[2]``
     - ``u_spine.bist_done[1]``
   * - its clock arrival, as the timer takes it
     - 469.5, early
     - 531.2, late
     - 667.4, late
   * - hold uncertainty
     - 8.0
     - 8.0
     - 8.0
   * - reconvergence credit
     - 0.0
     - -17.4
     - -23.1
   * - required time
     - 477.5
     - 521.8
     - 652.3
   * - slack
     - 132.6
     - 72.9
     - -20.6

Two terms part the reads.

1. The timer. Sign-off takes the output delay's reference register at its early arrival, the same
   early-derated delays as the launching clock on their shared part (``clkbuf_0_clk`` 19.8 ps on
   both sides), and gives no reconvergence credit. The place-and-route tool takes it as a capture
   clock: late-derated (``clkbuf_0_clk`` 26.6 ps early and 29.9 ps late in its read) and with a
   reconvergence credit of 17.4 ps for the shared part. On the final layout that is 44.3 ps on the
   required time; the clock port's delay and the trees' extraction put the launch 15.3 ps later in
   sign-off's read. Over all 4,640 outputs the two reads of the final layout stand 37.6 to 61.6 ps
   apart (mean 51.6). The two tools also pick different reference registers: sign-off's helper
   ranks the registers by their rising arrival at each corner, the place-and-route tool's branch of
   it by the middle of early and late in each of its four scenes.
2. The estimates. At the tree's repair the place-and-route tool read the wires on global routes, where
   the clock nets take the platform's layer values (message EST-0326: ``set_wire_rc -clock`` is not
   used) and come out some 30% later than extracted: ``u_partition3/clk`` at 380.3 ps in place of
   284.4 ps, the reference register at 667.4 ps in place of 531.2 ps. The reference register sits
   behind the clock mux and a second tree, and a partition's clock pin ahead of the view's fixed
   232.8 ps, so the late estimate grows the required time more than the arrival. The same stage read
   on placement estimates is 54.4 ps better on average (mean -6.4 against 48.0 ps).

Together they put the outputs under the repairs' 5 ps margin: the tree's repair added 5,553 hold
buffers and the repair on global routes 7,097, and the routed repair the rest.

What was tried
--------------

1. Hold repair in OpenROAD before routing (a stage that read the global-route stage's DEF, repaired
   hold in one mode a session, since sign-off's SDC helper refuses a second mode's port delays with
   a reference pin in one session, and handed a DEF back to the router). OpenROAD's placement
   estimates read the egress outputs within 6 ps of sign-off at the minimum (table above). The
   functional session found 570 ends short of hold (-132.5 ps at SS, at
   ``u_ahb_slave.address_q[28]``) and
   printed no progress line in 20 minutes, as every inserted buffer recomputed all required times;
   it was stopped and is not in the flow.
2. Hold repaired on placement estimates in the place-and-route tool, at both repairs before routing
   (``flow/top/9_cts_repair.tcl`` and ``flow/top/10_global_route.tcl``); setup is still repaired on
   global routes. This takes away the estimate term. The timer term stays, but leaves the egress
   outputs above the margin (33.7 ps at the least in the table above). This is in the flow.

Results at the top
------------------

With the partition of release 1.0 (its final DEF is the same file), the flow's top layout of commit
dfa3acf was read with sign-off's ``--only slack,electrical,placement,power,ir`` in both top
configurations, and ``make cell-breakdown`` sorted its cells. A third change came in with it: the
hold ECO's margin at 14 ps and the path trim's goal at 16 ps (run top-12's higher goals), with a
hold floor of 4 ps for the trim. At the trim's old goal of 10 ps and the hold ECO's margin as its
hold floor, one ``eg_ready`` input into ``u_partition4`` stood at -2.3 ps of setup with 8.1 ps of
hold at FF, held there by its one hold buffer; with the floor the trim steps that buffer to a
faster flavour.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - this layout
   * - placed cells
     - 44,932
     - 31,369
   * - standard-cell area
     - 4,844.6 um2
     - 3,881.5 um2
   * - hold buffers of the repairs, and of the hold ECO
     - 15,574 and 109
     - 1,520 and 204
   * - of them between a partition's egress pins and the ``eg_*`` ports
     - 14,319
     - 24
   * - setup at func SS, worst
     - +0.6 ps
     - +7.0 ps (``eg_ready[22]`` into ``u_partition5``)
   * - hold at func FF, worst
     - +0.4 ps
     - +4.6 ps (``eg_ready[1]`` into ``u_partition0``)
   * - hold at func SS, worst
     - +14.0 ps
     - +10.2 ps
   * - shift mode, setup at SS and hold at FF
     - +128.3 ps, +5.6 ps
     - +131.5 ps, +12.4 ps
   * - power at the workload, TT, functional and shift mode
     - 276.31 mW, 53.05 mW
     - 275.79 mW, 53.07 mW
   * - leakage of the top's own cells, functional mode
     - 0.116 mW
     - 0.117 mW
   * - drop, functional mode, VDD and VSS
     - 1.62%, 1.50%
     - 1.64%, 1.50%
   * - drop, shift mode, VDD and VSS
     - 0.30%, 0.31%
     - 0.33%, 0.30%

The whole run of ``mcx_top`` with ``--record`` on this layout (``signoff run signoff/mcx_top.toml -j 8
--record``, commit dfa3acf, 8 cores) ends SIGNOFF PASS with 29 checks, and renews the top's rows of
``runs/signoff.csv`` (commit 97af289). It took 92.5 minutes, 88.4 of them the constraint audit at
func SS, with four more drc runs beside it (release 1.0: 86.5 and 82.7 minutes alone); the top's
configurations now have ``patience = 4`` for a host twice as slow. Its clock slew at TT is 54.1 ps
(release 1.0: 52.0 ps), its wire 530,401 um (535,701 um).

The own checks ran on these layouts (``make own-checks``): scan shift through 8 and 36 chains, the
four-state reset at both levels, the 12 bench runs on both levels' final netlists (and 12 on the
top's RTL over the partition's netlist), flat timing and the targets, each with its bad case. Flat
timing reads +18.1 ps setup at SS and +14.0 ps hold at FF (release 1.0: +14.0 and +8.3), shift mode
+618.1 ps and +14.0 ps. The targets passed but for shift-mode drop, which found no top figure while
the top's shift-mode run below had emptied its folder; run again after it, the targets passed 11 of
11 (drop 2.59% and 2.55% in functional mode, 0.48% and 0.45% in shift mode). The top's
SLVT share is 12.1% (release 1.0: 8.5%), from the trims' flavour swaps; 3.7% of the block.

Power at each corner (``make power-corners``), the top's own cells and the level's total, in mW:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - release 1.0 (run power-01)
     - this layout
   * - functional, SS
     - 6.286, 263.688
     - 6.266, 263.668
   * - functional, TT
     - 6.880, 273.011
     - 6.899, 273.030
   * - functional, FF
     - 8.765, 288.083
     - 8.791, 288.108
   * - shift, SS
     - 3.740, 43.569
     - 3.721, 43.550
   * - shift, TT
     - 3.820, 47.662
     - 3.844, 47.686
   * - shift, FF
     - 4.856, 55.239
     - 4.889, 55.272

The top's own power barely moved (6.880 to 6.899 mW at TT): the padding cost area far more than
power. This run does not separate the 14,319 buffers' share from that of the new trims' flavour
swaps (the SLVT share rose from 8.5% to 12.1%). Leakage of the top's own cells is 0.121 mW at TT
(was 0.124) and 0.858 mW at SS (was 0.895).

Sign-off's drc read the top on four more draws of its windows (``signoff run signoff/mcx_top.toml
--only drc --seed N -j 4`` for N from 2 to 5, each with its own ``--out``), 324 of 1,617 windows
each:

.. code-block:: text

   seed  drc   violations  markers in the 17 rules that stock blocks break too  minutes
   2     PASS  0           389,894                                              35.7
   3     PASS  0           389,136                                              35.0
   4     PASS  0           393,088                                              35.9
   5     PASS  0           389,992                                              38.5

With the whole run's own draw that makes five draws at the top, as at the partition. Each draw reads
a fifth of the windows, and five draws need not cover the die.

The top's shift-mode configuration ran whole on the same layout with ``--record`` (``signoff run
signoff/mcx_top_shift.toml -j 8 --record --out build/signoff/mcx_top-shift``, 100 minutes with a CI
run beside it), and wrote its first 26 rows of ``runs/signoff.csv``: 53.07 mW, drop 0.332% (VDD)
and 0.305% (VSS), the main configuration's slack. It passed 28 checks and failed two. ``record``
failed on its own pending row, which is now gone. ``levels`` failed because the partition's
shift-mode run that it reads (``build/signoff/mcx_partition-shift``) had been a power-and-drop run in
this build and judged no GDS. That configuration was then run whole again on the same partition
layout (SIGNOFF PASS, 29 checks), and ``levels`` read again at the top (``--only levels``, its own
``--out``) passed. The top's shift-mode configuration has still not ended a whole run in SIGNOFF
PASS; the release run is the next whole run of it.

Every egress output now reads 77 ps of hold or more at sign-off without a hold cell on its path. Of
the repairs' 1,520 hold buffers the tree's repair added 1,428, the repair on global routes 65 and the
routed repair 27. The routed repair still reads the egress outputs some 52 ps below sign-off (the
timer term above), but they stay above its 3 ps margin, so it adds nothing there.

What the top's 1,724 remaining hold and delay buffers protect, by ``flow/hold_breakdown.tcl`` in
functional mode (worst of SS and FF; bare as for the partition below):

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - bare, least
     - bare at least 0
   * - no functional path (shift mode: the chains and the joints between phases)
     - 1,022
     -
     -
   * - head inputs (``in_hdr``, ``in_valid``, ``in_ptr``, ``ahb_hwdata``, ``ahb_htrans``) to registers
     - 333
     - -96.4 ps
     - 1
   * - registers to scan inputs
     - 194
     - -17.4 ps
     - 177
   * - ``rel_slot`` and ``rel_valid`` into the partitions
     - 121
     - +4.7 ps
     - 121
   * - ``eg_ready`` into the partitions
     - 24
     - -5.8 ps
     - 17
   * - partition outputs (``done_*``, ``err``) to the head's registers
     - 17
     - +74.2 ps
     - 17
   * - scan inputs, registers and broadcast pins, the rest
     - 13
     -
     -

The head's port inputs need theirs. The release inputs' 121 and the returns' 17 are more than
functional mode asks (the release inputs read +4.7 to +51 ps without them, the returns 74 ps and
more); whether shift mode asks for them, and why the repairs put them in, is not read here. The scan
inputs' 194 and the 1,022 without a functional path serve shift mode.

Correction (run hold-01): this table of the top was read only to the ends that each buffer reaches
through buffers and inverters, which finds no path for a buffer ahead of a gate. Read through each
buffer, in both modes, 920 of the 1,022 are on the head's port inputs and needed, and 102 on
``scan_in``; no other buffer of the top serves shift mode alone. The table of the partition below was
read through each buffer and stands.

The partition's hold buffers
----------------------------

``flow/hold_breakdown.tcl`` reads each hold buffer of a final layout in OpenROAD as final timing does
(sign-off's extraction and timer), finds the worst hold path through it to the ends it feeds, and
writes its slack and the delay of the hold cells on it; ``scripts/hold_breakdown.py`` groups them.
"Bare" is the slack less that delay, what the path would have without its hold cells (their load
aside). Release 1.0's partition, functional mode, worst of SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - ends
     - slack
     - bare, least
     - bare, median
     - bare at least 0 / 5 / 10
   * - register to scan input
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
   * - no functional path
     - 23
     -
     -
     -
     -
     -

The outer inputs (against the specification's arrival 50 ps ahead of the partition's clock) and
the spine inputs need their buffers. The scan inputs' buffers serve shift mode, whose read of the
same buffers did not finish (below), so their functional figures say nothing of their need. On the
RAMs' data pins about a third of the buffers, and the 57 on outputs, are more than sign-off asks in
functional mode.

The partition's repairs read hold on placement estimates already after the tree, where 3,765 of its
4,904 hold buffers went in, at a margin of 15 ps; the repair on global routes added 545 and the
routed repair 594. At the tree's repair, one RAM data pin
(``u_overlay.u_overlay_ram.u_macro/wd_in[139]``) read 0.9 ps on placement estimates against 13.8 ps bare at sign-off: the estimates put the RAM's
clock pin 24.1 ps late and the launching register's 13.2 ps (``flow/partition/hold_study.tcl``).

Three changes were built and read with sign-off's slack check (``--only``), against release 1.0's
+20.3 ps setup and +9.3 ps hold:

.. list-table::
   :header-rows: 1

   * - margin before routing, routed margin, estimates of the repair on global routes
     - setup
     - hold
   * - 5 ps, 14 ps, placement
     - met
     - -2.9 ps, ``eg_ready[1]`` to ``gen_port[1].u_queue.u_ram1.u_macro/ren_in`` (2 ends)
   * - 15 ps, 14 ps, placement
     - +7.8 ps, ``eg_ready[1]`` into the same RAM
     - +10.4 ps
   * - 15 ps, 10 ps, placement
     - +17.0 ps
     - +6.9 ps

The outer inputs' paths into the RAMs' read enables bound all three: they are the longest paths from
``eg_ready`` and carry the hold delay for the RAM, so their window between setup and hold is some 27
ps wide, and the padding that their hold needs has to go in before routing, while setup still has
room for it. A lower margin there leaves them to the routed repair, which no longer finds the room;
a higher routed margin takes the room from setup. No change kept both of release 1.0's margins, so
the partition's flow stays as it was and its padding stays open, with the figures above.

The shift-mode reads of the partition's buffers (the same script in shift mode, once through each
buffer and once to the ends that it feeds) ran for some 40 and 25 minutes at each corner without
finishing and were stopped; the scan inputs' need is not known from this run.

Later (run hold-01): those reads had stalled on the timer's first search, not on the paths. Read in
both modes, the scan inputs' buffers have the same slack in shift mode as in functional mode, so the
figures above are their need.
