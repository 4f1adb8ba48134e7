-- SIZES
const
  INGRESS_COUNT: 2;
  PARTITION_COUNT: 2;
  LOCAL_PORTS: 2;                          -- egress ports of partition 0 (4)
  PORT_COUNT: 3;                           -- partition 1 has one port
  SLOT_COUNT: 3;                           -- payload slots (128)
  SEQ_MOD: 8;                              -- ordering sequence modulus (1024)
  ACCEPT_MAX: SEQ_MOD / 2 - 1;             -- accept window 1..ACCEPT_MAX (511)
  ADVANCE: SEQ_MOD / 4;                    -- advance distance (256)
  MASK_FULL: 3;                            -- every partition's bit of a slot mask
  TOP_DEPTH: 1;                            -- headers between ingress and launch
  FIFO_DEPTH: 2;                           -- headers between launch and P4
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 2;                           -- copies a link layer holds per port

-- CONFIGURATION
  ORDER_TRACKING: false;                   -- sequences and ordering tables
  ARBITER_REPEATS: false;                  -- one sequence sent twice
  ARBITER_REUSES_BUSY: false;              -- one busy slot handed out again
  CHECK_OWNERSHIP: true;
  RESETS: true;                            -- rst_n in any state
  STRAYS: true;                            -- returns for copies not held

-- RULES REMOVED
  BUG_NO_VALID_BIT: false;
  BUG_NO_SEQUENCE_ONLY: false;
  BUG_NO_ADVANCE: false;
  BUG_NO_ORDER_CHECK: false;
  BUG_RELEASE_COUNT: false;
  BUG_DROP_BEFORE_BUSY_CHECK: false;
  BUG_LINK_KEEPS_COPY: false;
  BUG_NO_DONE_WITHOUT_MEMBERS: false;
  BUG_NO_HOLD: false;

type
  ingress_t: scalarset(INGRESS_COUNT);
  slot_t: scalarset(SLOT_COUNT);
  partition_t: 0..PARTITION_COUNT - 1;
  port_t: 0..PORT_COUNT - 1;
  seq_t: 0..SEQ_MOD - 1;
  mask_t: 0..MASK_FULL;
  count_t: 0..3;

  -- Group table: WIDE has every port, SINGLE has port 1 only.
  group_t: enum { GROUP_WIDE, GROUP_SINGLE, GROUP_DROPPED };

  header_t: record
    ingress: ingress_t;
    seq: seq_t;
    slot: slot_t;
    group: group_t;
    sequence_only: boolean;
    repeated: boolean;                     -- sequence reused by the arbiter
    stale: boolean;                        -- slot handed out again since
  end;

  copy_t: record
    slot: slot_t;
    stale: boolean;
  end;

  held_t: record
    present: boolean;
    stale: boolean;
  end;

  entry_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- arbiter
  issued: array[slot_t] of 0..2;
  misbehaviours: 0..1;
  repeats: 0..1;
  sent_since_reset: array[ingress_t] of boolean;

  -- top
  top_queue: array[0..TOP_DEPTH - 1] of header_t;
  top_count: 0..TOP_DEPTH;
  slot_mask: array[slot_t] of mask_t;
  free_pending: array[slot_t] of boolean;

  -- partitions
  fifo: array[partition_t] of array[0..FIFO_DEPTH - 1] of header_t;
  fifo_count: array[partition_t] of 0..FIFO_DEPTH;
  order_table: array[port_t] of array[ingress_t] of entry_t;
  queue: array[port_t] of array[0..QUEUE_DEPTH - 1] of copy_t;
  queue_count: array[port_t] of 0..QUEUE_DEPTH;
  outstanding: array[port_t] of array[slot_t] of boolean;
  release_count: array[partition_t] of array[slot_t] of count_t;
  active: array[partition_t] of array[slot_t] of boolean;
  done_pending: array[partition_t] of array[slot_t] of boolean;

  -- link layers
  link: array[port_t] of array[slot_t] of held_t;
  link_old: array[port_t] of array[slot_t] of boolean;   -- copy kept over rst_n

  -- reference
  took_last: array[port_t] of array[ingress_t] of boolean;   -- queued a copy of the last write

-- FUNCTIONS
function distance(s: seq_t; e: seq_t): seq_t;
begin
  return (s + SEQ_MOD - e) % SEQ_MOD;
end;

function member(g: group_t; k: port_t): boolean;
begin
  switch g
    case GROUP_WIDE: return true;
    case GROUP_SINGLE: return k = 1;
    else return false;
  endswitch;
end;

function partition_of(k: port_t): partition_t;
begin
  if k < LOCAL_PORTS then return 0; endif;
  return 1;
end;

function link_count(k: port_t): 0..SLOT_COUNT * 2;
var n: 0..SLOT_COUNT * 2;
begin
  n := 0;
  for s: slot_t do
    if link[k][s].present then n := n + 1; endif;
    if link_old[k][s] then n := n + 1; endif;
  endfor;
  return n;
end;

function queued(k: port_t; s: slot_t): boolean;
begin
  for n := 0 to QUEUE_DEPTH - 1 do
    if n < queue_count[k] then
      if queue[k][n].slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function hold(p: partition_t): boolean;
begin
  if BUG_NO_HOLD then return false; endif;
  if fifo_count[p] >= FIFO_DEPTH then return true; endif;
  for k: port_t do
    if partition_of(k) = p & queue_count[k] + fifo_count[p] >= QUEUE_DEPTH then
      return true;
    endif;
  endfor;
  return false;
end;

function slot_clear(p: partition_t; s: slot_t): boolean;
begin
  if BUG_RELEASE_COUNT then
    return release_count[p][s] = 0;
  endif;
  for k: port_t do
    if partition_of(k) = p & outstanding[k][s] then return false; endif;
  endfor;
  return true;
end;

procedure check_done(p: partition_t; s: slot_t);
begin
  if active[p][s] & slot_clear(p, s) then
    if CHECK_OWNERSHIP then
      for k: port_t do
        if partition_of(k) = p then
          assert !queued(k, s) & !link[k][s].present "done sent with a copy not yet returned";
        endif;
      endfor;
    endif;
    assert !done_pending[p][s] "done raised twice";
    active[p][s] := false;
    done_pending[p][s] := true;
  endif;
end;

procedure clear_entry(var e: entry_t);
begin
  if BUG_NO_VALID_BIT then
    e.valid := true;
    e.seq := 0;
  else
    e.valid := false;
    undefine e.seq;
  endif;
end;

-- Sequences are kept relative to the ingress port's next sequence, which is
-- always 0, so the state does not count the writes. Every stored sequence of
-- the port steps back by one when it sends a write.
procedure step_back(var s: seq_t);
begin
  s := (s + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure advance_frame(i: ingress_t);
begin
  if ORDER_TRACKING then
    for n := 0 to TOP_DEPTH - 1 do
      if n < top_count then
        if top_queue[n].ingress = i then step_back(top_queue[n].seq); endif;
      endif;
    endfor;
    for p: partition_t do
      for n := 0 to FIFO_DEPTH - 1 do
        if n < fifo_count[p] then
          if fifo[p][n].ingress = i then step_back(fifo[p][n].seq); endif;
        endif;
      endfor;
    endfor;
    for k: port_t do
      if order_table[k][i].valid then step_back(order_table[k][i].seq); endif;
    endfor;
  endif;
end;

-- Handing a slot out overwrites its payload, so every copy still holding the
-- slot now carries another write's data.
procedure overwrite_payload(s: slot_t);
begin
  for n := 0 to TOP_DEPTH - 1 do
    if n < top_count then
      if top_queue[n].slot = s then top_queue[n].stale := true; endif;
    endif;
  endfor;
  for p: partition_t do
    for n := 0 to FIFO_DEPTH - 1 do
      if n < fifo_count[p] then
        if !fifo[p][n].sequence_only then
          if fifo[p][n].slot = s then fifo[p][n].stale := true; endif;
        endif;
      endif;
    endfor;
  endfor;
  for k: port_t do
    for n := 0 to QUEUE_DEPTH - 1 do
      if n < queue_count[k] then
        if queue[k][n].slot = s then queue[k][n].stale := true; endif;
      endif;
    endfor;
    if link[k][s].present then link[k][s].stale := true; endif;
  endfor;
end;

procedure reset_all();
begin
  for i: ingress_t do
    sent_since_reset[i] := false;
  endfor;
  for s: slot_t do
    issued[s] := 0;
    slot_mask[s] := 0;
    free_pending[s] := false;
  endfor;
  undefine top_queue;
  top_count := 0;
  for p: partition_t do
    undefine fifo[p];
    fifo_count[p] := 0;
    for s: slot_t do
      active[p][s] := false;
      done_pending[p][s] := false;
      release_count[p][s] := 0;
    endfor;
  endfor;
  for k: port_t do
    undefine queue[k];
    queue_count[k] := 0;
    for i: ingress_t do
      if ORDER_TRACKING then
        clear_entry(order_table[k][i]);
      else
        order_table[k][i].valid := false;
        undefine order_table[k][i].seq;
      endif;
      took_last[k][i] := false;
    endfor;
    for s: slot_t do
      outstanding[k][s] := false;
      if BUG_LINK_KEEPS_COPY & link[k][s].present then
        link_old[k][s] := true;
      endif;
      link[k][s].present := false;
      undefine link[k][s].stale;
    endfor;
  endfor;
end;

procedure send(i: ingress_t; s: slot_t; g: group_t; repeated: boolean);
var h: header_t;
begin
  if ORDER_TRACKING then
    h.ingress := i;
  endif;
  if !ORDER_TRACKING then
    h.seq := 0;
  elsif repeated then
    h.seq := SEQ_MOD - 1;
  else
    h.seq := 0;
  endif;
  h.slot := s;
  h.group := g;
  h.sequence_only := false;
  h.repeated := repeated;
  h.stale := false;
  top_queue[top_count] := h;
  top_count := top_count + 1;
  if !repeated then
    advance_frame(i);
  endif;
  if ARBITER_REPEATS then
    sent_since_reset[i] := true;
  endif;
end;

-- INITIAL STATE
startstate
begin
  for k: port_t do
    for s: slot_t do
      link_old[k][s] := false;
      link[k][s].present := false;
    endfor;
  endfor;
  reset_all();
  misbehaviours := 0;
  repeats := 0;
end;

-- ARBITER
ruleset i: ingress_t; s: slot_t; g: group_t do
  rule "issue"
    top_count < TOP_DEPTH & issued[s] = 0
  ==>
  begin
    overwrite_payload(s);
    send(i, s, g, false);
    issued[s] := 1;
  end;

  -- A misbehaving arbiter repeats the last sequence of an ingress port.
  rule "issue with a repeated sequence"
    ARBITER_REPEATS & ORDER_TRACKING & repeats = 0 & sent_since_reset[i]
    & top_count < TOP_DEPTH & issued[s] = 0 & g != GROUP_DROPPED
  ==>
  begin
    overwrite_payload(s);
    send(i, s, g, true);
    issued[s] := 1;
    repeats := 1;
  end;
end;

-- A misbehaving arbiter hands out a slot still in use, on an out-of-window
-- write. The payload that it writes is ignored here.
ruleset i: ingress_t; s: slot_t do
  rule "issue a busy slot"
    ARBITER_REUSES_BUSY & misbehaviours = 0 & top_count < TOP_DEPTH & issued[s] = 1
  ==>
  begin
    send(i, s, GROUP_DROPPED, false);
    issued[s] := 2;
    misbehaviours := 1;
  end;
end;

-- TOP LAUNCH
rule "launch"
  top_count > 0
  & (!(slot_mask[top_queue[0].slot] != 0 | free_pending[top_queue[0].slot])
     | (BUG_DROP_BEFORE_BUSY_CHECK & top_queue[0].group = GROUP_DROPPED))
  & !(exists p: partition_t do hold(p) end)
==>
var h: header_t;
begin
  h := top_queue[0];
  for n := 0 to TOP_DEPTH - 1 do
    if n + 1 < TOP_DEPTH then top_queue[n] := top_queue[n + 1]; endif;
  endfor;
  undefine top_queue[TOP_DEPTH - 1];
  top_count := top_count - 1;

  if h.group = GROUP_DROPPED then
    free_pending[h.slot] := true;
    h.sequence_only := true;
    undefine h.slot;
    undefine h.group;
    undefine h.stale;
  else
    assert slot_mask[h.slot] = 0 "launch over a busy mask";
    slot_mask[h.slot] := MASK_FULL;
  endif;

  if !(h.sequence_only & BUG_NO_SEQUENCE_ONLY) then
    for p: partition_t do
      assert fifo_count[p] < FIFO_DEPTH "broadcast into a full FIFO";
      fifo[p][fifo_count[p]] := h;
      fifo_count[p] := fifo_count[p] + 1;
    endfor;
  endif;
end;

-- PARTITION P4
ruleset p: partition_t do
  rule "ordering check and enqueue"
    fifo_count[p] > 0
  ==>
  var h: header_t;
  var d: seq_t;
  var accept: boolean;
  var any_member: boolean;
  var copy: boolean;
  begin
    h := fifo[p][0];
    for n := 0 to FIFO_DEPTH - 1 do
      if n + 1 < FIFO_DEPTH then fifo[p][n] := fifo[p][n + 1]; endif;
    endfor;
    undefine fifo[p][FIFO_DEPTH - 1];
    fifo_count[p] := fifo_count[p] - 1;

    any_member := false;
    for k: port_t do
      if partition_of(k) = p then
        copy := false;
        if !h.sequence_only then copy := member(h.group, k); endif;
        if copy then any_member := true; endif;

        accept := true;
        if ORDER_TRACKING then
          alias e: order_table[k][h.ingress] do
            if e.valid then d := distance(h.seq, e.seq); else d := 0; endif;
            if copy then
              accept := !e.valid | (d >= 1 & d <= ACCEPT_MAX) | BUG_NO_ORDER_CHECK;
              assert accept | h.repeated "ordering drop of a write sent in order";
              assert !(accept & h.repeated & took_last[k][h.ingress])
                "a port queues two copies of one write";
              if accept then
                e.valid := true;
                e.seq := h.seq;
              endif;
            elsif e.valid & d > ADVANCE & d <= ACCEPT_MAX & !BUG_NO_ADVANCE then
              e.seq := (h.seq + SEQ_MOD - ADVANCE) % SEQ_MOD;
            endif;
            if ARBITER_REPEATS & !h.repeated then
              took_last[k][h.ingress] := copy;
            endif;
          endalias;
        endif;

        if copy & accept then
          assert queue_count[k] < QUEUE_DEPTH "enqueue into a full queue";
          assert !outstanding[k][h.slot] "second copy of a slot on one port";
          queue[k][queue_count[k]].slot := h.slot;
          queue[k][queue_count[k]].stale := h.stale;
          queue_count[k] := queue_count[k] + 1;
          outstanding[k][h.slot] := true;
          if BUG_RELEASE_COUNT then
            release_count[p][h.slot] := (release_count[p][h.slot] + 1) % 4;
          endif;
        endif;
      endif;
    endfor;

    if !h.sequence_only & (any_member | !BUG_NO_DONE_WITHOUT_MEMBERS) then
      assert !active[p][h.slot] "slot active twice";
      active[p][h.slot] := true;
      check_done(p, h.slot);
    endif;
  end;
end;

-- PARTITION DONE
ruleset p: partition_t; s: slot_t do
  rule "done"
    done_pending[p][s]
  ==>
  begin
    done_pending[p][s] := false;
    assert (slot_mask[s] / (1 << p)) % 2 = 1 "done for a clear mask bit";
    slot_mask[s] := slot_mask[s] - (1 << p);
    if slot_mask[s] = 0 then
      assert !free_pending[s] "free pending twice";
      free_pending[s] := true;
    endif;
  end;
end;

-- TOP FREE
ruleset s: slot_t do
  rule "free"
    free_pending[s]
  ==>
  begin
    free_pending[s] := false;
    if CHECK_OWNERSHIP then
      for k: port_t do
        assert !queued(k, s) "slot freed with a copy queued";
        assert !link[k][s].present "slot freed with a copy unreleased";
        assert !outstanding[k][s] "slot freed with an outstanding bit set";
      endfor;
      for p: partition_t do
        assert !active[p][s] & !done_pending[p][s] "slot freed while a partition holds it";
        for n := 0 to FIFO_DEPTH - 1 do
          if n < fifo_count[p] then
            assert fifo[p][n].sequence_only | fifo[p][n].slot != s "slot freed with its header in flight";
          endif;
        endfor;
      endfor;
    endif;
    assert issued[s] > 0 "slot freed twice";
    issued[s] := issued[s] - 1;
  end;
end;

-- LINK LAYER
ruleset k: port_t do
  rule "take"
    queue_count[k] > 0 & link_count(k) < LINK_DEPTH
  ==>
  var c: copy_t;
  begin
    c := queue[k][0];
    for n := 0 to QUEUE_DEPTH - 1 do
      if n + 1 < QUEUE_DEPTH then queue[k][n] := queue[k][n + 1]; endif;
    endfor;
    undefine queue[k][QUEUE_DEPTH - 1];
    queue_count[k] := queue_count[k] - 1;

    assert !c.stale "copy leaves with another write's payload";
    assert !link[k][c.slot].present "link layer holds two copies of a slot";
    link[k][c.slot].present := true;
    link[k][c.slot].stale := false;
  end;
end;

ruleset k: port_t; s: slot_t do
  rule "release"
    link[k][s].present
  ==>
  var p: partition_t;
  begin
    assert !link[k][s].stale "payload overwritten before the copy was released";
    link[k][s].present := false;
    undefine link[k][s].stale;
    p := partition_of(k);
    if BUG_RELEASE_COUNT then
      release_count[p][s] := (release_count[p][s] + 3) % 4;
    else
      assert outstanding[k][s] "release without an outstanding bit";
    endif;
    outstanding[k][s] := false;
    check_done(p, s);
  end;

  -- A copy kept over rst_n is returned after it.
  rule "release from before reset"
    link_old[k][s]
  ==>
  var p: partition_t;
  begin
    link_old[k][s] := false;
    p := partition_of(k);
    outstanding[k][s] := false;
    check_done(p, s);
  end;

  -- A return for a copy that the port no longer holds.
  rule "stray release"
    STRAYS & !link[k][s].present & !queued(k, s)
  ==>
  var p: partition_t;
  begin
    p := partition_of(k);
    if BUG_RELEASE_COUNT then
      release_count[p][s] := (release_count[p][s] + 3) % 4;
      check_done(p, s);
    else
      assert !outstanding[k][s] "stray release meets a set bit";
    endif;
  end;
end;

-- RESET
rule "rst_n"
  RESETS
==>
begin
  reset_all();
end;

-- PROPERTIES
invariant "outstanding bit matches a copy"
  BUG_RELEASE_COUNT | BUG_LINK_KEEPS_COPY |
  forall k: port_t do forall s: slot_t do
    outstanding[k][s] = (queued(k, s) | link[k][s].present)
  end end;

liveness "every slot can be freed"
  top_count = 0
  & (forall s: slot_t do issued[s] = 0 & slot_mask[s] = 0 & !free_pending[s] end)
  & (forall k: port_t do queue_count[k] = 0 & link_count(k) = 0 end);
