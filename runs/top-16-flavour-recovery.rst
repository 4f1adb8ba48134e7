Top: where the SLVT cells came from, and the flavour recovery
=============================================================

Release 1.2's own target check read 28.6% of the top's 32,369 cells as SLVT, against the
requirements' leakage budget of 25% (release 1.1: 12.1%). The flow's stage databases of run top-15,
which are the release build's, were read one by one, counting every cell but taps, fillers and decaps
by flavour (a place-and-route session a stage, commit 1d3e072):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
   * - 4_place
     - 26,570
     - 196
   * - 7_place (after the scan stitch)
     - 27,159
     - 453
   * - 9_cts_repair
     - 29,879
     - 1,381
   * - 10_global_route
     - 30,302
     - 4,222
   * - 12_eco
     - 32,132
     - 9,206
   * - 13_hold_eco
     - 32,377
     - 9,260

Half of them are the egress port buffers. Placement gives the 4,640 egress outputs BUFx2 port
buffers; the repair behind the clock tree sizes them down to the kit's delay cell HB1xp67 for the
outputs' hold (3,288 RVT and 1,386 LVT at ``9_cts_repair``). In the ECO stage's routed repair, the
third round's design repair reports 6,152 nets "into or over blocks that need sharper edges" and
resizes 5,943 cells: 4,620 of the port buffers became HB1xp67 SLVT there. No limit asked for it: on
the routed database before that repair no pin broke a slew, capacitance or fanout limit at func SS,
and ``output1000`` drove ``eg_data[1381]`` at 98 ps of slew (84 ps after it), with 159 ps of setup
slack. Another 3,366 SLVT cells are buffers of the setup repairs, 2,877 of them in place before
routing.

Fix
---

The hold ECO stage now ends with a flavour recovery (``flow/top/13_hold_eco.tcl``, procedures in
``flow/top/eco.tcl``, commit 77ee9eb). Every SLVT cell outside the clock network whose outputs have
at least 50 ps of setup slack in both modes takes the LVT flavour, then every such LVT cell the RVT
one. A swap is taken back, round by round, where the cell's paths then fall under 40 ps, or a pin of
its output net goes over 150 ps of slew at SS, half the data pins' limit. Cells that no mode times
(the test-control trees under case analysis) and clock cells stay as they are. A flavour has the
outline and pins of its cell, so no wire changes and the stage routes nothing for it.

Result
------

On this layout (run top-16, commit e89f276; ``12_eco`` ran again, since it reads the procedures
file, and repeated run top-15's rounds figure for figure):

* SLVT to LVT: 7,906 of 8,385 candidates kept (479 taken back in one round); LVT to RVT: 8,994 of
  10,714 kept (1,720 taken back).
* Flavours: 28,254 RVT, 2,761 LVT, 1,354 SLVT cells, 4.2% of 32,369 (was 19,260, 3,849 and 9,260).
* The flow's timing before and after the recovery: func SS setup +11.7 ps, hold +10.6 ps; func FF
  hold +7.3 ps (unchanged); shift SS setup +148.0 ps to +108.3 ps.

Sign-off slices (``--only power,ir,size,placement,routing,slack,electrical --record``) of both top
configurations, every item passed:

.. list-table::
   :header-rows: 1

   * - top
     - run top-15 (release 1.2)
     - run top-16
   * - setup at func SS
     - +0.2 ps
     - +0.2 ps (``u_partition3/done_slot[3]`` to ``u_spine.done_slot[24]``)
   * - hold at func FF
     - +0.6 ps
     - +0.9 ps (``in_hdr[8]``)
   * - hold at func SS
     - +1.3 ps
     - +1.3 ps (``eg_ready[9]`` into ``u_partition2``)
   * - shift setup at SS, hold at FF
     - +172.7 ps, +11.8 ps
     - +134.2 ps, +11.8 ps
   * - power at TT, func and shift
     - 325.9 mW, 53.07 mW
     - 325.5 mW, 52.94 mW
   * - cell area, placed cells
     - 3,778.6 um2, 32,369
     - 3,778.6 um2, 32,369
   * - electrical
     - pass (13 of 13)
     - pass (13 of 13)

The worst ends are the same port windows as before, so the 10 ps margin aim is not met by this
change either. Leakage at TT is a small part of the functional power, which fell by 0.4 mW.
