Models
======

The slot accounting and the ordering tables are the parts of donaghadee-mcx that can lose a write or free a payload early, so we check them with two Murphi models before relying on the RTL. ``model/mcx_protocol.m`` follows whole messages between the arbiter, the top, the partitions and the link layers. ``model/mcx_pipeline.m`` follows one partition and the top's launch cycle by cycle, with the tables that P4 reads and writes. Both are checked with rumur (Debian package ``rumur``). Its C output is compiled with ``-O2 -mcx16`` and run on 4 threads.

Fields that carry nothing (a FIFO entry past the count, the slot of a sequence-only header, the sequence of an invalid table entry, a skid entry that is empty) are set undefined, so that idle states which differ only in stale contents are one state. History counters are kept out of the state for the same reason. Resets and stray returns may happen any number of times, since a reset returns to the start state and a stray changes nothing in a correct design.

Message model
-------------

The message model has the ingress arbiter, the top (T0 to T2 as one queue, the slot masks and the free-pending vector), the partitions (input FIFO, ordering tables, queues, outstanding and active bits, done-pending vector) and one link layer per egress port. Every transfer is a rule of its own, so messages interleave in any order. A message that the receiving state does not expect fails an assertion, for example a return with no outstanding bit, a ``done`` for a clear mask bit, a second free of one slot or a launch over a busy mask.

Sequences are held relative to each ingress port's next sequence, so the state does not count writes. The modulus is cut from 1024 to 8, which keeps the accept window (1 to 3) and the advance (d from 3 up to 3 moves the entry to s - 2) in the same proportion.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
     - reason for the size
   * - ingress ports
     - 2 (scalarset)
     - 32
     - two ports' entries share a table, and one port's writes can pass the other's
   * - partitions
     - 2
     - 8
     - a slot mask with two bits, and a partition with no member of a group
   * - egress ports
     - 3 (2 in partition 0, 1 in partition 1)
     - 32
     - returns of one slot from two ports of one partition, and from two partitions
   * - payload slots
     - 3 (scalarset), 2 in the ordering runs
     - 128
     - two frees due together while a third slot is handed out
   * - groups
     - every port, port 1 only, dropped
     - 64
     - a copy to every partition, a header with no member in partition 1, a sequence-only header
   * - T0 to T2, FIFO, queue, link layer
     - 1, 2, 2, 2 entries
     - 3, 6, 64, any
     - two headers in flight per partition and two copies per port

Flow control is taken as a level here: a partition holds while its FIFO is full or a queue cannot take every header in the FIFO. The pipeline model checks the real thresholds.

Properties:

* Ownership: no slot is freed while a copy is queued or unreturned, its header is in a FIFO, or a partition still holds it (outstanding, active or done-pending). No slot is freed twice or marked free-pending twice, and ``done`` is raised once per partition and slot.
* Data: a copy that leaves, or is released, carries the payload of its own write, that is, its slot was not handed out again in between.
* Order: a write sent in order is never refused, and a sequence that the arbiter sends twice is queued at most once per port.
* The invariant that each outstanding bit is set exactly while its copy is queued or held by the link layer.
* Deadlock: from every state, a state can be reached in which every slot is free and every queue and link layer is empty (``liveness``), and rumur's own deadlock check.

The model can also let the arbiter send one sequence twice (``ARBITER_REPEATS``) or hand out one busy slot again on a dropped header (``ARBITER_REUSES_BUSY``), and it applies ``rst_n`` in any state.

Pipeline model
--------------

The pipeline model is one partition and the part of the top that it talks to. One rule is one clock edge, and every register moves at once.

* Top: T2 with its slot-busy check and launch, T3, the spine and top copies of ``bc_hold``, this partition's bit of the slot mask and the free-pending bit. T0 and T1 are left out, and the arbiter writes T2 directly whenever it is empty or launching.
* P0: the FIFO (six entries, or eight in the runs with two passes), written from T3 and popped when P1 is free. A configuration access can take the overlay RAM from a new header at the FIFO head in any edge, but never between the passes of one header.
* P1 to P3: one register each, carrying the header and the ports served by the pass. With ``LANES`` below the port count, members are served in port order over several passes, and non-member entries advance and the active bit is set on the last pass.
* P4: the ordering check and tail update, read and written in one edge.
* P5 and the read side: an entry becomes readable one edge after its tail update (the RAM write). A read is issued when the skid pair will have room after this edge's pop, so a port sustains one copy per cycle. The skid pair feeds the link layer on ``eg_ready``.
* Slot: one tracked slot, with the outstanding bit of each port, the active and done-pending bits, ``done`` to the top, the mask bit and the free. Headers of other slots still flow through every stage.
* ``bc_hold``: a flop, set while the FIFO holds 2 or more headers, while a queue has fewer than 13 free entries, or while BIST is not idle.
* BIST: idle, waiting (8 quiescent edges), running (cut to 2 edges) and held, with egress blocked while running and held, queues emptied and the overlay words cleared at the end.

The inputs in each edge are at most one new header (sequence-only, or one of the four member sets, with or without the tracked slot), or a BIST start or resume, together with at most one event: a configuration access, a change of one port's ``eg_ready``, the return of the tracked copy by its port, or a stray return.

The partition sees one ingress port, because entries of different ingress ports never meet in the P4 loop. A second table, updated one header at a time, is the reference for the ordering check.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
     - reason for the size
   * - egress ports
     - 2
     - 4
     - copies of one header to two ports, and a ``done`` that waits for both
   * - ``LANES``
     - 2, and 1 in the runs named ``passes``
     - 4 (2 to 4 allowed)
     - one lane per port, and two passes per header as with 2 lanes and 4 ports
   * - FIFO, thresholds, round trip
     - 6 entries, hold at 2, R = 4; with two passes 8 entries, hold at 4, queue hold below 15 free
     - the same at ``LANES`` = 4, and the figures of two passes below it
     - the thresholds are what the model checks
   * - queue
     - 15 entries, hold below 13 free
     - 64, hold below 13 free
     - the hold acts on free entries only, and 15 leaves two entries below the threshold
   * - sequence modulus
     - 8
     - 1024
     - as in the message model
   * - slots
     - 1 tracked
     - 128
     - the other slots only delay the tracked one

The model sets the outstanding and active bits in the P4 edge and judges a return in the edge that it arrives. The specification sets them at P5 and judges a return one edge after it is registered. Both are moved by one edge, so a return still meets the set of the same port and slot in the same edge, and loses to it.

Properties:

* Thresholds: the FIFO never overflows, and no queue is written when full.
* Order: every member copy that the reference table accepts is accepted (this catches a missing update between back-to-back copies), and no write sent in order is refused.
* RAM timing: the read side never reads an entry in the edge of its RAM write.
* Ownership: ``done`` is sent only when no copy of the tracked slot is queued, in the skid pair or held by its link layer, and the slot is freed only when it is nowhere in T3 to P5 either. A ``done`` for a clear mask bit, a return with no outstanding bit, a second copy of the slot on one port and a second active bit all fail.
* Passes: no configuration access comes between the passes of one header, so every pass reads the same overlay word.
* BIST: no header reaches the FIFO while BIST runs or in the edge that it starts, none reads an overlay word cleared by the run, and the partition is quiescent whenever BIST runs (an invariant written out field by field).
* Deadlock: from every state, a state out of BIST waiting can be reached (``liveness``).

All features together do not finish in five minutes (32 million states after 300 s). Each run therefore turns some off:

.. list-table::
   :header-rows: 1

   * - cut
     - on
     - left out
   * - flow
     - thresholds, configuration stalls, ``eg_ready`` changes
     - sequences, slot, BIST and strays. Every header is a member of both ports
   * - order
     - sequences and tables, member sets, sequence-only headers, configuration stalls
     - slot, BIST, strays and egress stalls. At most 4 headers in T2 to P3
   * - slots
     - the tracked slot, strays, member sets
     - sequences, BIST and egress stalls. At most 3 headers in T2 to P3
   * - slots, stalled
     - the tracked slot, strays, egress stalls
     - sequences and BIST. Headers of other slots make no copy
   * - bist
     - BIST with the tracked slot and egress stalls
     - sequences. Headers of other slots make no copy, at most 3 headers in T2 to P3, a run of 2 edges

What the models leave out
-------------------------

* Resets in the pipeline model. The message model applies ``rst_n`` to the whole block at once, and neither model lets the top and the partitions leave reset on different edges.
* Overlay contents, the address rewrite and parity. A field that fails parity acts as a non-member, which the member sets already cover for ``LANES`` = 4.
* The configuration path, the AHB-Lite slave, the TAP and its crossing.
* The window match. A dropped header is chosen freely.
* The rotating pointers of the done-pending and free-pending vectors, and so the bound of 128 cycles on a free. The models send ``done`` and frees in any order.
* In the pipeline model, more than one event per edge (two returns in one edge, for example), and more than one partition's hold.
* A link layer that returns a copy before it has received it. A stray return is tried only for a copy that the port does not hold, because an early return of a queued copy cannot be told from a real one.

Runs
----

``make model`` runs ``model/run.sh``, which sets the constants of each run in a copy of the model under ``build/model``, builds the verifier and runs it with a limit of 300 s. A run passes when the model is free of errors, or, for a seeded bug, when the verifier stops on the named property. The figures below are from ``make model`` on 4 threads, those of the two runs with two passes and the FIFO figures of ``LANES`` below 4 from ``model/run.sh pipeline_flow_passes pipeline_fifo_threshold_passes``.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - result
     - states
     - time (s)
   * - ``protocol_slots``
     - message
     - no error
     - 48,779
     - 5
   * - ``protocol_order``
     - message
     - no error
     - 422,999
     - 13
   * - ``protocol_repeat``
     - message
     - no error
     - 1,644,816
     - 51
   * - ``protocol_busy_slot``
     - message
     - no error
     - 181,991
     - 15
   * - ``protocol_no_valid_bit``
     - message
     - fails: ordering drop of a write sent in order
     - 13
     - 0
   * - ``protocol_no_sequence_only``
     - message
     - fails: ordering drop of a write sent in order
     - 6,258
     - 0
   * - ``protocol_no_advance``
     - message
     - fails: ordering drop of a write sent in order
     - 35,739
     - 0
   * - ``protocol_no_order_check``
     - message
     - fails: a port queues two copies of one write
     - 1,392
     - 0
   * - ``protocol_release_count``
     - message
     - fails: done sent with a copy not yet returned
     - 86
     - 0
   * - ``protocol_release_count_data``
     - message
     - fails: another write's payload
     - 196,188
     - 2
   * - ``protocol_drop_before_busy``
     - message
     - fails: slot freed with
     - 47
     - 0
   * - ``protocol_drop_before_busy_twice``
     - message
     - fails: free pending twice
     - 6,839
     - 0
   * - ``protocol_link_keeps_copy``
     - message
     - fails: done sent with a copy not yet returned
     - 3,823
     - 0
   * - ``protocol_no_hold``
     - message
     - fails: broadcast into a full FIFO
     - 56
     - 0
   * - ``protocol_no_empty_done``
     - message
     - fails: every slot can be freed
     - 59,713
     - 8
   * - ``pipeline_flow``
     - pipeline
     - no error
     - 392,948
     - 9
   * - ``pipeline_flow_passes``
     - pipeline
     - no error
     - 320,176
     - 8
   * - ``pipeline_order``
     - pipeline
     - no error
     - 4,504,511
     - 77
   * - ``pipeline_order_passes``
     - pipeline
     - no error
     - 3,308,032
     - 50
   * - ``pipeline_slots``
     - pipeline
     - no error
     - 1,323,575
     - 24
   * - ``pipeline_slots_stalled``
     - pipeline
     - no error
     - 1,209,032
     - 30
   * - ``pipeline_bist``
     - pipeline
     - no error
     - 136,864
     - 17
   * - ``pipeline_fifo_threshold``
     - pipeline
     - fails: FIFO overflow
     - 25,618
     - 0
   * - ``pipeline_fifo_threshold_passes``
     - pipeline
     - fails: FIFO overflow
     - 22,120
     - 1
   * - ``pipeline_no_queue_threshold``
     - pipeline
     - fails: queue overflow
     - 1,577,474
     - 30
   * - ``pipeline_read_unwritten``
     - pipeline
     - fails: queue read before its RAM write
     - 490
     - 0
   * - ``pipeline_stale_table_read``
     - pipeline
     - fails: back-to-back copies miss the table update
     - 148,750
     - 0
   * - ``pipeline_no_advance``
     - pipeline
     - fails: ordering drop of a write sent in order
     - 3,780,802
     - 52
   * - ``pipeline_config_splits_passes``
     - pipeline
     - fails: configuration access between the passes of one header
     - 361
     - 0
   * - ``pipeline_release_before_set``
     - pipeline
     - fails: done sent with a copy not yet returned
     - 12,092
     - 0
   * - ``pipeline_release_wrong_port``
     - pipeline
     - fails: release without an outstanding bit
     - 744,214
     - 8
   * - ``pipeline_done_twice``
     - pipeline
     - fails: done for a clear mask bit
     - 16,446
     - 0
   * - ``pipeline_bist_short_wait``
     - pipeline
     - fails: header arrives as BIST starts
     - 212
     - 0
   * - ``pipeline_no_bist_held``
     - pipeline
     - fails: header reads an overlay word cleared by BIST
     - 132,959
     - 3
   * - ``pipeline_bist_ignores_slots``
     - pipeline
     - fails: BIST runs on a quiescent partition
     - 77,389
     - 1
   * - ``pipeline_egress_blocked_in_wait``
     - pipeline
     - fails: a BIST request is served
     - 135,776
     - 31

The whole set takes about 11 minutes. The state counts of the seeded-bug runs change from run to run, because the four threads reach the failing state in a different order.

Seeded bugs
-----------

Each seeded bug removes one rule of the design. Each check is seen to fail on at least one of them, apart from those listed at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - rule removed
     - counterexample
   * - ``protocol_no_valid_bit``
     - table entries reset valid at sequence 0
     - the first write of an ingress port after reset is refused
   * - ``protocol_no_sequence_only``
     - dropped headers are not broadcast
     - after writes that skipped a port's partition, the next write is refused
   * - ``protocol_no_advance``
     - non-member entries do not advance
     - as above, with writes to a group without the port
   * - ``protocol_no_order_check``
     - every member copy is accepted
     - a repeated sequence queues a second copy of one write
   * - ``protocol_release_count``
     - a per-partition counter of returns replaces the outstanding bits
     - a stray return before the copy is queued cancels its count, and ``done`` leaves with the copy queued
   * - ``protocol_release_count_data``
     - the same, with the ownership checks off
     - the slot is freed and reused, and the queued copy leaves with the new write's payload
   * - ``protocol_drop_before_busy``
     - a dropped header skips the slot-busy check
     - a reused busy slot is freed while its copies are out
   * - ``protocol_drop_before_busy_twice``
     - the same, with the ownership checks off
     - the slot is marked free-pending twice
   * - ``protocol_link_keeps_copy``
     - a link layer keeps a copy over ``rst_n`` and returns it after
     - the late return clears the bit of a copy of the slot's next write
   * - ``protocol_no_hold``
     - partitions never hold
     - a broadcast finds a FIFO full
   * - ``protocol_no_empty_done``
     - a partition with no member sends no ``done``
     - the slot mask never clears and the slot is never freed
   * - ``pipeline_fifo_threshold``
     - FIFO hold at 3 instead of 2
     - configuration stalls hold the FIFO head while four headers arrive after the hold rises
   * - ``pipeline_fifo_threshold_passes``
     - with two passes, FIFO hold at 5 instead of 4 in 8 entries
     - the same, with the head's passes held by configuration
   * - ``pipeline_no_queue_threshold``
     - no queue hold
     - with ``eg_ready`` low the queue fills from the FIFO
   * - ``pipeline_read_unwritten``
     - the read side counts the entry being written
     - a copy is read in the edge of its RAM write
   * - ``pipeline_stale_table_read``
     - the table is read at P3, without the update of the copy at P4
     - the second of two back-to-back copies is judged against the entry before the first
   * - ``pipeline_no_advance``
     - non-member entries do not advance
     - a copy to one port, three headers without it, then a copy to it, which is refused (d = 4)
   * - ``pipeline_config_splits_passes``
     - a configuration access may come between passes (``LANES`` = 1)
     - the second pass of a header could read another overlay word
   * - ``pipeline_release_before_set``
     - a return in the edge of the set clears the bit
     - the bit is clear with the copy queued, and ``done`` leaves
   * - ``pipeline_release_wrong_port``
     - a return clears the next port's bit
     - the other port's own return then finds its bit clear
   * - ``pipeline_done_twice``
     - ``done`` leaves the active bit set
     - a second ``done`` finds the mask bit clear
   * - ``pipeline_bist_short_wait``
     - BIST starts after 1 quiescent edge instead of 8
     - a header launched before the hold reached the top arrives as the run starts
   * - ``pipeline_no_bist_held``
     - the run ends in idle, not held
     - a held header is launched against the cleared overlay words
   * - ``pipeline_bist_ignores_slots``
     - quiescence ignores the outstanding, active and done-pending bits
     - BIST runs while a link layer holds an unreturned copy
   * - ``pipeline_egress_blocked_in_wait``
     - egress is blocked while waiting
     - queued copies never drain, so BIST never starts

Removing the outstanding bit from the quiescence condition alone does not fail, because the active bit of the same slot stays set until every bit is clear.

Some checks are backstops behind an earlier one, and no seeded bug reaches them:

* message model: ``done raised twice``, ``enqueue into a full queue``, ``second copy of a slot on one port``, ``slot active twice``, ``done for a clear mask bit``, ``slot freed twice``, ``link layer holds two copies of a slot``, ``release without an outstanding bit``, ``stray release meets a set bit`` and the outstanding-bit invariant.
* pipeline model: ``second copy of a slot on one port``, ``slot active twice``, ``link layer holds two copies of a slot`` and ``slot freed with a copy queued or unreturned``.

Findings
--------

No run finds a counterexample on the design as specified.

* The queue threshold of 13 free entries is safe with margin. With the FIFO, its threshold and R as specified, the flow cut passes with a threshold as low as 9 free entries and overflows at 8. The FIFO threshold of 2 is exact, and 3 overflows.
* A port sustains one copy per cycle only if a queue read is issued when the skid pair will have room after the pop in the same edge. A read issued only when the skid pair and the read in flight hold fewer than two copies gives two copies in three cycles.

Testbench coverage
------------------

The seeded bugs stand for faults that the RTL could have. The testbench test that exercises each case is:

.. list-table::
   :header-rows: 1

   * - case
     - test
   * - first write after reset, writes that skipped a port, advance of non-member entries
     - ``+test=ordering``
   * - back-to-back copies from one ingress port to one port
     - ``+test=workload``, ``+test=ordering``
   * - stray and repeated returns, returns against the enqueue, returns of one slot from several ports
     - ``+test=slots``
   * - busy slots handed out again, dropped headers on busy slots
     - ``+test=slots``
   * - FIFO and queue thresholds under egress stalls and configuration traffic
     - ``+test=mixed +seed=2 +stress``, ``+test=config``
   * - one copy per cycle per port, and a read in the edge after the RAM write
     - ``+test=workload``
   * - partitions with no member, slot masks clearing
     - ``+test=mixed +seed=1``, ``+test=slots``
   * - BIST against traffic, held copies, resume
     - ``+test=bist``
   * - returns of copies sent before ``rst_n``
     - ``+test=resets``
   * - BIST failure report, parity errors on overlay and queue reads
     - ``+test=faults`` (RAM faults, below)

RAM faults
----------

No RAM model returns a wrong bit by itself, so the BIST failure report and the parity checks on RAM reads are reached only through injected faults. The RAM simulation models in ``rtl/models/`` read up to four plusargs ``+ram_faultN=SCOPE:BIT:KIND[:UNTIL_NS]``, for N from 0 to 3. The RAM that a plusarg names returns one bit of every read word stuck or inverted, until the given time. The bench touches nothing inside the design. It reads the same plusargs and predicts what each fault does to copies, counters, status registers and BIST results.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - SCOPE
     - ``u_partitionP.u_overlay_ram`` for the overlay RAM of partition P, ``u_partitionP.gen_port[K].u_ramB`` for queue RAM B (0 to 2) of local port K
   * - BIT
     - bit of the RAM word, 0 to 255 in the overlay RAM and 0 to 63 in a queue RAM
   * - KIND
     - ``0`` or ``1`` for a bit stuck at that value, ``flip`` for an inverted bit
   * - UNTIL_NS
     - simulation time at which the fault ends, or the end of the run if left out

The names of SCOPE are found in the RAM's instance path in their order, each as part of a name. A whole path would miss the RAM in a flattened netlist, where synthesis adds prefixes (``u_gen_port[1].u_queue.u_ram2.u_macro``), and the gate-level runs of sign-off use the same plusargs.

The run ``+test=faults`` has three phases:

* Traffic. Every partition gets two groups with all ports as members. In group 1 each overlay fault's bit is written at the value that the fault changes, and the port's field then fails parity. In group 2 it is written at the stuck value. The faulty overlay words are read back through the staging registers, 32 headers are sent, and every copy, ``PARITY_ERRORS`` of each partition and IRQ_STATUS bit 2 are checked.
* BIST. One run starts at the end of each fault window, or one run after the traffic if no window ends. A partition with an active fault must fail and every other partition must pass, in BIST_STATUS, STATUS and PART_STATUS. A failed run raises no interrupt, the cleared overlay words read back through the faults, and the fail bits stay after the resume.
* Traffic again after the last run.

The predictions assume the same active faults for a whole phase. A window that ends inside a phase therefore fails the run.

The run in the design files has the three faults below. Its traffic phase ends before edge 2,500, and a BIST run with its checks takes about 3,900 cycles, so the two windows end at 3,000 ns and 7,500 ns. The whole run takes 13,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - plusarg
     - fault
     - outcome
   * - ``ram_fault0=u_partition0.u_overlay_ram:141:0:7500``
     - partition 0, overlay bit 141 (port 2, requester ID bit 6) stuck at 0
     - The field of port 2 in group 1 fails parity on every header and is skipped and counted. Partition 0 fails the first BIST run and passes the second.
   * - ``ram_fault1=u_partition0.gen_port[1].u_ram2:60:1:3000``
     - partition 0, queue RAM 2 of port 1, bit 60 stuck at 1
     - Bit 60 holds only the BIST pattern. Every copy at port 1 is counted and delivered unchanged. The fault ends before the first BIST run.
   * - ``ram_fault2=u_partition5.gen_port[2].u_ram0:17:flip``
     - partition 5, queue RAM 0 of port 2 (egress port 22), bit 17 inverted
     - Every copy at port 22 is counted and delivered with copy bit 17 (address bit 19) inverted. Partition 5 fails both BIST runs.

Partition 0's first BIST run sees only a bit stuck at 0. Such a fault shows in the r1 reads of elements 2 and 4 and not in the last element. The run then fails only if the all-ones compare works and the fail flag holds the mismatch to the end of the run. A bit read as 1 would also fail the last r0 compare and hide both.

