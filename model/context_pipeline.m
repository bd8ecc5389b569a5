-- SIZES

const
  QPS: 2;
  PAGES: 2;
  PSN_MOD: PAGES + 1; -- tells apart the positions that the pages allow
  IN_FLIGHT: 4;       -- at most this many operations in D, C1, C2 and W after an issue
  FORWARD_DEPTH: 3;   -- D takes C2's result and the word landed in the read cycle

  -- map count
  TAKE_IN_D: true;        -- the lane takes one for the grant in D
  ADD_ISSUED: true;       -- the lane adds the packet append in D
  TAKE_ISSUED: true;      -- the lane takes one for the grant being issued
  STICKY: true;           -- a grant takes nothing from two or more
  SAME_QP_HOLDS: true;    -- an append and a grant of one QP in one cycle leave the count
  SKIP_SINGLE: true;      -- the picker skips the last QP only if no eligible QP holds two or more
  COUNT_APPENDS: true;    -- the update from W counts the appends behind it
  COUNT_GRANTS: true;     -- and the grants behind it
  WAIT_CLEARS: true;      -- the update from W is 0 for a QP at POS_WAIT
  NULL_TAKES: true;       -- the lost-packet checks count a null grant as taking a packet

type
  qp_t: scalarset(QPS);
  psn_t: 0..PSN_MOD-1;
  offset_t: 0..PAGES;
  client_t: enum { GRANT, APPEND, ACK, REWIND, FOUND };
  position_t: enum { POS_NONE, POS_VALID, POS_WAIT };

  -- PSNs of the send position, of one past the highest sent and of one past
  -- the last ready packet, as offsets from una, as in the built state word
  context_t: record
    una: psn_t;
    nxt: offset_t;
    max: offset_t;
    ready: offset_t;
    pos: position_t;        -- send position state
  end;

  operation_t: record
    valid: boolean;
    client: client_t;
    qp: qp_t;
    with_append: boolean;   -- grant only: the ingress head of its QP rides with it
    with_ack: boolean;      -- grant only: so does the window's ACK of its QP
    hit: boolean;           -- take the result of the operation now in W
    hit_landed: boolean;    -- D only: take the word written in the read cycle
    data: context_t;        -- the slice's forwarded word
  end;

  lookup_t: record
    ok: boolean;
    from_op: boolean;       -- the packet is the merged append itself
    psn: psn_t;             -- PSN of the packet found
  end;

  map_update_t: record
    valid: boolean;
    qp: qp_t;
    count: 0..PAGES;        -- packets that no grant behind it takes
  end;

  qp_event_t: record
    valid: boolean;
    qp: qp_t;
  end;

-- STATE

var
  memory: array [qp_t] of context_t;
  has_data: array [qp_t] of boolean;    -- one or more packets
  multi: array [qp_t] of boolean;       -- two or more

  in_d: operation_t;
  in_c1: operation_t;
  in_c2: operation_t;
  in_w: operation_t;
  lookup_c2: lookup_t;       -- the grant's lookup, made in C1
  chain: boolean;            -- C2 grant takes the grant word of the grant in W
  landed: context_t;         -- the word that W wrote at the end of the last cycle

  w_slice: context_t;        -- the slice's own result for the operation in W
  w_grant: context_t;        -- the grant computation's result for it
  w_use_grant: boolean;
  w_took: boolean;           -- the grant in W sent a packet

  picked: qp_event_t;        -- the picker's registered grant, in R next cycle
  write_hop: map_update_t;   -- the slice's update from W

  shadow: array [qp_t] of context_t;

-- HELPERS

function Absolute(c: context_t; offset: offset_t): psn_t;
begin
  return (c.una + offset) % PSN_MOD;
end;

function Append(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  next.ready := c.ready + 1;
  if c.pos = POS_NONE then
    next.pos := POS_VALID;
  endif;
  return next;
end;

-- An ACK acknowledges the oldest sent packet. Past a rewound nxt it moves nxt
-- up to the new una and the position is searched again.
function AckOk(c: context_t): boolean;
begin
  return c.max >= 1;
end;

function Ack(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  if AckOk(c) then
    next.una := (c.una + 1) % PSN_MOD;
    next.max := c.max - 1;
    next.ready := c.ready - 1;
    if c.nxt >= 1 then
      next.nxt := c.nxt - 1;
    else
      next.nxt := 0;
    endif;
    if c.ready = 1 then
      next.pos := POS_NONE;
    elsif c.nxt = 0 then
      next.pos := POS_WAIT;
    endif;
  endif;
  return next;
end;

-- The ACK leaves every decision of a grant behind it alone only if it stays
-- at or behind nxt and leaves a ready packet.
function AckShifts(c: context_t): boolean;
begin
  return AckOk(c) & c.nxt >= 1 & c.ready != 1;
end;

function Grant(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  next.nxt := c.nxt + 1;
  if c.nxt = c.max then
    next.max := c.nxt + 1;
  endif;
  if c.nxt + 1 = c.ready then
    next.pos := POS_NONE;
  else
    next.pos := POS_VALID;
  endif;
  return next;
end;

-- NAK or timeout. Neither is accepted with nothing sent.
function Rewind(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  if c.max >= 1 then
    next.nxt := 0;
    next.pos := POS_WAIT;
  endif;
  return next;
end;

-- The search result for the send position.
function Found(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  if c.pos = POS_WAIT then
    next.pos := POS_VALID;
  endif;
  return next;
end;

function AppendsInFlight(qp: qp_t): 0..3;
var count: 0..3;
begin
  count := 0;
  if in_d.valid & (in_d.client = APPEND | in_d.with_append) & in_d.qp = qp then
    count := count + 1;
  endif;
  if in_c1.valid & (in_c1.client = APPEND | in_c1.with_append) & in_c1.qp = qp then
    count := count + 1;
  endif;
  if in_c2.valid & (in_c2.client = APPEND | in_c2.with_append) & in_c2.qp = qp then
    count := count + 1;
  endif;
  return count;
end;

function InFlight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if in_d.valid then count := count + 1; endif;
  if in_c1.valid then count := count + 1; endif;
  if in_c2.valid then count := count + 1; endif;
  if in_w.valid then count := count + 1; endif;
  return count;
end;

-- A pick is registered only if its grant finds room in the next cycle.
function RoomNext(issuing: boolean): boolean;
var count: 0..4;
begin
  count := 0;
  if issuing then count := count + 1; endif;
  if in_d.valid then count := count + 1; endif;
  if in_c1.valid then count := count + 1; endif;
  if in_c2.valid then count := count + 1; endif;
  return count < IN_FLIGHT;
end;

function Busy(qp: qp_t): boolean;
begin
  return (in_d.valid & in_d.qp = qp) | (in_c1.valid & in_c1.qp = qp)
       | (in_c2.valid & in_c2.qp = qp) | (in_w.valid & in_w.qp = qp)
       | (write_hop.valid & write_hop.qp = qp);
end;

-- A grant without a packet of its own takes one, and a packet append adds one.
function Taking(op: operation_t; qp: qp_t): boolean;
begin
  return op.valid & op.qp = qp & op.client = GRANT & !op.with_append;
end;

function Adding(op: operation_t; qp: qp_t): boolean;
begin
  return op.valid & op.qp = qp & op.client = APPEND;
end;

-- Packets of a QP that the map has been told of and that no grant in flight
-- takes: the landed word, the appends from D to W, and the grants without a
-- packet of their own from R to W. A grant counts as taking one even where it
-- turns out null, as it does in the updates from W.
function Untaken(q: qp_t; entering: operation_t): -8..8;
var count: -8..8;
begin
  count := memory[q].ready - memory[q].nxt;
  if Adding(in_d, q) then count := count + 1; endif;
  if Adding(in_c1, q) then count := count + 1; endif;
  if Adding(in_c2, q) then count := count + 1; endif;
  if Adding(in_w, q) then count := count + 1; endif;
  if Taking(entering, q) then count := count - 1; endif;
  if Taking(in_d, q) then count := count - 1; endif;
  if Taking(in_c1, q) then count := count - 1; endif;
  if Taking(in_c2, q) then count := count - 1; endif;
  if Taking(in_w, q) & (NULL_TAKES | w_took) then count := count - 1; endif;
  return count;
end;

function WResult(): context_t;
begin
  if w_use_grant then
    return w_grant;
  else
    return w_slice;
  endif;
end;

procedure ClearContext(var c: context_t);
begin
  undefine c.una;
  undefine c.nxt;
  undefine c.max;
  undefine c.ready;
  undefine c.pos;
end;

procedure ClearOperation(var op: operation_t);
begin
  op.valid := false;
  undefine op.client;
  undefine op.qp;
  undefine op.with_append;
  undefine op.with_ack;
  undefine op.hit;
  undefine op.hit_landed;
  ClearContext(op.data);
end;

procedure ClearUpdate(var update: map_update_t);
begin
  update.valid := false;
  undefine update.qp;
  undefine update.count;
end;

procedure ClearEvent(var event: qp_event_t);
begin
  event.valid := false;
  undefine event.qp;
end;

procedure ClearLookup(var entry: lookup_t);
begin
  undefine entry.ok;
  undefine entry.from_op;
  undefine entry.psn;
end;

-- Only differences of PSNs matter, so every PSN of a QP is taken relative to
-- the una in its memory word, which keeps that una at 0.
procedure ShiftPsn(var psn: psn_t; base: psn_t);
begin
  if !isundefined(psn) then
    psn := (psn + PSN_MOD - base) % PSN_MOD;
  endif;
end;

procedure Rebase(q: qp_t);
var base: psn_t;
begin
  base := memory[q].una;
  ShiftPsn(memory[q].una, base);
  ShiftPsn(shadow[q].una, base);
  if in_d.valid & in_d.qp = q then
    ShiftPsn(in_d.data.una, base);
    ShiftPsn(landed.una, base);
  endif;
  if in_c1.valid & in_c1.qp = q then
    ShiftPsn(in_c1.data.una, base);
  endif;
  if in_c2.valid & in_c2.qp = q then
    ShiftPsn(in_c2.data.una, base);
    ShiftPsn(lookup_c2.psn, base);
  endif;
  if in_w.valid & in_w.qp = q then
    ShiftPsn(w_slice.una, base);
    ShiftPsn(w_grant.una, base);
  endif;
end;

-- CLOCK

procedure Cycle(entering: operation_t; pick: qp_event_t);
var
  sample: context_t;
  w_result: context_t;
  d_data: context_t;
  c1_data: context_t;
  c2_data: context_t;
  state: context_t;
  appended: context_t;
  acked: context_t;
  slice_word: context_t;
  grant_word: context_t;
  use_grant: boolean;
  granted: boolean;
  blocked: boolean;
  held_ok: boolean;
  from_op: boolean;
  lookup: lookup_t;
  meets_write: boolean;
  next_has: array [qp_t] of boolean;
  next_multi: array [qp_t] of boolean;
  untaken: array [qp_t] of -8..8;
  added: boolean;
  taken: boolean;
  lane: 0..PAGES;
  lane_added: boolean;
  lane_taken: boolean;
  appends_behind: 0..3;
  grants_behind: 0..3;
  packets_left: 0..5;
begin
  -- W: the word written, and forwarded to every stage that hit it
  if in_w.valid then
    w_result := WResult();
  else
    ClearContext(w_result);
  endif;

  -- MAP
  -- A lane loads the slice's count less the grant in D, and applies the
  -- packet append in D and the grant being issued, which are younger still.
  -- Without a load those two add and take one, except that a grant takes
  -- nothing from two or more.
  for q: qp_t do
    added := Adding(in_d, q);
    taken := Taking(entering, q);
    if write_hop.valid & write_hop.qp = q then
      lane := write_hop.count;
      if TAKE_IN_D & Taking(in_d, q) & lane != 0 then
        lane := lane - 1;
      endif;
      lane_added := added & ADD_ISSUED;
      lane_taken := taken & TAKE_ISSUED;
      if lane_added & !lane_taken then
        next_has[q] := true;
        next_multi[q] := lane != 0;
      elsif lane_taken & !lane_added then
        next_has[q] := lane > 1;
        next_multi[q] := lane > 2;
      else
        next_has[q] := lane != 0;
        next_multi[q] := lane > 1;
      endif;

      cover "lane takes the grant in D" Taking(in_d, q) & lane != write_hop.count;
      cover "lane adds the append in D" lane_added & !lane_taken;
      cover "lane takes the grant being issued" lane_taken & !lane_added & lane != 0;
      cover "lane with an append and a grant of its QP" lane_added & lane_taken;
    else
      if SAME_QP_HOLDS & added & taken then
        added := false;
        taken := false;
      endif;
      next_has[q] := (has_data[q] & (multi[q] | !taken)) | (!has_data[q] & added);
      next_multi[q] := has_data[q] & ((multi[q] & (STICKY | !taken)) | added);

      cover "grant takes nothing from two or more" has_data[q] & multi[q] & taken & !added;
      cover "append and grant of one QP in one cycle" Adding(in_d, q) & Taking(entering, q);
    endif;

    cover "append adds to a QP whose position is searched" added & memory[q].pos = POS_WAIT;
  endfor;

  -- LOST PACKETS
  -- Outside POS_WAIT the map count is never below the packets that it has
  -- been told of and that no grant in flight takes, up to two.
  for q: qp_t do
    if memory[q].pos = POS_WAIT then
      untaken[q] := 0;
    else
      untaken[q] := Untaken(q, entering);
    endif;
    assert next_has[q] | untaken[q] <= 0 "has_data lost while its QP has a packet to send";
    assert next_multi[q] | untaken[q] <= 1 "map count below the packets its QP has to send";
  endfor;

  -- SKIP
  -- The grant picked now takes R next cycle, when the picker leaves its QP
  -- out if that QP is the only one eligible and holds one. The map must then
  -- know of no packet of the QP beyond the one that this grant takes.
  if pick.valid & next_has[pick.qp] & (!next_multi[pick.qp] | !SKIP_SINGLE) then
    assert untaken[pick.qp] <= 1 "the picker skips a QP with a packet left";
  endif;

  -- LAST PACKET
  -- The grant of a QP's last packet has the count at 0 by the end of its W
  -- cycle, six cycles after its pick, unless an append behind it has been
  -- added.
  if in_w.valid & in_w.client = GRANT then
    if w_took & w_result.pos != POS_VALID then
      assert !next_has[in_w.qp] | Adding(in_d, in_w.qp) | Adding(in_c1, in_w.qp) | Adding(in_c2, in_w.qp)
        "has_data still set after the grant of the last packet";
    endif;
  endif;

  has_data := next_has;
  multi := next_multi;

  -- A read that meets a write of the same word in one cycle is undefined.
  meets_write := entering.valid & in_w.valid & in_w.qp = entering.qp;
  if entering.valid then
    if meets_write then
      ClearContext(sample);
    else
      sample := memory[entering.qp];
    endif;
  endif;

  -- D, C1, C2 forwarding
  if in_d.valid then
    if in_d.hit then
      d_data := w_result;
    elsif in_d.hit_landed & FORWARD_DEPTH >= 3 then
      d_data := landed;
    else
      d_data := in_d.data;
    endif;
  endif;
  if in_c1.valid then
    if in_c1.hit then
      c1_data := w_result;
    else
      c1_data := in_c1.data;
    endif;
  endif;
  if in_c2.valid then
    if in_c2.hit then
      c2_data := w_result;
    else
      c2_data := in_c2.data;
    endif;
  endif;

  -- C1: the grant's lookup. Behind a grant of the same QP whose own lookup
  -- held, it is the packet after that grant's, whether that grant goes ahead
  -- or not.
  ClearLookup(lookup);
  if in_c1.valid & in_c1.client = GRANT then
    assert !isundefined(c1_data.una) "read data taken from a word written in the read cycle";
    if in_c2.valid & in_c2.client = GRANT & in_c2.qp = in_c1.qp & lookup_c2.ok then
      lookup.ok := true;
      lookup.from_op := false;
      lookup.psn := (lookup_c2.psn + 1) % PSN_MOD;
    else
      lookup.from_op := c1_data.pos = POS_NONE & in_c1.with_append;
      lookup.ok := c1_data.pos = POS_VALID | lookup.from_op;
      lookup.psn := Absolute(c1_data, c1_data.nxt);
    endif;
  endif;

  -- C2
  granted := false;
  if in_c2.valid then
    assert !isundefined(c2_data.una) "read data taken from a word written in the read cycle";
    assert c2_data = shadow[in_c2.qp] "operation computed from stale context";

    use_grant := false;
    ClearContext(grant_word);
    switch in_c2.client
    case APPEND:
      slice_word := Append(c2_data);
      shadow[in_c2.qp] := Append(shadow[in_c2.qp]);
    case ACK:
      slice_word := Ack(c2_data);
      shadow[in_c2.qp] := Ack(shadow[in_c2.qp]);
    case REWIND:
      slice_word := Rewind(c2_data);
      shadow[in_c2.qp] := Rewind(shadow[in_c2.qp]);
    case FOUND:
      slice_word := Found(c2_data);
      shadow[in_c2.qp] := Found(shadow[in_c2.qp]);
    case GRANT:
      -- The grant computation reads the grant word of a chained grant ahead,
      -- and otherwise the slice word, never the grant word, of the stage in W.
      if chain then
        state := w_grant;
      elsif in_c2.hit then
        state := w_slice;
      else
        state := in_c2.data;
      endif;
      assert !isundefined(state.una) "grant computed from a word that W does not write";
      assert state = c2_data "grant computation and slice read different words";

      appended := state;
      if in_c2.with_append then
        appended := Append(state);
      endif;
      acked := appended;
      if in_c2.with_ack then
        acked := Ack(appended);
      endif;
      blocked := in_c2.with_ack & AckOk(appended) & !AckShifts(appended);
      held_ok := appended.pos = POS_VALID;
      from_op := state.pos = POS_NONE & in_c2.with_append;
      granted := lookup_c2.ok & held_ok & lookup_c2.psn = Absolute(appended, appended.nxt)
               & lookup_c2.from_op = from_op & !blocked;

      -- The slice's own word applies the append and the ACK, and W takes it
      -- only for a blocked grant.
      if in_c2.with_ack then
        slice_word := acked;
      else
        ClearContext(slice_word);
      endif;

      -- The grant word is made before the ACK and shifted by it.
      if granted then
        grant_word := Grant(appended);
      else
        grant_word := appended;
      endif;
      if in_c2.with_ack & AckShifts(appended) then
        grant_word.una := (grant_word.una + 1) % PSN_MOD;
        grant_word.nxt := grant_word.nxt - 1;
        grant_word.max := grant_word.max - 1;
        grant_word.ready := grant_word.ready - 1;
      endif;
      use_grant := !blocked;

      shadow[in_c2.qp] := acked;
      if granted then
        assert Absolute(shadow[in_c2.qp], shadow[in_c2.qp].nxt) = lookup_c2.psn "grant sends a packet other than the one at nxt";
        shadow[in_c2.qp] := Grant(shadow[in_c2.qp]);
      endif;

      cover "grant right behind a grant" in_w.valid & in_w.client = GRANT & in_w.qp = in_c2.qp & granted;
      cover "predicted lookup used" granted & in_w.valid & in_w.client = GRANT & in_w.qp = in_c2.qp & chain;
      cover "append and ACK merged into a grant that goes ahead" in_c2.with_append & in_c2.with_ack & granted & AckOk(appended);
      cover "merged ACK blocks the grant" blocked;
      cover "merged ACK past a rewound nxt" blocked & appended.nxt = 0;
      cover "grant behind a blocked grant" in_w.valid & in_w.client = GRANT & in_w.qp = in_c2.qp & !w_use_grant & granted;
      cover "append merged into a grant of an empty QP" in_c2.with_append & state.nxt = state.ready & granted;
    endswitch;

    cover "append right behind the emptying grant" in_c2.client = GRANT & shadow[in_c2.qp].nxt = shadow[in_c2.qp].ready
      & in_c1.valid & in_c1.client = APPEND & in_c1.qp = in_c2.qp;
    cover "rewind while a grant is in flight" in_c2.client = REWIND & in_w.valid & in_w.client = GRANT & in_w.qp = in_c2.qp;
  endif;

  -- W writes
  if in_w.valid then
    memory[in_w.qp] := w_result;
  endif;

  -- UPDATE FROM W
  -- It counts the packets of its QP that no grant behind it in D, C1 or C2
  -- takes, with the appends behind it, so that it undoes none of them.
  ClearUpdate(write_hop);
  if in_w.valid then
    grants_behind := 0;
    appends_behind := 0;
    if in_c2.valid & in_c2.hit then
      if COUNT_GRANTS & Taking(in_c2, in_c2.qp) then grants_behind := grants_behind + 1; endif;
      if COUNT_APPENDS & Adding(in_c2, in_c2.qp) then appends_behind := appends_behind + 1; endif;
    endif;
    if in_c1.valid & in_c1.hit then
      if COUNT_GRANTS & Taking(in_c1, in_c1.qp) then grants_behind := grants_behind + 1; endif;
      if COUNT_APPENDS & Adding(in_c1, in_c1.qp) then appends_behind := appends_behind + 1; endif;
    endif;
    if in_d.valid & in_d.hit then
      if COUNT_GRANTS & Taking(in_d, in_d.qp) then grants_behind := grants_behind + 1; endif;
      if COUNT_APPENDS & Adding(in_d, in_d.qp) then appends_behind := appends_behind + 1; endif;
    endif;
    packets_left := w_result.ready - w_result.nxt + appends_behind;
    write_hop.valid := true;
    write_hop.qp := in_w.qp;
    if (w_result.pos = POS_WAIT & WAIT_CLEARS) | packets_left <= grants_behind then
      write_hop.count := 0;
    else
      write_hop.count := packets_left - grants_behind;
    endif;
    cover "update from W counts a grant behind it" grants_behind >= 1;
    cover "update from W counts an append behind it" appends_behind >= 1;
    cover "update from W of two or more" write_hop.count >= 2;
  endif;

  -- advance
  if meets_write then
    landed := w_result;
  else
    ClearContext(landed);
  endif;

  chain := in_c1.valid & in_c1.client = GRANT & in_c2.valid & in_c2.client = GRANT
         & in_c1.qp = in_c2.qp & use_grant;

  in_w := in_c2;
  if in_c2.valid then
    w_slice := slice_word;
    w_grant := grant_word;
    w_use_grant := in_c2.client = GRANT & use_grant;
    in_w.hit := false;
  else
    ClearContext(w_slice);
    ClearContext(w_grant);
    w_use_grant := false;
  endif;
  if in_c2.valid & in_c2.client = GRANT then
    w_took := granted;
  else
    undefine w_took;
  endif;
  ClearContext(in_w.data);

  in_c2 := in_c1;
  if in_c1.valid then
    in_c2.data := c1_data;
    in_c2.hit := in_c2.valid & in_w.valid & in_c1.qp = in_w.qp;
    lookup_c2 := lookup;
  else
    ClearLookup(lookup_c2);
  endif;

  in_c1 := in_d;
  if in_d.valid then
    in_c1.data := d_data;
    in_c1.hit := in_w.valid & in_d.qp = in_w.qp;
    undefine in_c1.hit_landed;
  endif;

  in_d := entering;
  if entering.valid then
    in_d.data := sample;
    in_d.hit := in_w.valid & entering.qp = in_w.qp;
    in_d.hit_landed := meets_write;
  endif;

  picked := pick;

  for q: qp_t do
    Rebase(q);
  endfor;
end;

-- START

startstate
begin
  for q: qp_t do
    memory[q].una := 0;
    memory[q].nxt := 0;
    memory[q].max := 0;
    memory[q].ready := 0;
    memory[q].pos := POS_NONE;
    has_data[q] := false;
    multi[q] := false;
  endfor;
  shadow := memory;
  ClearOperation(in_d);
  ClearOperation(in_c1);
  ClearOperation(in_c2);
  ClearOperation(in_w);
  ClearLookup(lookup_c2);
  chain := false;
  ClearContext(landed);
  ClearContext(w_slice);
  ClearContext(w_grant);
  w_use_grant := false;
  undefine w_took;
  ClearEvent(picked);
  ClearUpdate(write_hop);
end;

-- CLIENTS
-- The picker reads has_data and registers its grant, which takes R in the
-- next cycle ahead of every other client. It comes back to the QP of the
-- grant being issued only when no other QP is eligible, and then skips it if
-- that grant takes a packet and the QP holds one.

function Skipped(next: qp_t; with_append: boolean): boolean;
begin
  return next = picked.qp & !with_append & (!multi[next] | !SKIP_SINGLE);
end;

ruleset with_append: boolean; with_ack: boolean do
  rule "grant"
    picked.valid
    & (!with_append | shadow[picked.qp].ready + AppendsInFlight(picked.qp) < PAGES)
  ==>
  var op: operation_t;
  var pick: qp_event_t;
  begin
    ClearOperation(op);
    op.valid := true;
    op.client := GRANT;
    op.qp := picked.qp;
    op.with_append := with_append;
    op.with_ack := with_ack;
    ClearEvent(pick);
    Cycle(op, pick);
  end;

  ruleset next: qp_t do
    rule "grant and pick"
      picked.valid
      & (!with_append | shadow[picked.qp].ready + AppendsInFlight(picked.qp) < PAGES)
      & has_data[next] & RoomNext(true) & !Skipped(next, with_append)
    ==>
    var op: operation_t;
    var pick: qp_event_t;
    begin
      ClearOperation(op);
      op.valid := true;
      op.client := GRANT;
      op.qp := picked.qp;
      op.with_append := with_append;
      op.with_ack := with_ack;
      pick.valid := true;
      pick.qp := next;
      Cycle(op, pick);
    end;
  end;
end;

rule "idle"
  !picked.valid
==>
var nothing: operation_t;
var pick: qp_event_t;
begin
  ClearOperation(nothing);
  ClearEvent(pick);
  Cycle(nothing, pick);
end;

ruleset next: qp_t do
  rule "idle and pick"
    !picked.valid & has_data[next] & RoomNext(false)
  ==>
  var nothing: operation_t;
  var pick: qp_event_t;
  begin
    ClearOperation(nothing);
    pick.valid := true;
    pick.qp := next;
    Cycle(nothing, pick);
  end;
end;

function ClientReady(client: client_t; qp: qp_t): boolean;
begin
  return client != GRANT & InFlight() < IN_FLIGHT
       & (client != APPEND | shadow[qp].ready + AppendsInFlight(qp) < PAGES)
       & (client != FOUND | memory[qp].pos = POS_WAIT & shadow[qp].pos = POS_WAIT);
end;

ruleset client: client_t; qp: qp_t do
  rule "issue"
    !picked.valid & ClientReady(client, qp)
  ==>
  var op: operation_t;
  var pick: qp_event_t;
  begin
    ClearOperation(op);
    op.valid := true;
    op.client := client;
    op.qp := qp;
    op.with_append := false;
    op.with_ack := false;
    ClearEvent(pick);
    Cycle(op, pick);
  end;

  ruleset next: qp_t do
    rule "issue and pick"
      !picked.valid & ClientReady(client, qp) & has_data[next] & RoomNext(true)
    ==>
    var op: operation_t;
    var pick: qp_event_t;
    begin
      ClearOperation(op);
      op.valid := true;
      op.client := client;
      op.qp := qp;
      op.with_append := false;
      op.with_ack := false;
      pick.valid := true;
      pick.qp := next;
      Cycle(op, pick);
    end;
  end;
end;

-- PROPERTIES

invariant "has_data matches the context once the QP is idle"
  forall q: qp_t do
    Busy(q) | has_data[q] = (memory[q].pos = POS_VALID)
  end;

invariant "multi matches the context once the QP is idle"
  forall q: qp_t do
    Busy(q) | multi[q] = (memory[q].pos = POS_VALID & memory[q].ready - memory[q].nxt >= 2)
  end;

invariant "memory matches the shadow once the QP is idle"
  forall q: qp_t do
    Busy(q) | memory[q] = shadow[q]
  end;
