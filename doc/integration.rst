Integration notes
=================

donaghadee-mcx is delivered as one hard block, ``mcx_top``, with its eight partitions (``mcx_partition``, instances ``u_partition0`` to ``u_partition7``) already placed inside it. The die is 769.122 x 200.61 um and a partition 182.52 x 91.26 um. These notes give what the chip needs to place the block, connect it, feed it and bring it up. Ports and registers are in the interface document.

The hand-off set of release 1.3 was collected by its clean run (run release-1.3, commit e89f276), which built both levels from an empty build folder. The partition's layout is that of release 1.0 (runs partition-09 and release-1.0); the top's is that of run top-16, which has release 1.2's placement and wiring with other flavours of some cells. Sign-off figures below are those of run release-1.3 unless a run is named.

Views
-----

``make handoff`` copies every view of both levels into ``build/handoff/partition`` and ``build/handoff/top`` and writes ``build/handoff/manifest.txt``, which lists each file with its size in bytes and its SHA-256 sum. ``make signoff`` runs it as its last step. It takes the views from the final stages and rebuilds none of them unless an input has changed. It fails if a view is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file (``LEVEL`` is ``mcx_partition`` or ``mcx_top``)
     - how it was made
   * - GDS
     - ``LEVEL.gds``
     - The routed DEF streamed with the kit's layer map and cell layouts. The top's holds the partition's GDS. The RAMs have no layout in the kit and stay empty cells.
   * - LEF abstract
     - ``LEVEL.lef``
     - Written by the router from the final database. Every used layer is blocked, and the pins stand on the edges (see Layers).
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timed by the router on its own extraction of the final layout, functional mode, one corner a session, with no driving cells on the inputs. The top's views read the partition's views of the same corner.
   * - netlist
     - ``LEVEL.v``
     - Final netlist, without taps, decaps and fillers. The top's netlist instantiates ``mcx_partition`` eight times and is read with the partition's netlist beside it.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted in OpenROAD from the final DEF with sign-off's via resistances, one session per corner.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as the final stage wrote them, with every clock, case analysis and port delay resolved.
   * - scan chains
     - ``LEVEL_scan_chains.txt``
     - Written from the stitch stage's chain lists, checked against the final netlist (see Scan).
   * - shift phases
     - ``mcx_top_shift_phases.txt``
     - Worst shift-mode hold at FF and setup at SS by phase boundary, read from the top's last sign-off run (see Scan).

The kit has one extraction rules set for ASAP7, with no corner of its own, and sign-off extracts every corner with it. The three SPEF files of a level are therefore equal apart from their date line, and the corner is carried by the Liberty and the cell libraries alone. The Liberty views were timed on the router's extraction, which reads the top's long spine wires up to 22 ps faster than the SPEF files do (Tools, section Notes). The SPEF files are the ones to use for chip-level timing.

Each Liberty view is of functional mode. The partition's clock mux lies inside its view, so its ports carry arcs from ``clk`` and from ``scan_clk``. In shift mode the top is timed on its own constraints (``mcx_top_shift.sdc``).

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - partition abstract
     - top abstract
   * - M1 to M5
     - blocked over the whole partition
     - blocked over the whole die
   * - M6
     - blocked except a band 33.0 um high along the spine edge, where only the partition's M6 supply straps stand (horizontal, 0.288 um wide, a VDD and VSS pair every 5.4 um across the whole partition)
     - blocked over the whole die
   * - M7
     - open
     - blocked over the whole die
   * - M8, M9
     - open
     - blocked over the whole die, carrying the supply mesh
   * - signal pins
     - M5 on the spine and outer edges
     - M4 on the west edge, M5 on the north and south edges, 0.384 um deep

The top routes its broadcast and release buses on M6 over each partition's band, between the partition's own supply pairs, and on M7 over the partitions. No chip wire may cross the block on any layer. Note that the top's supply pins in its abstract are only the slivers where the M8 and M9 mesh meets the die edge. The block is fed from above by bumps, as the next section gives.

Supply and bumps
----------------

The block has one supply, VDD and VSS, at the kit's 0.7 V typical. It must be fed from bumps on M9, one bump at each position of the array below, so that the drop stays inside the budget of the specification (section Power and IR drop).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump array
     - 15 columns by 4 rows, 60 bumps (30 VDD, 30 VSS)
   * - pitch
     - 50 um in x and y
   * - bump size
     - 16 um
   * - bump centres, x
     - 34.561 um, then every 50 um to 734.561 um
   * - bump centres, y
     - 25.305, 75.305, 125.305 and 175.305 um
   * - nets
     - VDD and VSS alternate along each row and each column, with VDD at (34.561, 25.305)
   * - feed
     - each bump feeds the M9 straps under it (1.9 um, a VDD and a VSS strap every 6 um)

The feed points that sign-off uses are written from the grid stage's bump list into the top's sign-off configuration, and the build fails when the two differ. On these feeds sign-off computed a drop of 1.716% (VDD) and 1.756% (VSS) at the top in functional mode, against the top's share of 1.8%, and the project's target check puts the total with the partition's own, at 1.25 times, at 2.70% (VDD) and 2.88% (VSS), against its limit of 3% at 1.25 times the workload's power (run release-1.3).

Power and current
-----------------

Power of record is sign-off's, on a simulated workload over the final netlist with its extracted parasitics, at the kit's typical corner (TT, 0.7 V, 25 C), which is sign-off's default. The project's own estimate at SS and FF follows the table below. The functional workload is back-to-back writes to a group with all 32 members, and power is averaged over its 600 measured cycles (1,068 to 1,668 ns of the bench's run). The shift workload shifts random data through every chain at 100 MHz with the RAMs idle. Current is the power divided by 0.7 V.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - power at TT
     - current at TT
     - run
   * - ``mcx_partition``
     - func
     - 39.04 mW (27.70 mW of it RAMs)
     - 55.8 mA
     - release-1.3
   * - ``mcx_partition``
     - shift
     - 6.14 mW
     - 8.8 mA
     - release-1.3
   * - ``mcx_top``
     - func
     - 325.5 mW (312.3 mW of it the 8 partitions)
     - 465.0 mA
     - release-1.3
   * - ``mcx_top``
     - shift
     - 52.9 mW (49.1 mW of it the 8 partitions)
     - 75.6 mA
     - release-1.3

At each corner
~~~~~~~~~~~~~~

``make power-corners`` estimates power at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C) in both modes. A gate-level run of the bench writes the switching activity of partition 0 (the top's RTL over the partition's final netlist) and of the top's own cells, with the cells' registers started at random values; an OpenROAD session a corner reads each level's final DEF with the hand-off parasitics at that corner, the mode's constraints and that activity. The RAMs stay at the requirement's figures at every corner, and the top adds its 8 partitions at the partition's figure. The figures are from ``make power-corners`` on the layouts of release 1.3 (run top-16, the same DEF files as the release build), with the functional activity over the workload's 600 measured cycles:

.. list-table:: Estimated power and current (cells, RAMs at the requirement's figures, total)
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - ``mcx_partition`` func
     - 36.36 mW, 57.7 mA
     - 38.53 mW, 55.0 mA
     - 41.70 mW, 54.2 mA
   * - ``mcx_partition`` shift
     - 4.98 mW, 7.9 mA
     - 5.48 mW, 7.8 mA
     - 6.30 mW, 8.2 mA
   * - ``mcx_top`` func
     - 299.4 mW, 475.3 mA
     - 318.7 mW, 455.3 mA
     - 346.9 mW, 450.5 mA
   * - ``mcx_top`` shift
     - 43.0 mW, 68.3 mA
     - 47.6 mW, 67.9 mA
     - 55.1 mW, 71.6 mA

At TT the estimate reads the functional power 1.3% (partition) and 2.1% (top) below sign-off's, and shift-mode power 11% (partition) and 10% (top) below it: in the four-state run some RAM read paths stay unknown for part of the shift window, and their toggles are not counted. Leakage of the cells is 0.123 mW a partition and 0.32 mW in the top's own cells at SS (1.04 mW before the top's flavour recovery, run top-16), seven to eight times TT's. Against TT, power is highest at FF (1.09 times in functional mode, 1.16 times in shift mode), and current is highest at SS in functional mode (1.04 times, at the lower supply) and at FF in shift mode (1.05 times). For supply sizing, scale sign-off's TT figures by these ratios. The figures rest on the RAMs' estimates, as every power figure here does.

The RAMs are counted at the requirement's figures per instance (64x256 at 3.5 mW and 64x64 at 2.0 mW at full rate, 0.2 mW idle), since sign-off reads copies of their kit views without power groups. Every power, current and drop figure is therefore an estimate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - waveform
     - reaches
   * - ``clk``
     - 1.0 ns
     - rising at 0
     - the top's registers (through its clock mux) and every partition's ``clk`` pin
   * - ``scan_clk0``
     - 10 ns
     - rising at 0 ns
     - the top's registers in test mode, partitions 0 and 4
   * - ``scan_clk1``
     - 10 ns
     - rising at 2.5 ns
     - partitions 1 and 5
   * - ``scan_clk2``
     - 10 ns
     - rising at 5.0 ns
     - partitions 2 and 6
   * - ``scan_clk3``
     - 10 ns
     - rising at 7.5 ns
     - partitions 3 and 7
   * - ``tck``
     - 40 ns
     - rising at 0
     - the TAP

``clk``, the scan clocks and ``tck`` are asynchronous to each other. The four scan clocks are one tester clock in four phases and must keep their order and their quarter period at the pins. The clock muxes that ``test_mode`` drives are not glitch-free, so ``test_mode`` must only change while ``clk`` and every ``scan_clk`` are stopped.

The insertion delay below is from the clock pin to the registers, as the views carry it in their ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge, input transition 0). The top's views are of functional mode and carry no shift phase, so ``scan_clk0`` is given from sign-off's shift-mode timing of run top-16 (the arrival at each of the top's 2,688 registers on it), on release 1.3's layout. Those arrivals include the driver that the constraints put on the clock port; on the same reading the top's ``tck`` registers sit at 229.7 to 236.1 ps at SS, against the view's 176.4 to 188.9 ps. Between release 1.1's views and release 1.2's the ``clk`` figures moved by up to 21 ps and the ``tck`` figures, whose tree now also reaches the TAP's 32 status flops, by up to 34 ps. Release 1.3's views give release 1.2's figures, since its clock trees are the same.

.. list-table::
   :header-rows: 1

   * - level and pin
     - SS, ps
     - TT, ps
     - FF, ps
   * - partition ``clk``
     - 329.5 to 374.5
     - 234.1 to 263.2
     - 176.4 to 202.0
   * - partition ``scan_clk``
     - 330.3 to 375.3
     - 234.9 to 263.9
     - 177.1 to 202.7
   * - top ``clk``
     - 721.5 to 915.5
     - 536.6 to 653.9
     - 428.0 to 505.2
   * - top ``tck``
     - 176.4 to 188.9
     - 131.6 to 141.4
     - 104.8 to 113.3
   * - top ``scan_clk0``, shift mode
     - 580.4 to 680.1
     - 413.9 to 471.6
     - 319.0 to 367.4

In shift mode ``scan_clk1`` to ``scan_clk3`` reach the partitions' ``scan_clk`` pins 258 to 471 ps after their edge at SS and 136 to 300 ps at FF, on the paths that sign-off's shift-mode reports list (run top-16, release 1.3's layout; release 1.0's read 271 to 473 and 144 to 301 ps), and the partition's own tree then adds its view's figures.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin, so the chip must add the insertion delay above to its own arrival at the pin. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loads 5 fF. Every minimum delay is 0 ps, so an input must not change before the mean clock arrival at the registers, and no output is held beyond it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``in_valid``, ``in_hdr``, ``in_ptr``, ``ahb_*`` inputs
     - ``clk``
     - 500 ps
     -
   * - ``in_ready``, ``free_valid``, ``free_slot``, ``ahb_*`` outputs, ``irq``
     - ``clk``
     -
     - 500 ps
   * - ``eg_ready``, ``rel_valid``, ``rel_slot``
     - ``clk``
     - 450 ps
     -
   * - ``eg_valid``, ``eg_data``
     - ``clk``
     -
     - 450 ps
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, functional mode
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``test_mode``, ``scan_en``
     - ``scan_clk0``
     - 5 ns
     -
   * - ``scan_in``, ``scan_out`` of chains 4+8j to 11+8j
     - ``scan_clk`` j
     - 5 ns
     - 5 ns
   * - west-edge ports and chains 0 to 3, shift mode
     - ``scan_clk0``
     - 5 ns
     - 5 ns
   * - ``eg_*``, ``rel_*``, shift mode
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``tms``, ``tdi``
     - ``tck``
     - 20 ns
     -
   * - ``tdo``
     - ``tck``, falling edge
     -
     - 20 ns
   * - ``rst_n``, ``trst_n``
     - none
     - 1 ns from the pin, no hold check
     -

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer at the top and in each partition. ``trst_n`` resets the TAP at once and is not synchronized, as IEEE 1149.1 defines it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - behaviour
   * - ``rst_n``
     - 16 ``clk`` cycles, with ``clk`` running, and until no return for a copy sent before it can still arrive
     - From the first ``clk`` edge after ``rst_n`` is asserted, and for the cycles that the reset synchronizers need after it rises, no port takes a transfer; a transfer on that first edge is discarded with everything in flight. ``in_ready`` and ``ahb_hreadyout`` rise within 8 cycles of its release.
   * - ``trst_n``
     - one ``tck`` period
     - TMS must be held high, so that the TAP stays in Test-Logic-Reset on the edges after the release

The order at power-up and between modes is:

#. Hold ``test_mode`` and ``scan_en`` at 0 for functional use, with every clock stopped.
#. Start ``clk`` and ``tck``, assert ``rst_n`` and ``trst_n``, and release ``trst_n`` with TMS high.
#. Release ``rst_n`` after at least 16 ``clk`` cycles. The ingress arbiter's slot pool, the egress link layers and the AHB-Lite master, whose HRESETn ``rst_n`` is, must be reset by the same signal.
#. Make the first BIST request through the TAP only after ``rst_n`` has risen. A request that the fabric side sees before it has seen the request low since ``rst_n`` is answered as aborted, with no run.
#. For scan, stop the clocks, raise ``test_mode``, then start the scan clocks. In test mode the reset synchronizers pass ``rst_n`` straight through, and with ``scan_en`` high no reset reaches a flop's next state.

TAP
---

The TAP has a 4-bit instruction register, selects IDCODE after Test-Logic-Reset, and is outside the scan chains (interface document, section BIST and TAP).

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1DC01001 (version 0x1, part 0xDC01, manufacturer field 0x000, bit 0 set)
   * - BIST_START
     - 1000
     - 1 bit. Update-DR with 1 requests a BIST run of every partition.
   * - BIST_STATUS
     - 1001
     - 18 bits: [7:0] done per partition, [15:8] fail per partition, [16] request busy, [17] last request aborted
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Note that the manufacturer field is 0, which is no assigned JEDEC identity.

Scan
----

The block has 36 chains. Chains 0 to 3 are the top's own (671 flops each) and shift on ``scan_clk0``. Chains 4+8j to 11+8j run through chain 0 to 7 of partition j and then the same chain of partition j+4 (1,590 or 1,592 flops), and shift on ``scan_clk`` j. Every scan flop has only an inverting output, so a chain inverts once per flop. Scan data must be applied with ``test_mode`` and ``scan_en`` high, and the chains shift on the rising edge of their clock. The top's description holds 53,572 flops and the partition's 6,361 in 8 chains (796 and 7 of 795).

The chain description (``LEVEL_scan_chains.txt``) is plain text. Lines that begin with ``#`` are comments, the first of which names the script that generated the file and its inputs. Each chain begins with one line

``chain N scan_in PORT scan_out PORT clock PORT length FLOPS inversions COUNT through SEGMENTS``

where ``through`` gives the level's name for a chain of its own, or the partition instances and their chain numbers in shift order (``u_partition1:0,u_partition5:0``). One line per flop follows, in shift order, with its position and its full instance name: position 1 is loaded from ``scan_in`` on the first edge, and the last position drives ``scan_out``. A flop inside a partition carries its instance as a prefix (``u_partition1/u_fifo.gen_entry[0].data_q[14]$_DFF_P_``). ``inversions`` counts the flops. The netlist adds an even number of inverters on some chains, so the polarity at ``scan_out`` follows the flop count (scan shift check, runs top-13 and release-1.1).

The description fails to generate on a chain whose length disagrees with its flops, a flop in two chains, a gap in the chain numbers, or a port, instance or flop that the final netlist does not hold. ``make handoff-bad`` shows each script failing on a bad input.

Within a phase, hold in shift mode rests on the paths' own delays. Across phases, the 2.5 ns between the phases covers it. Release 1.3's table is in its hand-off set (``mcx_top_shift_phases.txt``), from sign-off's shift-mode reports of run release-1.3. The worst of each group is:

.. list-table::
   :header-rows: 1

   * - boundary
     - paths
     - hold at FF, ps
     - setup at SS, ps
   * - phase 0 to 1
     - top to partition
     - +7588.0
     - +1679.5
   * - phase 1 to 2
     - none
     -
     -
   * - phase 2 to 3
     - none
     -
     -
   * - phase 3 to 0
     - partition to top
     - +7901.4
     - +1404.1
   * - phase 0 to 3
     - top to partition
     - +2567.5
     - +6625.5
   * - phase 1 to 0
     - partition to top
     - +2670.3
     - +6640.2
   * - phase 0 to 2, phase 2 to 0
     - top to partition, partition to top
     - +5012.1, +5320.1
     - +4177.8, +4017.0
   * - within phase 0
     - top registers
     - +11.8
     - +9035.3
   * - within phase 0
     - top to partition, partition to top
     - +118.0, +17.7
     - +8920.8, +9461.4
   * - within phase 0
     - ports to and from the top's registers
     - +24.3, +69.7
     - +4551.3, +4615.7
   * - within phases 0 to 3
     - chain joints (partition j to j+4)
     - +96.8 to +97.9
     - +9504.2 to +9505.8
   * - within phases 0 to 3
     - chain ports to and from the partitions
     - +90.8 to +953.5
     - +2752.1 to +4704.9

The partitions of phases 1 to 3 meet each other only through the top on phase 0, so boundaries 1 to 2 and 2 to 3 carry no path. Each group is the worst over the endpoints' worst paths, so a crossing that is not the worst path at its endpoint is not seen there. Flat timing (``make flat-timing``, shift mode at FF) reads every pair of phases with no such limit, through both levels' netlists, and finds no path from phase 1 to 2 or from 2 to 3 either. The full table is ``mcx_top_shift_phases.txt``.

Bring-up
--------

#. Release ``rst_n`` with the window disabled (the reset value), so that every header is dropped and freed.
#. Run BIST through the TAP (BIST_START), wait for every partition's done bit in BIST_STATUS, and check the fail bits.
#. Write the overlay words (staging registers, then OVERLAY_CMD) and BASE_HIGH of every partition, then PART_CONTROL bit 0 of each partition to release it.
#. Write the window base, WINDOW_CFG and GROUP_ENABLE.

BIST leaves the overlay words cleared, so step 3 always follows a run.

Estimates
---------

The RAMs (``fakeram7_64x256`` and ``fakeregfile_64x64``, 13 a partition, 104 in all) are abstract views of the kit with a typical timing view only and no layout. Their timing is derated by 10% each way at every corner, in place of 5%, and their power is the requirement's per-instance figure. The following rest on these models and are estimates:

* the timing of every path into or out of a RAM, and with it the Liberty views' arcs through the partitions' queue and overlay RAMs,
* every power and current figure, and the drop computed from them,
* the GDS, in which the RAMs are empty cells, so the chip's DRC and LVS must read the real RAMs' layout in their place.

Known limits
------------

* Setup and hold margins at sign-off are thin: +0.2 ps of setup at SS (from ``u_partition3``'s ``done_slot`` into the spine), +0.9 ps of hold at FF (from ``in_hdr``) and +1.3 ps of hold at SS (into partition 2 at ``eg_ready``) at the top, and +9.3 ps of hold at FF in the partition (run release-1.3). All pass, but the chip's port timing has little room beyond the budgets above.
* Hold padding: in release 1.3, as in release 1.2, the top has 2,260 hold and delay buffers (release 1.0: 15,683, 14,319 of them on the egress outputs), and each partition 4,904, of which 2,278 are more than sign-off asks at 5 ps (runs top-14, hold-01 and top-15). It costs area and power, not timing.
* One mutant of the partition's draw survives (22, the queue's empty flag in the one cycle after a write), which no port sequence can show. One of the top's survives the top-level bench (21, the TAP's pair-stable condition held at 1), since the bench changes a partition's done and fail bits on one edge; the unit test ``tap_status_tb``, which changes them apart, fails on it. The top-level bench also passes on a BIST engine that leaves waiting in its first quiet cycle (the quiet count compared with 8 in place of 7, which wraps to 0 in its three bits), since its requests come with every partition idle or in full-rate traffic; the unit test ``bist_round_trip_tb``, which offers one header to quiet partitions at the edge where the hold reaches the top, fails on it.
* The gate-level runs (``make gate-bench``: all 12 runs of the testbench, the TAP and BIST run and the read-fault run among them, on the final netlists of both levels) run without delays. Timing is judged by sign-off and flat timing alone; no run with back-annotated delays was made.
* Sign-off's drc reads a sample of each die's 10 um windows: 324 of the top's 1617 and 38 of the partition's 190 on each draw. Each level passed on five draws (runs release-1.0, top-14 and release-1.1; release 1.3's top layout, which has release 1.2's wiring, on its own draw only); no draw reads the whole die. The chip's own DRC must read the whole layout, with the real RAMs in place.
* The shift-phase table reads the top's last sign-off reports, which must be of the same layout as the views. In release 1.3 they were (run release-1.3), and the table is rebuilt only when those reports change. The table in these notes is release 1.3's.
