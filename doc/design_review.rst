Design review
=============

DR1 to DR10 come from the design review of the plan, made before any design work from the requirements and the plan alone. It looked for three kinds of failure (ordinary operation, limits and mode changes, budgets), worked concrete cases through the plan and reports only faults that a case showed. A second review of the plan added R1 to R4. The specification's own review, made while it was written, added S1 to S5, and the pipeline model added M1. F1 and F2 were found after the RTL freeze and were fixed in the RTL and the specification. Every fault below was fixed in the specification before the RTL was written, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Ingress 3 sends 600 writes outside the window, which were never broadcast, then one with sequence 601 to a group with port 9. Port 9's entry is still 0, so 601 is outside the 1 to 511 window and is dropped until the sequence wraps. After reset, entries at 0 also refuse a first write with sequence 0.
     - high
     - Every header is broadcast, dropped ones as sequence-only. Non-member entries advance so that none falls more than 256 behind. A valid bit per entry, cleared by reset, accepts the first copy.
     - bench ``test=ordering`` (both 600-write cases, first write of each ingress after reset and after a reset in traffic)
   * - DR2
     - A return for a copy sent before ``rst_n`` arrives after it. A 3-bit count wraps from 0 to 7, and the next header on that slot with one member is freed while its copy is queued.
     - high
     - One outstanding bit per port and slot instead of a count. A return with its bit clear is a stray, dropped and counted. Returns are ignored in reset, and a ``done`` for a clear mask bit is ignored and counted.
     - bench ``test=slots`` (stray and repeated returns with the free checker) and ``test=resets`` (returns from link layers held across ``rst_n``)
   * - DR3
     - BIST started by the TAP with 20 copies queued behind a stalled port. March C- overwrites them, the pointers still show 20 entries, background data leaves, and 20 slots are never freed.
     - high
     - BIST begins only when the partition is quiescent, reports waiting until then, blocks egress, and resets the pointers after the run. The specification states that BIST leaves the overlay cleared.
     - bench ``test=bist`` (port 5 stalled with copies queued, TAP-started run, overlay read back cleared)
   * - DR4
     - The partition's M6-free band along the spine, fed over M5 alone, drops 1.9% at the band's 5.5 mW, against the partition's share of 0.6%.
     - high
     - The partition keeps an M6 supply pair every 5.4 um through the band, and the top routes between them. The band grows to about 33 um so the top keeps 445 tracks.
     - partition grid check in CI (straps cross the band) and the partition's IR drop at sign-off
   * - DR5
     - Two slots come free in one cycle (a drop and the last ``done`` of another slot) with one free port. One free is lost, and after 128 losses ingress stops.
     - medium
     - A 128-bit free-pending vector in the top sends one free per cycle by a rotating pointer, and a slot stays busy until its free is sent.
     - bench ``test=slots`` (one header per cycle, mixed drops, more than 128 collisions, every slot freed once)
   * - DR6
     - A header reuses slot 5, still outstanding, with an out-of-window address. Dropped at T1, it frees slot 5 at once, so the earlier write's copies leave with another payload and slot 5 is freed twice.
     - medium
     - The slot-busy check comes before any drop, and drops are made at T2.
     - bench ``test=slots`` (busy slots reissued on out-of-window headers, with the free checker)
   * - DR7
     - With ``LANES`` = 2 and all four ports of a partition members of a lone header, the last copies are written at edge 10, and at edge 11 with a second spine register. The member count was known only at P2, after the FIFO had popped the next header.
     - medium
     - With ``LANES`` below 4 a flop copy of the member bits is read at the FIFO head, and a second spine register is allowed only at ``LANES`` = 4.
     - bench ``test=ordering`` (edges from handshake to ``eg_valid`` at ``LANES`` = 4), and the partition's unit test at ``LANES`` = 2
   * - DR8
     - T2's work and the wire to a mid-spine T3 took 0.89 to 1.09 ns at SS.
     - medium
     - Group extraction moves to T1, and T3 sits at the centre of the partitions' broadcast pins, so the longest run is about 265 um.
     - the top's placed timing report at SS (T2 to T3 and the T2 stall paths)
   * - DR9
     - An R0 queue RAM 6 um in put its read data at its spine end and crowded 1,160 skid flops, 580 muxes and 616 port buffers into a 6 um strip.
     - medium
     - Queue RAMs are placed MX and R180 about 10 um in, the overlay RAM about 5 um in, and the P1 and P2 registers move into the band.
     - CI floorplan check (RAM orientation and inset), density and global-route overflow of the partition
   * - DR10
     - Fewer lanes do not cut cells (two lanes less, but a 4:1 select per lane and a 2:1 select per port), so a low first count would push ``LANES`` down and cost throughput. The top's estimate left out 4,928 port buffers.
     - medium
     - Cells are counted at ``LANES`` = 4 and 2, and 4 is expected. The top is planned at about 14,000 cells with its port buffers, and the outline is sized from placed cell area after hold repair.
     - first synthesis at ``LANES`` = 4 and 2 in the runs, and the bench's ``test=workload``
   * - R1
     - An overlay of 4 KB at 0x8000_0000_0000_1000 needs base bits 63:12, but a port's 64-bit field has room for only 40 base bits. Which bits are stored was not stated, so the copy could go to the wrong memory with good parity.
     - high
     - The field stores base bits 45:6, and a BASE_HIGH register per port holds bits 63:46, shared by every overlay of that port. Overlays are at least 64 bytes.
     - bench ``test=ordering`` (the 4 KB overlay at 0x8000_0000_0000_1000 on port 20)
   * - R2
     - A link layer still holds a copy of slot 5 when ``rst_n`` is pulsed. The arbiter reissues slot 5, and the old return then clears the new copy's bit, so slot 5 is freed while its copy is queued.
     - high
     - ``rst_n`` is a system reset: the arbiter's slot pool and the link layers are reset by it too, and it stays asserted until no earlier return can arrive. The interface states this as an integration rule.
     - bench ``test=resets`` and ``test=bist`` (link-layer models reset with ``rst_n``, returns of earlier copies after it)
   * - R3
     - BIST starts while headers launched before the hold reached the top are still on their way. They read cleared overlay words, make no copies, and their slots are freed. Headers held at T0 to T2 meet the same fate when the hold drops at the end of the run.
     - high
     - A run begins only after the partition has been quiescent with its hold high for 8 cycles, more than the round trip. The partition stays held after the run until software writes PART_CONTROL.
     - bench ``test=bist`` (a request in full-rate traffic, whose headers wait at T0 to T2 through the run and make their copies after the resume); unit test ``bist_round_trip_tb`` (a request with every partition quiet and one header on its way, offered one edge later on each try: the last header that the top launches before the hold reaches it makes its copies before the run, the next waits at T0 to T2 and makes them after the resume)
   * - R4
     - The TAP holds its request until acknowledged. A ``rst_n`` before the acknowledge leaves the fabric unarmed with the request high, and neither side moves until ``trst_n``.
     - medium
     - The fabric acknowledges a request that it sees while unarmed, without a run, and reports it aborted.
     - bench ``test=crossing`` (``rst_n`` 0 to 240 cycles after Update-DR, then a request that must work)
   * - S1
     - The plan drops headers that are not posted memory writes, but the header has no type field.
     - low
     - The interface states that the arbiter sends only posted memory writes.
     - none needed
   * - S2
     - The eight partitions are identical hardened copies, so none knows its own number for decoding the configuration bus.
     - medium
     - The top gives each partition its own ``cfg_valid``, and the rest of the bus is shared.
     - bench ``test=config`` (registers of every partition)
   * - S3
     - A queue write at edge 9 cannot be seen at the ports, so the latency requirement could not be tested at the block's boundary.
     - low
     - The interface gives the first ``eg_valid`` of a copy after edge 11, two edges after its queue write.
     - bench ``test=ordering`` (latency)
   * - S4
     - An AHB-Lite slave normally drives HREADYOUT high in reset, but no port may accept a transfer while its logic is in reset.
     - low
     - ``ahb_hreadyout`` is low in reset and rises within 8 cycles of its end. The AHB master must not start a transfer during ``rst_n``.
     - bench ``test=resets`` (an access in the first cycle after each reset)
   * - S5
     - An update of the TAP's BIST request on the rising edge after Update-DR came 20 ns later than IEEE 1149.1's falling-edge update, so a ``rst_n`` right after Update-DR met no request and the run started after it.
     - low
     - The request flop updates on the falling edge of ``tck`` in Update-DR.
     - bench ``test=crossing``
   * - M1
     - The queue threshold was derived from the FIFO (6) and the headers in flight (4) counted apart, and left out the edge before the ``bc_hold`` flop rises. The two errors cancel, and 13 is safe, but a change of either depth could have set a threshold that overflows. The pipeline model overflows a queue at a threshold of 8 and passes at 9.
     - low
     - Found after the RTL was written. The specification now derives the threshold from P1 to P3 (3) and the FIFO and flight together (6), and the RTL keeps 13.
     - ``make model`` (``pipeline_no_queue_threshold``); thresholds 8 and 9 run with ``model/run.sh --variant``
   * - F1
     - Partition 3's overlay RAM fails March C-. Done and fail are set on one ``clk`` edge and cross to ``tck`` through two synchronizers, whose inputs can arrive up to 1 ns apart. A ``tck`` edge between the arrivals takes done 1 and fail 0, and a Capture-DR of BIST_STATUS in the next ``tck`` cycle reads done 1 with fail 0, so the tester passes the failing RAM.
     - high
     - The TAP takes each partition's pair into BIST_STATUS only after it has read the same for two ``tck`` cycles (specification, TAP and its crossing).
     - unit test ``tap_status_tb`` (done and fail changed picoseconds apart on either side of a ``tck`` edge, rising and falling, captured in each following cycle)
   * - F2
     - At ``LANES`` = 2, a stream of headers with 3 or 4 members in every partition is taken at 0.389 a cycle, not 0.5. With two passes a header, ``bc_hold`` fell when one header was left in the FIFO, two cycles of work, and the next header arrived a round trip later.
     - medium
     - The FIFO's threshold and depth follow from the passes of a header: 4 and 8 below ``LANES`` = 4, and 2 and 6 at ``LANES`` = 4 (specification, Flow control).
     - unit test ``lanes_rate_tb`` at ``LANES`` = 2 (3 and 4 members, full rate and a 45% offer); ``make model`` (``pipeline_flow_passes``, ``pipeline_fifo_threshold_passes``)
