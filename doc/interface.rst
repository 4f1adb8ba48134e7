Interface
=========

donaghadee-mcx is seen from outside through six interfaces on the fabric clock ``clk`` (ingress, slot free, egress, release, AHB-Lite configuration, interrupt), an IEEE 1149.1 TAP on ``tck``, and the scan pins. Every output is driven from a flip-flop and every input is captured by a flip-flop, at the top or inside a partition. All interfaces on ``clk`` sample on the rising edge. A valid/ready transfer takes place on an edge at which both are high; valid, once raised, stays high with its data unchanged until that edge.

This document gives what is seen at the ports and registers. The pipeline, floorplan and clocking that produce it are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - fabric clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - fabric reset, active low, asserted asynchronously
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ingress handshake
   * - ``in_hdr``
     - in
     - 128
     - write header (layout below)
   * - ``in_ptr``
     - in
     - 16
     - payload-buffer pointer; ``in_ptr[6:0]`` is the payload slot
   * - ``free_valid``
     - out
     - 1
     - one-cycle pulse: the slot in ``free_slot`` may be reused
   * - ``free_slot``
     - out
     - 7
     - slot being freed
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 32
     - egress handshake, bit p for egress port p
   * - ``eg_data``
     - out
     - 4608
     - copy for port p in bits 144p+143:144p
   * - ``rel_valid``
     - in
     - 32
     - one-cycle pulse: egress port p returns the slot in its ``rel_slot`` field
   * - ``rel_slot``
     - in
     - 224
     - slot for port p in bits 7p+6:7p
   * - ``ahb_*``
     - in, out
     - 
     - AHB-Lite slave, 32-bit data, 32-bit address
   * - ``irq``
     - out
     - 1
     - level interrupt
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, out
     - 1
     - IEEE 1149.1 TAP, 25 MHz
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan test controls, 0 in functional use
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1
     - scan shift clocks, 100 MHz, four phases
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan chains

Header
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 61:0
     - address[63:2] (DW address)
   * - 77:62
     - requester ID
   * - 87:78
     - tag
   * - 97:88
     - length in DW
   * - 105:98
     - first and last byte enables
   * - 111:106
     - traffic class and attributes
   * - 112
     - poisoned
   * - 117:113
     - ingress port (0 to 31)
   * - 127:118
     - ordering sequence, counted per ingress port modulo 1024

The ingress arbiter sends only posted memory writes on this interface. It numbers every posted write of an ingress port, in or out of the window, with consecutive sequences. ``in_ptr[15:7]`` is carried unchanged into every copy.

Ingress and slot free
---------------------

A header is taken on every edge with ``in_valid`` and ``in_ready`` high. ``in_ready`` is high whenever the ingress register can take a header. With no stall the block takes one header per cycle.

Every header taken leads to exactly one ``free_valid`` pulse for its slot, unless ``rst_n`` is asserted first:

* a header that is dropped (below) frees its slot a few cycles after it is taken;
* any other header frees its slot after every copy that it made has been returned on ``rel_*``, or at once if it made none.

The arbiter must hand out only slots that are free. A header whose slot is still in use (its free has not been sent yet) waits inside the block, and ingress stalls until the slot is freed. Such a header is then handled normally, so a misbehaving arbiter slows ingress and never corrupts the slot accounting.

``free_valid`` pulses at most once per cycle. Several slots can become free in one cycle, so frees wait in a pending set. The order among pending frees is not specified, and every pending free is sent within 128 cycles.

Window match and drop
---------------------

The byte address of a header is ``A = {in_hdr[61:0], 2'b00}``. With the window base ``B``, index position ``n`` and group count ``c`` from the registers below, the header is in the window when

* the window is enabled and ``c`` is not zero,
* ``A >= B``, and
* ``q = (A - B) >> n`` is less than ``c``.

Its group is then ``q[5:0]``. The header is dropped when it is not in the window or its group's bit in ``GROUP_ENABLE`` is clear. A dropped header makes no copy, is counted in ``DROP_COUNT``, and frees its slot. It still advances the ordering tables (see Ordering).

Egress copies
-------------

Egress port p belongs to partition p/4 and is a member of group g when bit 0 of its field in the overlay word of g is set (Overlay words). For each header that is not dropped, every member port receives one copy, unless the copy is refused by the ordering check or the port's overlay field fails parity.

.. list-table::
   :header-rows: 1

   * - copy bits
     - content
   * - 127:0
     - the header, with the address and requester ID rewritten
   * - 143:128
     - ``in_ptr``

The rewritten byte address ``A'`` takes, for every bit b from 2 to 63, ``A'[b] = base[b]`` when ``b >= size`` and ``A'[b] = A[b]`` otherwise, where ``size`` and ``base`` come from the port's overlay field and base register. The requester ID is replaced by the field's one. Every other header bit is copied unchanged.

On one egress port, copies leave in the order in which their headers were taken at ingress. With ``eg_ready`` high and no stall, a header taken at edge 0 is written into each member's queue at edge 9 and its copy is first presented on ``eg_valid`` after edge 11. The queue holds 64 copies, and the block throttles ingress before any queue can overflow, so ``eg_ready`` may stay low for any time.

Ordering
--------

Each egress port keeps, for each ingress port i, an entry holding a valid bit and a sequence. Let s be the header's sequence and d = (s - entry) mod 1024.

* A member copy is accepted when the entry is not valid, or d is from 1 to 511. The entry then becomes s and valid, and the copy is queued. Otherwise the copy is dropped and counted in the partition's ``ORDER_DROPS``.
* For a port that is not a member, or whose field failed parity, or for every port when the header is dropped at the top: when the entry is valid and d is from 257 to 511, the entry becomes s - 256 (mod 1024). Otherwise it is unchanged.
* ``rst_n`` clears every valid bit. BIST leaves the entries unchanged.

Every header reaches every port's table, so no entry falls more than 256 behind its ingress port's latest sequence, and a write that follows any number of writes that skipped a port is still accepted there. Back-to-back copies to one port see each other's update.

Release
-------

The egress link layer of port p returns the slot of each copy once, after it no longer needs the payload, by a one-cycle ``rel_valid[p]`` with the slot in its ``rel_slot`` field. There is no ready: up to 32 returns are taken per cycle. A port holds at most one copy of a slot at a time, because a slot is only reused after it is freed.

A return for a slot of which the port holds no unreturned copy is a stray. It is ignored and counted in the partition's ``STRAY_RELEASES``. A port holds a copy from the edge at which it is written into its queue (edge 9 after its header is taken, with no stall, and one edge later for each further pass when ``LANES`` is below 4), whether or not it has left on ``eg_*``. A return sampled before that edge is a stray, and one sampled at it or later is the copy's return. A link layer returns only copies that it has taken. Returns are ignored while the block is in reset.

Configuration (AHB-Lite)
------------------------

The slave takes single 32-bit transfers (``ahb_hsize`` = 2) at word-aligned addresses. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so bursts work as runs of single transfers. A transfer of another size, or to an address outside the map, gets the two-cycle ERROR response and has no effect. Every transfer inserts at least one wait state. Transfers to a partition's window wait until the partition has answered, which takes a bounded time except for an overlay command during that partition's BIST run, which waits until the run ends and is then carried out on the cleared words.

Top registers. Counters saturate, and a write to a counter clears it. A write that clears a top counter wins over an event in its cycle. An event in the cycle of a write-1-to-clear sets its IRQ_STATUS bit. Unlisted bits of the top and partition registers read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - register
     - access
     - bits
   * - 0x000
     - WINDOW_BASE_LO
     - RW
     - window base byte address [31:0]; bits 1:0 read 0
   * - 0x004
     - WINDOW_BASE_HI
     - RW
     - window base byte address [63:32]
   * - 0x008
     - WINDOW_CFG
     - RW
     - [5:0] index position n, [14:8] group count c (0 to 64), [31] window enable
   * - 0x010
     - GROUP_ENABLE_LO
     - RW
     - enable of groups 31 to 0
   * - 0x014
     - GROUP_ENABLE_HI
     - RW
     - enable of groups 63 to 32
   * - 0x018
     - IRQ_ENABLE
     - RW
     - enable of each IRQ_STATUS bit
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - [0] header dropped, [1] stray done, [2] partition error, [3] TAP BIST start aborted
   * - 0x020
     - DROP_COUNT
     - RO, write clears
     - [15:0] headers dropped at the top
   * - 0x024
     - STRAY_DONE_COUNT
     - RO, write clears
     - [15:0] ``done`` messages for a slot bit already clear (internal fault)
   * - 0x028
     - STATUS
     - RO
     - [7:0] hold seen from partition 0 to 7, [8] ingress waiting on a busy slot, [23:16] BIST done per partition, [31:24] BIST fail per partition
   * - 0x400 + 0x100 p + 4 r
     - partition p register r
     - 
     - partition registers below

``irq`` is high while any IRQ_STATUS bit and its enable are both set. Every register resets to 0 except STAGE0 to STAGE7, so after reset every header is dropped until the window is enabled.

Partition registers (r is the word index):

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - r
     - register
     - access
     - bits
   * - 0 to 7
     - STAGE0 to STAGE7
     - RW
     - overlay staging word, STAGE k holds bits 32k+31:32k
   * - 8
     - OVERLAY_CMD
     - RW
     - [5:0] group, [8] operation: 1 writes the staging word to the group's overlay word, 0 reads the group's overlay word into the staging word
   * - 9
     - PART_STATUS
     - RO
     - [1:0] BIST state (0 idle, 1 waiting, 2 running, 3 done and held), [2] BIST fail, [3] hold
   * - 10
     - PART_CONTROL
     - WO
     - [0] write 1 to resume a held partition; a write in any other state is ignored
   * - 12 to 15
     - BASE_HIGH0 to BASE_HIGH3
     - RW
     - [17:0] overlay base [63:46] of local port 0 to 3
   * - 16
     - ORDER_DROPS
     - RC
     - [15:0] copies refused by the ordering check
   * - 17
     - PARITY_ERRORS
     - RC
     - [15:0] overlay fields and queued copies that failed parity
   * - 18
     - STRAY_RELEASES
     - RC
     - [15:0] returns with no unreturned copy

Counters saturate and are cleared when read. A read that clears a partition counter keeps the events of its cycle for the next read. Other word indices of a partition window read 0 and ignore writes. A write to OVERLAY_CMD completes on the bus after the overlay word has been written or read, so a header taken at ingress after that transfer completes sees the new word.

Overlay words
-------------

Each partition holds one 256-bit overlay word per group. Local port k (egress port 4p+k) has bits 64k+63:64k.

.. list-table::
   :header-rows: 1

   * - field bits
     - content
   * - 0
     - member
   * - 6:1
     - size, log2 of the overlay size in bytes (6 to 63)
   * - 22:7
     - replacement requester ID
   * - 62:23
     - overlay base [45:6]
   * - 63
     - parity, set so that the 64 bits hold an even number of ones

The base is ``{BASE_HIGH k [17:0], field[62:23], 6'b0}``, so every overlay of one port shares address bits 63:46, and an overlay is at least 64 bytes. A size below 6 is taken as written, with base bits 5:0 zero.

Interrupt and errors
--------------------

A partition error (ordering drop, parity error or stray release in any partition) sets IRQ_STATUS bit 2. The partition's own counters tell which.

BIST and TAP
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. After Test-Logic-Reset, IDCODE is selected.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1DC01001
   * - BIST_START
     - 1000
     - 1 bit; Update-DR with 1 requests a BIST run of every partition
   * - BIST_STATUS
     - 1001
     - 18 bits: [7:0] done per partition, [15:8] fail per partition, [16] request busy, [17] last request aborted
   * - BYPASS
     - 1111, and every other code
     - 1 bit

A BIST request crosses to ``clk`` by a request and acknowledge. If the fabric side sees the request while it has not yet seen it low since ``rst_n``, it acknowledges without starting a run and reports the request as aborted. A request made while the previous one is busy is ignored.

When a run is requested, each partition stops taking headers (the block stalls ingress), waits until it holds no header, copy or unreturned slot and has stayed so for 8 cycles, and then tests its 13 RAMs with March C- at speed. During the run and afterwards, the partition still stalls ingress, and its egress ports show no copy. A run leaves every overlay word cleared (no members) and every queue empty. The partition stays held until PART_CONTROL bit 0 is written, so software rewrites the overlay words first. A ``bist_start`` while a partition is waiting, running or held is ignored by it, though the TAP request is still answered, so a held partition must be resumed before it can run again. A partition that holds copies whose egress ports are stalled waits until they drain and are returned, and reports waiting until then.

Scan
----

With ``test_mode`` high, every scanned flop is clocked by its phase's ``scan_clk``, and the reset synchronizers pass ``rst_n`` straight through. With ``scan_en`` high the chains shift on the rising edge. The chains are given in the chain description delivered with the layout. Chains 0 to 3 are the top's own, on ``scan_clk0``. Chains 4+8j to 11+8j run through partition j and then partition j+4, on ``scan_clk`` j. The TAP and the synchronizers' first stages are outside the chains.

Resets
------

``rst_n`` resets the block except the TAP. It must stay asserted for at least 16 ``clk`` cycles. It is a system reset: the ingress arbiter's slot pool, the egress link layers and the AHB-Lite master, whose HRESETn it is, must be reset by it too, and it must stay asserted until no return for a copy sent before it can still arrive. After ``rst_n`` every slot is free, every queue and ordering entry is empty, and the overlay words and BASE_HIGH registers keep no defined content (BASE_HIGH resets to 0, and the overlay words and STAGE0 to STAGE7 are not reset, so software writes them again).

From the first ``clk`` edge after ``rst_n`` is asserted, and for the cycles that the reset synchronizers need after it rises, no port takes a transfer; a transfer on that first edge is discarded with everything in flight. In those cycles ``in_ready``, ``eg_valid``, ``free_valid`` and ``ahb_hreadyout`` are low, and ``rel_*`` is ignored. ``in_ready`` and ``ahb_hreadyout`` rise within 8 cycles of the rise of ``rst_n``.

``trst_n`` resets the TAP and its side of the BIST request, asynchronously. It must be asserted for at least one ``tck`` period. A ``trst_n`` during a BIST request starts at most one run. ``rst_n`` during a run stops it, and the overlay words must then be written again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - overlay write against a header of the same group in flight
     - The header sees either the old or the new word, whole. A header taken after the OVERLAY_CMD write completes sees the new word.
   * - window, group enable or BASE_HIGH write against headers in flight
     - A header taken after the write completes is judged by the new value. Earlier headers may be judged by either. Each register is read at its own stage (window T1, group enable T2, overlay word P1, BASE_HIGH P3), so a header taken around several writes can see a newer value of one register with an older value of another, whatever their order on the bus.
   * - return against the queuing of a copy of the same slot and port
     - A return sampled before the edge at which the copy is written into its queue is a stray, and the copy counts as unreturned. A return sampled at that edge or later is the copy's return.
   * - returns of one slot from several ports in one cycle
     - Each clears its own port's copy; the slot is freed once all are back.
   * - header whose slot is still in use
     - It waits, and ingress stalls, until the slot's free has been sent.
   * - two headers whose slots free in the same cycle
     - Both frees are sent, one per cycle, in an unspecified order.
   * - BIST request against traffic
     - Headers taken before the run begins are delivered and their slots freed. No header is lost or freed without its copies.
   * - TAP request against ``rst_n``
     - The request is answered and reported aborted, with no run, and the next request works.
   * - ``rst_n`` against traffic
     - Everything in flight is discarded and every slot becomes free.
