donaghadee-mcx specification
============================

donaghadee-mcx expands multicast posted memory writes in a 32-port CXL 2.0 switch. The ingress arbiter delivers one write header and payload pointer per cycle. The top matches the header against the multicast BAR window, finds its group (one of 64), and broadcasts it to eight identical partitions. Partition p serves egress ports 4p to 4p+3. It reads the group's overlay word, makes one copy for each member port, rewrites the copy's address window and requester ID, checks its ordering sequence, and queues it for the port's link layer. The top counts outstanding copies per payload slot and frees a slot once every copy has been returned.

What is seen at the ports and registers is specified in the interface document. This document gives the structure behind it: pipeline, memories, flow control, clocking, test, floorplan, power and budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels
     - ``mcx_partition``, hardened once and placed eight times as ``u_partition0`` to ``u_partition7``; ``mcx_top``
   * - clocks at the top
     - ``clk`` (1.0 GHz), ``scan_clk0`` to ``scan_clk3`` (100 MHz shift phases), ``tck`` (25 MHz)
   * - clocks in a partition
     - ``clk``, ``scan_clk``
   * - modes
     - ``func`` (functional, BIST included), ``shift`` (scan shift)
   * - resets
     - ``rst_n`` (fabric), ``trst_n`` (TAP)
   * - sizing parameter
     - ``LANES`` in ``mcx_pkg``, 2 to 4, set to 4
   * - corners
     - ASAP7 SS (0.63 V, 100 C) for setup and hold, TT for power, FF for hold

Partitions 0 to 3 form the north row and 4 to 7 the south row, west to east. Partitions p and p+4 share shift phase p, and the top is on phase 0.

Top pipeline
------------

Edge 0 is the edge at which ``in_valid`` and ``in_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - T0
     - ingress register, a two-entry skid pair so that ``in_ready`` comes from a flop
   * - 1
     - T1
     - ``A - B`` and the two window compares, group extraction ``q[5:0]``
   * - 2
     - T2
     - slot-busy check, group enable, drop decision, launch
   * - 3
     - T3
     - spine register, placed at the centre of the partitions' broadcast pins
   * - 4
     - P0
     - partition input FIFO
   * - 5
     - P1
     - overlay RAM read, address = group
   * - 6
     - P2
     - overlay word register, parity check
   * - 7
     - P3
     - lane rewrite register
   * - 8
     - P4
     - ordering check and queue tail update, a one-cycle loop
   * - 9
     - P5
     - queue RAM write

A header therefore reaches every member's queue at edge 9, one edge inside the requirement of 10. The spare cycle may be used for a second spine register while ``LANES`` is 4, and by the extra passes when ``LANES`` is below 4 (below), never by both.

T2 stalls when the slot of its header is busy or when any partition's hold is seen. Stages T0 to T2 then hold their headers. T3 and the partitions never stall a header once launched. The slot-busy check comes before the drop decision, so a dropped header never frees a slot that is still in use.

Every header is launched. A dropped one goes out with ``bc_sequence_only`` set, so that every ordering table sees every sequence. It makes no copy and no ``done``, and the top sets its slot's free-pending bit at launch. Any other header sets its slot's 8-bit mask to all ones at launch.

Slot accounting
---------------

A port holds at most one copy of a slot, so each partition keeps one outstanding bit per local port and slot (4 x 128). The bit is set when the copy is written into its queue (edge 9) and cleared by the port's return. Returns are registered as they arrive and judged in the next cycle. A return whose bit is clear is a stray, counted and ignored. A return judged in the cycle that the same port and slot is set is judged against the old value, so it is a stray and the set wins.

Each partition also keeps an active bit per slot, set with the queue write by every header that is not sequence-only, members or not. A slot whose active bit is set and whose four outstanding bits are clear moves to the partition's done-pending vector. One ``done_valid`` with ``done_slot`` leaves per cycle, chosen from the vector by a rotating pointer.

The top clears bit p of a slot's mask on ``done`` from partition p. A ``done`` whose bit is already clear is counted in STRAY_DONE_COUNT and ignored, as is a ``done`` in the cycle that the same slot is launched. When a mask becomes zero, the slot's free-pending bit is set. Up to nine slots can come due in one cycle (eight ``done`` messages and a drop), so a free is never sent directly. One ``free_valid`` leaves per cycle from the 128-bit free-pending vector, chosen by a rotating pointer so that none waits longer than 128 cycles. A slot is busy while its mask is not zero or its free-pending bit is set.

Counting at the top instead would need 128 counters decremented by up to 32 returns a cycle, which does not fit the top's size, so counting is split this way.

Partition pipeline
------------------

Input FIFO (P0)
   Six entries with ``LANES`` = 4 and eight with fewer lanes (see Flow control). It takes every header that arrives, since the top only stops launching after the round trip. It is the only stall point: P1 to P5 never stall. It pops when P1 is free, that is, when configuration does not own the overlay RAM in that cycle and, with ``LANES`` below 4, the head's last pass is issued.

Overlay RAM (P1, P2)
   One ``fakeram7_64x256`` word per group, laid out as in the interface document. Configuration reads and writes whole words through a 256-bit staging register, since the RAM has no write mask. A configuration access takes the RAM for one cycle and has priority over a new header at the FIFO head, a sequence-only header included, but not over the later passes of a header when ``LANES`` is below 4, so every pass of a header reads the same word. Sequence-only headers do not read the RAM, because the overlay words are undefined after reset. P2 registers the word and checks each port's 64-bit parity. A port whose field fails is handled as a non-member and counted.

Lanes (P3)
   ``LANES`` copies of the rewrite: the address bits at and above the overlay size come from the base, lower bits are kept, and the requester ID is replaced. With four lanes each port has its own lane. With fewer, the members of a header are served in port order over ``ceil(members / LANES)`` passes, each pass reading the RAM again. The FIFO head then needs the member bits before P1, so a flop copy of them (64 groups x 4 bits, written with the overlay word) is kept in that case only. Non-member entries advance, and the active bit is set, on the header's last pass.

Ordering (P4)
   For each port a table of 32 entries, one per ingress port, each a valid bit and a 10-bit sequence. The rule is given in the interface document. The table entry, the comparison and the write back form a loop of one cycle, so that back-to-back copies from one ingress port see each other's update. An accepted copy writes its entry and advances the queue tail in the same cycle.

Queues (P5)
   Per port 64 entries in three ``fakeregfile_64x64`` RAMs side by side, 192 bits. Each RAM word holds 63 bits of the copy and an even parity bit in bit 63: bits 62:0 of the copy in the first RAM, 125:63 in the second, and 143:126 in the third, whose unused bits carry the BIST pattern. The read pointer reads only entries written on an earlier edge. Reads have one cycle of latency into a two-entry output skid, so ``eg_valid`` and ``eg_data`` come from flops and the port sustains one copy per cycle. A read is issued when the skid will have room after this edge's pop, so a read and a pop can share an edge. A queued copy that fails parity on read is counted and still delivered.

Flow control
------------

A partition raises ``bc_hold``, a flop, when it cannot take every header that may still arrive. The round trip R counts the headers that can reach P0 after the ``bc_hold`` flop rises at edge h. The hold is registered at the spine (edge h+1) and in the top (edge h+2), and T2 sees it in the cycle before edge h+3. Headers written into the FIFO at edges h to h+3 were launched before that, so R = 4.

The FIFO's threshold H (``bc_hold`` is raised while it holds H headers or more) and its depth D follow from R and the passes of one header, P = ceil(4 / ``LANES``):

* Overflow. The flop rises at edge h when the FIFO held H headers in the cycle before edge h, and it held H - 1 a cycle earlier, since one header at most is written per edge. Up to R more are written at edges h to h+3 while configuration can own the overlay RAM and nothing pops, so D = H + R.
* Rate with more than one pass. Headers then arrive faster than P1 takes them, so the hold rises and falls all the time, and P1 must not idle while it is low again. The flop falls at edge h when the FIFO held H - 1 headers in the cycle before, the oldest of them with no pass issued, and the first header launched after the fall is written at edge h+4. P1 needs a pass in each of the R + 1 cycles that end at edges h to h+4, so (H - 1) x P >= R + 1, and H = 1 + ceil((R + 1) / P).
* One pass (``LANES`` = 4). Headers leave as fast as they arrive, and the FIFO fills only while configuration owns the RAM, so H = 2 keeps it small.
* Queues: a header not yet counted in a queue can be in P1 to P3 (3), or in the FIFO and in flight together (at most D, since the FIFO threshold bounds them). With D = 6 the pipeline model passes with a threshold of 9 free entries and overflows a queue at 8. ``bc_hold`` is raised while any queue has fewer than D + 3 + R free entries, which leaves R entries of margin.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - passes P
     - FIFO threshold H
     - FIFO depth D
     - queue threshold, free entries
   * - 4
     - 1
     - 2
     - 6
     - 13
   * - 2 and 3
     - 2
     - 4
     - 8
     - 15

* The top's registered copies of ``bc_hold`` reset to 1, so that no header is launched before a partition has left reset and lowered its own hold.
* ``bc_hold`` is also high while the partition is in reset and whenever its BIST state is not idle.

With ``LANES`` = 4 and ``eg_ready`` high, the FIFO holds at most one header and the queues at most a few copies, so neither threshold is reached and the block sustains one header per cycle in and up to 32 copies per cycle out. With ``LANES`` = 2 and three or four members in a partition, P1 issues a pass in every cycle and the block takes one header every two cycles.

Configuration path
------------------

The AHB-Lite slave in the top registers the address and size of each transfer as they come and decodes them in the data phase, so that every AHB input reaches a register with no logic between: a decode ahead of the register gave the address bits short and long paths to one register, which met setup at SS and hold at FF together only within a few ps of the port budget. Top registers answer from the top. For a partition window, the top sends one request on the spine: ``cfg_valid`` (one wire per partition), ``cfg_write``, ``cfg_addr[5:0]`` and ``cfg_wdata[31:0]``, all registered. ``cfg_valid`` is a one-cycle pulse. The partition answers with a one-cycle ``cfg_ack`` and ``cfg_rdata``: one cycle after a register access or after an overlay write's RAM cycle, and one cycle later for an overlay read, whose word passes through the staging register. ``cfg_rdata`` is 0 on the answer to a write. The top keeps one request outstanding and holds ``ahb_hreadyout`` low until the answer. The partition ignores ``cfg_valid`` while in reset.

BIST
----

Each partition has a March C- engine on ``clk`` that tests its 13 RAMs together, one address sequence shared by all (every RAM has 64 words). Its elements are w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0, with all-zero and all-one data, and every read compared one cycle after it is issued. Any mismatch sets the fail flag.

The partition's states are idle, waiting, running and held.

* A ``bist_start`` pulse in idle moves to waiting and raises ``bc_hold``. A ``bist_start`` while a partition is waiting, running or held is ignored by it, though the TAP request is still answered, so a held partition must be resumed before it can run again.
* Waiting moves to running once the partition has been quiescent for 8 consecutive cycles: FIFO, P1 to P5, queues and output skids empty, no outstanding, active or done-pending bit. The 8 cycles exceed the round trip, so every header launched before the hold reached the top has arrived and been counted.
* Running ends after the last element. The queue pointers are reset, ``bist_done`` rises and ``bist_fail`` shows the result. The overlay words are left all zero.
* Held keeps ``bc_hold`` high until PART_CONTROL bit 0 is written. Headers held at T0 to T2 meanwhile are not launched against cleared overlay words.

Egress is blocked while running and held. In waiting, queued copies still drain, since the partition waits for them. ``bist_done`` rises at the end of the first run after reset and stays high until reset. ``bist_fail`` shows the result of the last run. The top starts a run of every partition on a TAP request and shows each partition's ``bist_done`` and ``bist_fail`` in STATUS and in the TAP's BIST_STATUS.

TAP and its crossing
--------------------

The TAP runs on ``tck`` with an asynchronous ``trst_n``, and is outside the scan chains. A BIST request crosses to ``clk`` as a four-phase request and acknowledge through two-flop synchronizers. The fabric side keeps an armed flag, cleared by ``rst_n`` and set when it sees the request low.

* Request high and armed: one ``bist_start`` pulse to every partition, acknowledge raised.
* Request high and not armed: acknowledge raised, no run, aborted flag set.
* Request low: acknowledge lowered, armed set.

A request raised across a ``rst_n`` is therefore answered, and the next request works without ``trst_n``.

A partition's done and fail bits change on one ``clk`` edge, at the end of a run or in reset, and each crosses to ``tck`` through its own two-flop synchronizer. The paths bound their arrivals only to within 1 ns, and a first stage can resolve either way when its input changes in its aperture, so the two synchronizer outputs can differ for one ``tck`` cycle. The TAP therefore keeps a copy of each pair from the previous ``tck`` cycle and takes the pair into BIST_STATUS only when it reads the same in two cycles running. A capture that reads a done bit of 1 then always reads that run's fail bit, and a change reaches BIST_STATUS four ``tck`` edges after the synchronizers' first stages take it.

Scan and clocks
---------------

Every functional flop except the synchronizers' and the TAP's is a muxed scan flop. Each partition has 8 chains, stitched by location after a first placement and balanced. The two partitions of one phase are joined into 8 chains at the top, and the top has 4 chains of its own, 36 in all. Each level has a clock mux wrapper in which ``test_mode`` selects ``scan_clk`` over ``clk``. Clock gates carry a test enable driven by ``scan_en``. No chain ends on a synchronizer's first stage.

The top's tree on ``clk`` reaches the partitions' clock pins and, through the clock mux, the top's own registers. A partition's registers see the clock about 350 ps after its pin at SS and 190 ps at FF (the mean of its view's clock tree paths), so the tree is balanced on register arrivals: after the tree is built, each leaf whose registers arrive early, and each partition whose registers do, gets delay buffers ahead of its driver until all are within 15 ps of a common target. The top's clock gates are ICGx3, since a gated branch behind an ICGx1 arrived about 100 ps late and the tree could not even it out.

The tree builder's tree puts the top's registers at about 970 ps at SS and 570 ps at FF, and the partitions' pins at about 620 ps and 360 ps (run top-12). At 5% OCV, and with no common path to take back at a port, that latency closes the windows of the partitions' outer inputs and of the head's inputs, whose setup at SS and hold at FF sum to 15 to 35 ps. We designed a trunk of our own in its place and measured it on routed layouts:

* A root buffer at the ``clk`` pin, repeaters east along the spine to its middle, a driver between each pair of columns, and a driver on the spine at each column that reaches the column's two ``clk`` pins with equal wires, on M6 and M7 at twice the spacing. The partitions' ``clk`` pins already stand at the middle of their spine edges.
* Each stage costs 40 to 50 ps at SS with a BUFx12f over 100 um of M6 (about 14 fF and 1.3 kOhm with its vias), so the 680 um from the pin to the far columns took 435 to 480 ps in nine stages. Wider wire (0.16 um on M6 and M7, the kit's next width; its extraction reads a wire of twice the minimum width as none at all) and LVT drivers took this to 320 to 345 ps, and the partitions' registers to about 690 ps at SS.
* The trunk's delay is partly wire, which does not scale between corners, while the top's tree and the partition's own are cells. Balanced at SS, the partitions' registers came 60 ps after the top's at FF (0.72 of their SS figure against 0.53), which takes more from a window than the shorter latency gives back.
* With the clock mux moved to the spine's middle, so that the top's registers and the partitions share the first half of the trunk, the corners tracked (within 20 ps), but the top's registers stood at 830 ps at SS, and the outer inputs' windows came out at 5 ps before the ECO stages, against 22 ps for the tree builder's tree.

The flow keeps the tree builder's tree and its balance (run top-12 has the figures of each trial).

The fabric clock and the scan clocks are asynchronous to each other, and ``tck`` to both. The four scan phases are a quarter period (2.5 ns) apart. Paths between different phases therefore have 2.5 ns of hold margin by construction, and only paths within one phase (the top's chain joints across the spine and the top's tree against a partition's tree) are hold-critical at FF.

Resets
------

Each level synchronizes ``rst_n`` itself. Flops use a synchronous reset from the synchronizer, since no ASAP7 scan flop has an asynchronous one. In ``test_mode`` the synchronizer is bypassed. The minimum length of 16 cycles covers the synchronizer (2 edges), the spine registers and the partitions' own synchronizers, with margin. A partition holds ``bc_hold`` high in reset, so the top launches nothing until every partition is out.

Floorplan
---------

The partition is 2:1 at 54% utilization, sized from placed cell area after hold repair. Its long side faces the spine. The north-row copies are placed R0 with the spine to their south, and the south-row copies MX.

* A band along the spine edge, about 33 um high, gives the top a third of the partition's M6 tracks for its broadcast and release buses. The partition keeps an M6 supply pair every 5.4 um through it and puts no other M6 shape there. The band holds standard cells only: the input FIFO, P1 and P2 registers, configuration and slot bits.
* The twelve queue RAMs stand in a row about 10 um in from the outer edge, each port's three under its own egress pins, placed MX and R180 in pairs so that their read pins are at the outer end and their pin edges face a shared channel. The output skids and port buffers sit between them and the edge.
* The overlay RAM stands in the middle of that row, about 5 um in, clear of the band. The lanes and ordering tables of each port sit between it and the port's queue RAMs.
* Broadcast, configuration and ``done`` pins are clustered at the west end of the spine edge, nearest the top's head. Egress and release pins leave from the outer edge.

The top has a head 24 um wide on its west edge (ingress, window match, slot masks, AHB-Lite, TAP, error logic). Its rows leave two rows free along the north and south edges, where the egress pins reach 0.384 um into the die on M5 and would block the rails' via stacks. The partitions stand east of it in two rows of four, with 5 um channels between neighbours and a 10 um spine between the rows that holds T3, the return registers and repeaters. A 4 um band along the north and south edges holds the egress and release port buffers. Partitions route on M1 to M6, the top to M7, and M8 and M9 carry only power.

Power and IR drop
-----------------

The worst functional workload is back-to-back writes to a group with all 32 members, every queue written and read each cycle. The RAMs are taken at the requirement's figures per instance (64x256 at 3.5 mW, 64x64 at 2.0 mW at full rate, 0.2 mW idle), not from their Liberty. These figures rest on abstract models and are estimates.

Drop is checked at 1.25 times the workload's power, so the 3% limit is 2.4% at the workload's power. It is shared: 0.6% inside a partition, from its M6 pins, and 1.8% in the top, from the bumps to the partition pins. Bumps stand on a 50 um array, VDD and VSS alternating, each feeding the M9 straps under it. M8 and M9 form a dense mesh (1.9 um straps, a VDD and a VSS strap every 6 um), and M7 straps over the partitions drop onto their M6 pins. The M7 straps are 0.544 um wide, since the kit allows M7 no wider than 0.64 um, and stand in VDD and VSS pairs 0.3 um apart, about every 10.9 um, at a pitch that puts a pair astride the middle of every partition. The drop analysis draws a partition's current at its middle on each M6 strap, and with VDD and VSS half a pitch apart that point lay up to 5 um of thin M6 from a strap of one net or the other. In shift mode every chain shifts random data at 100 MHz with the RAMs idle.

Timing budgets
--------------

* Top ports: 500 ps input delay on ``in_*`` and ``ahb_*``, 450 ps on ``rel_*`` and ``eg_ready``, 450 ps output delay on ``eg_valid`` and ``eg_data``, 500 ps on ``in_ready``, ``free_*`` and the AHB outputs. Test and interrupt ports get half their clock's period.
* Partition spine ports are registered on both sides and get 500 ps each way, except that the partition's spine outputs are held to 650 ps, with the top's 12 fF of wire as their load: the returns of the far partitions cross some 570 ps of the top's wire to their return registers by the head.
* Outer ports get the top's budget plus 30 ps for the top's port buffer and wire. Their hold is met against an arrival 50 ps ahead of the partition's clock. The top's reference register and a partition's registers are clocked through different branches of a tree of about 0.95 ns, so at 5% OCV an early reference and a late partition clock stand far apart with no common path to take back, and the hold delay must sit inside the partition, on its short paths, where it costs the long ones no setup.
* The split of the outer inputs was checked against both levels' windows on the same paths, setup at SS and hold at FF summed: the partition's is 30 ps (its queue RAM read enables behind ``eg_ready``, +20.3 and +9.3 ps) and the top's 15 to 35 ps from its ports to the partitions' pins (runs partition-09 and top-12). Moving budget between the levels does not widen either window, because the top reads the partition's view, whose arcs carry the partition's own delays and not its budget. With 490 ps on the outer inputs (and 14 ps of routed hold margin) the partition kept +12.1 ps of setup and +13.2 ps of hold, its paths behind ``eg_ready`` came out only 1.8 ps faster, and the top, built again on the new views, read -33 ps of setup into partition 5 (run top-12). The split stays at 480 ps. The outer outputs keep 265 ps of setup inside the partition and about 80 ps at the top, so neither side binds there.
* Uncertainty 30 ps for setup and 8 ps for hold on every clock, 5% OCV, and 10% on the RAMs, which have a typical view only.
* SLVT cells at most 25% of the cells.

Size
----

The requirement plans about 23,000 cells and 13 RAMs per partition and 14,000 cells in the top (about 9,000 of logic and 4,900 port buffers). Cells are counted at the first synthesis at ``LANES`` = 4 and 2, and ``LANES`` is set within 2 to 4 to come nearest 23,000. The measured counts are recorded in the runs and replace these figures where the design stays off them.
