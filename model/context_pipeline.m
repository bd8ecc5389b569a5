-- SIZES

const
  QPS: 2;
  PSN_MOD: 3;         -- tells apart the three positions that two pages allow
  PAGES: 2;
  IN_FLIGHT: 4;       -- at most this many operations in D, C1, C2 and W after an issue
  FORWARD_DEPTH: 3;   -- D takes C2's result and the word landed in the read cycle
  SET_STAGE: 3;       -- an append sends its has_data set from W
  SET_WINS: true;

type
  qp_t: scalarset(QPS);
  psn_t: 0..PSN_MOD-1;
  offset_t: 0..PAGES;
  client_t: enum { GRANT, APPEND, ACK, REWIND };

  -- PSNs of the send position, of one past the highest sent and of one past
  -- the last ready packet, as offsets from una, as in the built state word
  context_t: record
    una: psn_t;
    nxt: offset_t;
    max: offset_t;
    ready: offset_t;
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
    psn: psn_t;             -- absolute PSN of the packet found
  end;

  map_update_t: record
    valid: boolean;
    qp: qp_t;
    value: boolean;
  end;

-- STATE

var
  memory: array [qp_t] of context_t;
  has_data: array [qp_t] of boolean;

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

  set_hop: map_update_t;
  write_hop: map_update_t;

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
  return next;
end;

-- An ACK acknowledges the oldest sent packet. Past a rewound nxt it moves nxt
-- up to the new una.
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
  return next;
end;

function Rewind(c: context_t): context_t;
var next: context_t;
begin
  next := c;
  next.nxt := 0;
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

function Busy(qp: qp_t): boolean;
begin
  return (in_d.valid & in_d.qp = qp) | (in_c1.valid & in_c1.qp = qp)
       | (in_c2.valid & in_c2.qp = qp) | (in_w.valid & in_w.qp = qp)
       | (set_hop.valid & set_hop.qp = qp) | (write_hop.valid & write_hop.qp = qp);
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
  undefine update.value;
end;

procedure ClearLookup(var entry: lookup_t);
begin
  undefine entry.ok;
  undefine entry.psn;
end;

-- CLOCK

procedure Cycle(entering: operation_t);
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
  lookup: lookup_t;
  update_value: boolean;
  set_from: operation_t;
  meets_write: boolean;
begin
  -- map bits
  if write_hop.valid then
    has_data[write_hop.qp] := write_hop.value;
  endif;
  if set_hop.valid & (SET_WINS | !write_hop.valid | write_hop.qp != set_hop.qp) then
    has_data[set_hop.qp] := true;
  endif;

  -- W: the word written, and forwarded to every stage that hit it
  if in_w.valid then
    w_result := WResult();
  else
    ClearContext(w_result);
  endif;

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

  -- C1: the grant's lookup. Behind a grant of the same QP in C2 it is the
  -- packet after that grant's, whether that grant goes ahead or not.
  ClearLookup(lookup);
  if in_c1.valid & in_c1.client = GRANT then
    assert !isundefined(c1_data.una) "read data taken from a word written in the read cycle";
    if in_c2.valid & in_c2.client = GRANT & in_c2.qp = in_c1.qp then
      lookup.ok := lookup_c2.ok;
      lookup.psn := (lookup_c2.psn + 1) % PSN_MOD;
    else
      lookup.ok := c1_data.nxt != c1_data.ready | in_c1.with_append;
      lookup.psn := Absolute(c1_data, c1_data.nxt);
    endif;
  endif;

  -- C2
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
      held_ok := appended.nxt != appended.ready;
      granted := lookup_c2.ok & held_ok & lookup_c2.psn = Absolute(appended, appended.nxt) & !blocked;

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

  -- map hops
  switch SET_STAGE
  case 0: set_from := entering;
  case 1: set_from := in_d;
  case 2: set_from := in_c2;
  else set_from := in_w;
  endswitch;
  if set_from.valid & set_from.client = APPEND then
    set_hop.valid := true;
    set_hop.qp := set_from.qp;
    set_hop.value := true;
  else
    ClearUpdate(set_hop);
  endif;

  ClearUpdate(write_hop);
  if in_w.valid & in_w.client != APPEND then
    update_value := w_result.nxt != w_result.ready;
    write_hop.valid := true;
    write_hop.qp := in_w.qp;
    write_hop.value := update_value;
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
end;

-- START

startstate
begin
  for q: qp_t do
    memory[q].una := 0;
    memory[q].nxt := 0;
    memory[q].max := 0;
    memory[q].ready := 0;
    has_data[q] := false;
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
  ClearUpdate(set_hop);
  ClearUpdate(write_hop);
end;

-- CLIENTS

rule "idle"
  true
==>
var nothing: operation_t;
begin
  ClearOperation(nothing);
  Cycle(nothing);
end;

ruleset client: client_t; qp: qp_t do
  rule "issue"
    client != GRANT & InFlight() < IN_FLIGHT
    & (client != APPEND | shadow[qp].ready + AppendsInFlight(qp) < PAGES)
  ==>
  var op: operation_t;
  begin
    ClearOperation(op);
    op.valid := true;
    op.client := client;
    op.qp := qp;
    op.with_append := false;
    op.with_ack := false;
    Cycle(op);
  end;
end;

ruleset qp: qp_t; with_append: boolean; with_ack: boolean do
  rule "grant"
    has_data[qp] & InFlight() < IN_FLIGHT
    & (!with_append | shadow[qp].ready + AppendsInFlight(qp) < PAGES)
  ==>
  var op: operation_t;
  begin
    ClearOperation(op);
    op.valid := true;
    op.client := GRANT;
    op.qp := qp;
    op.with_append := with_append;
    op.with_ack := with_ack;
    Cycle(op);
  end;
end;

-- PROPERTIES

invariant "has_data matches the context once the QP is idle"
  forall q: qp_t do
    Busy(q) | has_data[q] = (memory[q].nxt != memory[q].ready)
  end;

invariant "memory matches the shadow once the QP is idle"
  forall q: qp_t do
    Busy(q) | memory[q] = shadow[q]
  end;
