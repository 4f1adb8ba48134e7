-- SIZES
const
  PORTS: 2;                                -- egress ports of the partition (4)
  LANES: 2;                                -- expansion lanes (planned 4)
  FIFO_DEPTH: 6;
  FIFO_HOLD: 2;                            -- bc_hold while the FIFO holds this many
  QUEUE_DEPTH: 15;                         -- 64, cut to the hold threshold plus two
  QUEUE_HOLD_FREE: 13;                     -- bc_hold while a queue has fewer free entries
  BIST_QUIET: 8;                           -- quiescent cycles before BIST runs
  BIST_RUN: 2;                             -- cycles of the March C- run, cut down
  SEQ_MOD: 8;                              -- ordering sequence modulus (1024)
  ACCEPT_MAX: SEQ_MOD / 2 - 1;
  ADVANCE: SEQ_MOD / 4;
  MEMBER_SETS: 1 << PORTS;
  OFFERS: 2 + 2 * MEMBER_SETS;
  EVENTS: 2 + 3 * PORTS;

-- CONFIGURATION
  FLOW_ONLY: false;                        -- every header a member of every port, no slot tracked
  SOURCE_LIMIT: 0;                         -- headers in T2 to P3 before the source waits, 0 for none
  ORDER_TRACKING: true;                    -- sequences and ordering tables
  SLOT_TRACKING: true;                     -- one slot followed from launch to free
  BIST_ENABLED: true;
  STRAYS: true;                            -- stray returns against the enqueue
  EGRESS_STALLS: true;                     -- eg_ready may fall, else it stays high
  UNTRACKED_COPIES: true;                  -- headers of other slots make copies

-- RULES REMOVED
  BUG_P4_STALE_READ: false;
  BUG_NO_ADVANCE: false;
  BUG_READ_UNWRITTEN: false;
  BUG_RELEASE_AFTER_ENQUEUE: false;
  BUG_RELEASE_WRONG_PORT: false;
  BUG_DONE_KEEPS_ACTIVE: false;
  BUG_CONFIG_SPLITS_PASSES: false;
  BUG_NO_BIST_HELD: false;
  BUG_EGRESS_BLOCKED_IN_WAIT: false;
  BUG_QUIET_IGNORES_SLOTS: false;

type
  port_t: 0..PORTS - 1;
  seq_t: 0..SEQ_MOD - 1;
  members_t: 0..MEMBER_SETS - 1;
  bist_t: enum { BIST_IDLE, BIST_WAIT, BIST_RUNNING, BIST_HELD };

  entry_t: record
    valid: boolean;
    seq: seq_t;
  end;

  header_t: record
    valid: boolean;
    sequence_only: boolean;
    members: members_t;
    tracked: boolean;                      -- carries the tracked slot
    seq: seq_t;
  end;

  -- A pass of a header through P1 to P3: the ports that it serves.
  stage_t: record
    valid: boolean;
    header: header_t;
    serve: members_t;
    last: boolean;
    snapshot: array[port_t] of entry_t;   -- table read at P3 (removed rule only)
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    tracked_at: 0..QUEUE_DEPTH;            -- position of the tracked copy, 0 for none
    unwritten: boolean;                    -- newest entry written at the next edge
  end;

  skid_t: record
    count: 0..2;
    tracked: array[0..1] of boolean;
  end;

  read_t: record
    valid: boolean;
    tracked: boolean;
  end;

  state_t: record
    -- top
    t2: header_t;
    t3: header_t;
    spine_hold: boolean;
    top_hold: boolean;
    slot_issued: boolean;
    slot_mask: boolean;                    -- this partition's bit
    free_pending: boolean;

    -- partition
    bc_hold: boolean;
    fifo: array[0..FIFO_DEPTH - 1] of header_t;
    fifo_count: 0..FIFO_DEPTH;
    served: members_t;                     -- ports served by earlier passes of the FIFO head
    p1: stage_t;
    p2: stage_t;
    p3: stage_t;
    order_table: array[port_t] of entry_t;
    queue: array[port_t] of queue_t;
    read: array[port_t] of read_t;
    skid: array[port_t] of skid_t;
    outstanding: array[port_t] of boolean;
    active: boolean;
    done_pending: boolean;
    done_sent: boolean;
    bist: bist_t;
    quiet: 0..BIST_QUIET;
    run: 0..BIST_RUN;
    overlay_written: boolean;

    -- link layers
    link: array[port_t] of boolean;        -- holds the tracked copy
    ready: array[port_t] of boolean;       -- eg_ready

    -- reference
    reference: array[port_t] of entry_t;   -- table processed one header at a time
  end;

var
  s: state_t;

-- FUNCTIONS
function bit(m: members_t; k: port_t): boolean;
begin
  return (m / (1 << k)) % 2 = 1;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function member_count(m: members_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for k: port_t do
    if bit(m, k) then n := n + 1; endif;
  endfor;
  return n;
end;

-- Members of the FIFO head served by its next pass, in port order.
function next_serve(m: members_t; served: members_t): members_t;
var serve: members_t;
var n: 0..PORTS;
begin
  serve := 0;
  n := 0;
  for k: port_t do
    if bit(m, k) & !bit(served, k) & n < LANES then
      serve := serve + (1 << k);
      n := n + 1;
    endif;
  endfor;
  return serve;
end;

function header_members(h: header_t): members_t;
begin
  if h.sequence_only then return 0; endif;
  return h.members;
end;

function in_flight(): 0..FIFO_DEPTH + 5;
var n: 0..FIFO_DEPTH + 5;
begin
  n := s.fifo_count;
  if s.t2.valid then n := n + 1; endif;
  if s.t3.valid then n := n + 1; endif;
  if s.p1.valid then n := n + 1; endif;
  if s.p2.valid then n := n + 1; endif;
  if s.p3.valid then n := n + 1; endif;
  return n;
end;

function launches(): boolean;
begin
  return s.t2.valid & !s.top_hold & !(s.t2.tracked & (s.slot_mask | s.free_pending));
end;

function egress_open(): boolean;
begin
  return s.bist = BIST_IDLE | (s.bist = BIST_WAIT & !BUG_EGRESS_BLOCKED_IN_WAIT);
end;

function quiescent(): boolean;
begin
  if s.fifo_count > 0 | s.p1.valid | s.p2.valid | s.p3.valid then return false; endif;
  if (s.active | s.done_pending) & !BUG_QUIET_IGNORES_SLOTS then return false; endif;
  for k: port_t do
    if s.queue[k].count > 0 | s.read[k].valid | s.skid[k].count > 0 then return false; endif;
    if s.outstanding[k] & !BUG_QUIET_IGNORES_SLOTS then return false; endif;
  endfor;
  return true;
end;

function tracked_anywhere(): boolean;
begin
  if s.t3.valid & s.t3.tracked then return true; endif;
  for n := 0 to FIFO_DEPTH - 1 do
    if n < s.fifo_count then
      if s.fifo[n].tracked then return true; endif;
    endif;
  endfor;
  if s.p1.valid & s.p1.header.tracked then return true; endif;
  if s.p2.valid & s.p2.header.tracked then return true; endif;
  if s.p3.valid & s.p3.header.tracked then return true; endif;
  for k: port_t do
    if s.queue[k].tracked_at > 0 | s.link[k] | s.outstanding[k] then return true; endif;
    if s.read[k].valid & s.read[k].tracked then return true; endif;
    for n := 0 to 1 do
      if n < s.skid[k].count then
        if s.skid[k].tracked[n] then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Sequences are kept relative to the ingress port's next sequence, as in the
-- message model. The partition sees one ingress port, since the entries of
-- different ingress ports never meet.
procedure step_back(var e: seq_t);
begin
  e := (e + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure step_header(var h: header_t);
begin
  if h.valid then step_back(h.seq); endif;
end;

procedure step_stage(var p: stage_t);
begin
  if p.valid then
    step_back(p.header.seq);
    if BUG_P4_STALE_READ then
      for k: port_t do
        if !isundefined(p.snapshot[k].valid) then
          if p.snapshot[k].valid then step_back(p.snapshot[k].seq); endif;
        endif;
      endfor;
    endif;
  endif;
end;

procedure advance_frame(var t: state_t);
begin
  step_header(t.t2);
  step_header(t.t3);
  for n := 0 to FIFO_DEPTH - 1 do
    if n < t.fifo_count then step_back(t.fifo[n].seq); endif;
  endfor;
  step_stage(t.p1);
  step_stage(t.p2);
  step_stage(t.p3);
  for k: port_t do
    if t.order_table[k].valid then step_back(t.order_table[k].seq); endif;
    if t.reference[k].valid then step_back(t.reference[k].seq); endif;
  endfor;
end;

-- One port's table for one header: accept a member copy, advance a non-member.
procedure order_step(var e: entry_t; read: entry_t; h: header_t; copy: boolean;
                     advance: boolean; var accept: boolean);
var d: seq_t;
begin
  accept := false;
  if read.valid then d := distance(h.seq, read.seq); else d := 0; endif;
  if copy then
    accept := !read.valid | (d >= 1 & d <= ACCEPT_MAX);
    if accept then
      e.valid := true;
      e.seq := h.seq;
    endif;
  elsif advance & read.valid & d > ADVANCE & d <= ACCEPT_MAX & !BUG_NO_ADVANCE then
    e.seq := (h.seq + SEQ_MOD - ADVANCE) % SEQ_MOD;
  endif;
end;

procedure clear_stage(var p: stage_t);
begin
  p.valid := false;
  undefine p.header;
  undefine p.serve;
  undefine p.last;
  undefine p.snapshot;
end;

-- INITIAL STATE
startstate
begin
  undefine s;
  s.t2.valid := false;
  s.t3.valid := false;
  s.spine_hold := false;
  s.top_hold := false;
  s.slot_issued := false;
  s.slot_mask := false;
  s.free_pending := false;
  s.bc_hold := false;
  s.fifo_count := 0;
  s.served := 0;
  clear_stage(s.p1);
  clear_stage(s.p2);
  clear_stage(s.p3);
  for k: port_t do
    s.order_table[k].valid := false;
    s.reference[k].valid := false;
    s.queue[k].count := 0;
    s.queue[k].tracked_at := 0;
    s.queue[k].unwritten := false;
    s.read[k].valid := false;
    s.skid[k].count := 0;
    s.outstanding[k] := false;
    s.link[k] := false;
    s.ready[k] := !EGRESS_STALLS;
  endfor;
  s.active := false;
  s.done_pending := false;
  s.done_sent := false;
  s.bist := BIST_IDLE;
  s.quiet := 0;
  s.run := 0;
  s.overlay_written := true;
end;

-- INPUTS
-- input: 0 none, 1 a sequence-only header, then a header's members and tracked
-- slot, then bist_start and the PART_CONTROL resume.
function input_allowed(input: 0..OFFERS + 1): boolean;
begin
  if input >= OFFERS then
    if input = OFFERS then return BIST_ENABLED & s.bist = BIST_IDLE; endif;
    return s.bist = BIST_HELD;
  endif;
  if s.t2.valid & !launches() then return false; endif;
  if SOURCE_LIMIT > 0 & in_flight() >= SOURCE_LIMIT then return false; endif;
  if FLOW_ONLY & input != 2 + 2 * (MEMBER_SETS - 1) then return false; endif;
  if !UNTRACKED_COPIES & input > 2 & (input - 2) % 2 = 0 then return false; endif;
  return input < 2 | (input - 2) % 2 = 0 | (SLOT_TRACKING & !s.slot_issued);
end;

-- event: 0 none, 1 stall, then per port a change of eg_ready, a return of the
-- tracked copy and a stray return. One event per edge keeps the rule count low.
function event_allowed(event: 0..EVENTS - 1): boolean;
var k: port_t;
begin
  if event = 1 then
    return s.fifo_count > 0 & (s.served = 0 | BUG_CONFIG_SPLITS_PASSES);
  endif;
  k := (event - 2) % PORTS;
  if event < 2 + PORTS then return EGRESS_STALLS; endif;
  if event < 2 + 2 * PORTS then return s.link[k]; endif;

  -- A stray return is tried only in the edge that queues a copy of its slot on
  -- its port. At any other time it finds the bit clear and is dropped.
  return STRAYS & !s.outstanding[k] & !s.link[k]
         & s.p3.valid & s.p3.header.tracked & bit(s.p3.serve, k);
end;

-- CLOCK EDGE
ruleset input: 0..OFFERS + 1; event: 0..EVENTS - 1 do
  rule "clock"
    (event = 0 | event_allowed(event))
    & (input = 0 | input_allowed(input))
  ==>
  var n: state_t;
  var launch: boolean;
  var h: header_t;
  var serve: members_t;
  var copy: boolean;
  var advance: boolean;
  var accept: boolean;
  var accept_reference: boolean;
  var pops: boolean;
  var readable: 0..QUEUE_DEPTH;
  var free: 0..QUEUE_DEPTH;
  var queue_hold: boolean;
  var offer: 0..OFFERS - 1;
  var control: 0..2;
  var stall: boolean;
  var release: members_t;
  var stray: 0..PORTS;
  var pop: boolean;
  begin
    offer := (input < OFFERS) ? input : 0;
    control := (input >= OFFERS) ? input - OFFERS + 1 : 0;
    stall := event = 1;
    release := 0;
    stray := 0;
    n := s;
    if event >= 2 & event < 2 + PORTS then
      n.ready[event - 2] := !s.ready[event - 2];
    elsif event >= 2 + PORTS & event < 2 + 2 * PORTS then
      release := 1 << (event - 2 - PORTS);
    elsif event >= 2 + 2 * PORTS then
      stray := event - 1 - 2 * PORTS;
    endif;

    -- TOP: T2 LAUNCH AND SLOT MASK
    launch := launches();
    if launch then
      n.t3 := s.t2;
      if s.t2.tracked then n.slot_mask := true; endif;
      n.t2.valid := false;
      undefine n.t2.sequence_only;
      undefine n.t2.members;
      undefine n.t2.tracked;
      undefine n.t2.seq;
    else
      n.t3.valid := false;
      undefine n.t3.sequence_only;
      undefine n.t3.members;
      undefine n.t3.tracked;
      undefine n.t3.seq;
    endif;
    n.spine_hold := s.bc_hold;
    n.top_hold := s.spine_hold;

    -- done and free move one step per edge
    if s.done_sent then
      assert s.slot_mask "done for a clear mask bit";
      n.slot_mask := false;
      n.free_pending := true;
      n.done_sent := false;
    endif;
    if s.free_pending then
      assert !tracked_anywhere() "slot freed with a copy queued or unreturned";
      n.free_pending := false;
      n.slot_issued := false;
    endif;

    -- P0: FIFO WRITE FROM T3
    if s.t3.valid then
      assert s.bist != BIST_RUNNING "header arrives while BIST runs";
    endif;

    -- P0: FIFO READ, ONE PASS PER EDGE
    -- A configuration access takes the overlay RAM from a new header only, so
    -- every pass of one header reads the same word.
    if stall then
      assert s.served = 0 "configuration access between the passes of one header";
    endif;
    pops := false;
    if s.fifo_count > 0 & !stall & s.bist != BIST_RUNNING then
      h := s.fifo[0];
      if !h.sequence_only then
        assert s.overlay_written "header reads an overlay word cleared by BIST";
      endif;
      serve := next_serve(header_members(h), s.served);
      n.p1.valid := true;
      n.p1.header := h;
      n.p1.serve := serve;
      n.p1.last := member_count(header_members(h)) <= member_count(s.served) + member_count(serve);
      undefine n.p1.snapshot;
      if n.p1.last then
        pops := true;
        n.served := 0;
      else
        n.served := s.served + serve;
      endif;
    else
      clear_stage(n.p1);
    endif;

    if pops then
      for m := 0 to FIFO_DEPTH - 1 do
        if m + 1 < FIFO_DEPTH then n.fifo[m] := s.fifo[m + 1]; endif;
      endfor;
      undefine n.fifo[FIFO_DEPTH - 1];
      n.fifo_count := s.fifo_count - 1;
    endif;
    if s.t3.valid then
      assert s.fifo_count < FIFO_DEPTH "FIFO overflow";
      n.fifo[n.fifo_count] := s.t3;
      n.fifo_count := n.fifo_count + 1;
    endif;

    -- P1 TO P3
    n.p2 := s.p1;
    n.p3 := s.p2;
    if BUG_P4_STALE_READ & s.p2.valid then
      n.p3.snapshot := s.order_table;
    endif;

    -- P5: RAM WRITE OF LAST EDGE'S ENQUEUE
    for j: port_t do
      n.queue[j].unwritten := false;
    endfor;

    -- RELEASE RETURNS, JUDGED AGAINST THE BITS BEFORE THIS EDGE
    for j: port_t do
      if bit(release, j) then
        assert s.outstanding[j] "release without an outstanding bit";
        if BUG_RELEASE_WRONG_PORT then
          n.outstanding[(j + 1) % PORTS] := false;
        else
          n.outstanding[j] := false;
        endif;
        n.link[j] := false;
      endif;
    endfor;

    -- P4: ORDERING CHECK AND QUEUE TAIL UPDATE
    if s.p3.valid then
      h := s.p3.header;
      for j: port_t do
        copy := bit(s.p3.serve, j);
        accept := true;
        if ORDER_TRACKING then
          advance := s.p3.last & !bit(header_members(h), j);
          if BUG_P4_STALE_READ then
            order_step(n.order_table[j], s.p3.snapshot[j], h, copy, advance, accept);
          else
            order_step(n.order_table[j], s.order_table[j], h, copy, advance, accept);
          endif;
          order_step(n.reference[j], s.reference[j], h, copy, advance, accept_reference);
          assert accept = accept_reference "back-to-back copies miss the table update";
          assert !copy | accept "ordering drop of a write sent in order";
        endif;
        if copy & accept then
          assert s.queue[j].count < QUEUE_DEPTH "queue overflow";
          n.queue[j].count := n.queue[j].count + 1;
          n.queue[j].unwritten := true;
          if h.tracked then
            assert !s.outstanding[j] "second copy of a slot on one port";
            n.queue[j].tracked_at := n.queue[j].count;
            n.outstanding[j] := true;
          endif;
        endif;
      endfor;
      for j: port_t do
        assert n.order_table[j] = n.reference[j] "back-to-back copies miss the table update";
      endfor;
      if s.p3.last & h.tracked then
        assert !s.active "slot active twice";
        n.active := true;
      endif;
    endif;

    -- The return is judged against the bit before this edge, so the set wins.
    if stray > 0 & BUG_RELEASE_AFTER_ENQUEUE then
      n.outstanding[stray - 1] := false;
    endif;

    -- QUEUE READ INTO THE SKID PAIR, EGRESS
    for j: port_t do
      pop := s.ready[j] & s.skid[j].count > 0 & egress_open();
      if pop then
        if s.skid[j].tracked[0] then
          assert !n.link[j] "link layer holds two copies of a slot";
          n.link[j] := true;
        endif;
        if s.skid[j].count = 2 then
          n.skid[j].tracked[0] := s.skid[j].tracked[1];
        else
          undefine n.skid[j].tracked[0];
        endif;
        undefine n.skid[j].tracked[1];
        n.skid[j].count := s.skid[j].count - 1;
      endif;
      if s.read[j].valid then
        n.skid[j].tracked[n.skid[j].count] := s.read[j].tracked;
        n.skid[j].count := n.skid[j].count + 1;
      endif;

      -- The read side sees an entry only after its RAM write at P5.
      readable := s.queue[j].count;
      if s.queue[j].unwritten & !BUG_READ_UNWRITTEN then
        readable := readable - 1;
      endif;
      if readable > 0 & s.skid[j].count - (pop ? 1 : 0) + (s.read[j].valid ? 1 : 0) < 2
         & egress_open() then
        assert !(s.queue[j].unwritten & s.queue[j].count = 1) "queue read before its RAM write";
        n.read[j].valid := true;
        n.read[j].tracked := s.queue[j].tracked_at = 1;
        n.queue[j].count := n.queue[j].count - 1;
        if n.queue[j].tracked_at > 0 then
          n.queue[j].tracked_at := n.queue[j].tracked_at - 1;
        endif;
      else
        n.read[j].valid := false;
        undefine n.read[j].tracked;
      endif;
    endfor;

    -- DONE
    if s.active & forall j: port_t do !s.outstanding[j] end then
      assert !tracked_anywhere() "done sent with a copy not yet returned";
      if !BUG_DONE_KEEPS_ACTIVE then n.active := false; endif;
      n.done_pending := true;
    endif;
    if s.done_pending then
      n.done_pending := false;
      n.done_sent := true;
    endif;

    -- BIST
    switch s.bist
      case BIST_IDLE:
        if control = 1 then n.bist := BIST_WAIT; n.quiet := 0; endif;
      case BIST_WAIT:
        if quiescent() then
          if s.quiet + 1 >= BIST_QUIET then
            assert !s.t3.valid "header arrives as BIST starts";
            n.bist := BIST_RUNNING;
            n.run := 0;
            n.quiet := 0;
          else
            n.quiet := s.quiet + 1;
          endif;
        else
          n.quiet := 0;
        endif;
      case BIST_RUNNING:
        if s.run + 1 >= BIST_RUN then
          n.run := 0;
          n.overlay_written := false;
          for j: port_t do
            n.queue[j].count := 0;
            n.queue[j].tracked_at := 0;
          endfor;
          if BUG_NO_BIST_HELD then n.bist := BIST_IDLE; else n.bist := BIST_HELD; endif;
        else
          n.run := s.run + 1;
        endif;
      case BIST_HELD:
        if control = 2 then
          n.bist := BIST_IDLE;
          n.overlay_written := true;
        endif;
    endswitch;

    -- BC_HOLD FLOP
    queue_hold := false;
    for j: port_t do
      free := QUEUE_DEPTH - s.queue[j].count;
      if free < QUEUE_HOLD_FREE then queue_hold := true; endif;
    endfor;
    n.bc_hold := s.fifo_count >= FIFO_HOLD | queue_hold | n.bist != BIST_IDLE;

    -- SOURCE: NEXT HEADER INTO T2
    if offer > 0 then
      n.t2.valid := true;
      if ORDER_TRACKING then n.t2.seq := 0; else undefine n.t2.seq; endif;
      if offer = 1 then
        n.t2.sequence_only := true;
        undefine n.t2.members;
        n.t2.tracked := false;
      else
        n.t2.sequence_only := false;
        n.t2.members := (offer - 2) / 2;
        n.t2.tracked := (offer - 2) % 2 = 1;
        if n.t2.tracked then n.slot_issued := true; endif;
      endif;
      if ORDER_TRACKING then advance_frame(n); endif;
    endif;

    s := n;
  end;
end;

-- PROPERTIES
invariant "BIST runs on a quiescent partition"
  s.bist != BIST_RUNNING
  | (s.fifo_count = 0 & !s.p1.valid & !s.p2.valid & !s.p3.valid & !s.active & !s.done_pending
     & forall k: port_t do
         s.queue[k].count = 0 & !s.read[k].valid & s.skid[k].count = 0 & !s.outstanding[k]
       end);

liveness "a BIST request is served"
  s.bist != BIST_WAIT;
