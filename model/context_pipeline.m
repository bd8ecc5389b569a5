-- SIZES

const
  QPS: 2;
  PSN_MOD: 4;
  PAGES: 2;
  FORWARD_DEPTH: 3;   -- W, then the two writes that landed after the read
  SET_STAGE: 3;       -- an append sends its has_data set from W
  SET_WINS: true;

type
  qp_t: 0..QPS-1;
  psn_t: 0..PSN_MOD-1;
  client_t: enum { GRANT, APPEND, ACK, REWIND, MERGED };   -- MERGED is an append taken into a grant

  context_t: record
    send: psn_t;
    ready: psn_t;
    una: psn_t;
  end;

  operation_t: record
    valid: boolean;
    client: client_t;
    qp: qp_t;
    data: context_t;   -- read data in D and C, result in W
  end;

  landed_t: record
    valid: boolean;
    qp: qp_t;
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
  in_c: operation_t;
  in_w: operation_t;
  landed_1: landed_t;   -- wrote at the end of the last cycle
  landed_2: landed_t;   -- wrote in the same cycle as the read now in C

  set_hop: map_update_t;
  write_hop: map_update_t;

  shadow: array [qp_t] of context_t;

-- HELPERS

function Increment(value: psn_t): psn_t;
begin
  return (value + 1) % PSN_MOD;
end;

function Occupied(c: context_t): psn_t;
begin
  return (c.ready + PSN_MOD - c.una) % PSN_MOD;
end;

function Apply(client: client_t; c: context_t): context_t;
var next: context_t;
begin
  next := c;
  switch client
  case GRANT:
    if c.send != c.ready then
      next.send := Increment(c.send);
    endif;
  case APPEND:
    next.ready := Increment(c.ready);
  case MERGED:
    next.ready := Increment(c.ready);
    next.send := Increment(c.send);
  case ACK:
    if c.una != c.send then
      next.una := Increment(c.una);
    endif;
  case REWIND:
    next.send := c.una;
  endswitch;
  return next;
end;

function AppendsInFlight(qp: qp_t): psn_t;
var count: psn_t;
begin
  count := 0;
  if in_d.valid & (in_d.client = APPEND | in_d.client = MERGED) & in_d.qp = qp then
    count := count + 1;
  endif;
  if in_c.valid & (in_c.client = APPEND | in_c.client = MERGED) & in_c.qp = qp then
    count := count + 1;
  endif;
  return count;
end;

function Busy(qp: qp_t): boolean;
begin
  return (in_d.valid & in_d.qp = qp) | (in_c.valid & in_c.qp = qp)
       | (in_w.valid & in_w.qp = qp) | (set_hop.valid & set_hop.qp = qp)
       | (write_hop.valid & write_hop.qp = qp);
end;

procedure ClearOperation(var op: operation_t);
begin
  op.valid := false;
  undefine op.client;
  undefine op.qp;
  undefine op.data;
end;

procedure ClearLanded(var entry: landed_t);
begin
  entry.valid := false;
  undefine entry.qp;
end;

procedure ClearUpdate(var update: map_update_t);
begin
  update.valid := false;
  undefine update.qp;
  undefine update.value;
end;

-- FORWARDING

-- Landed entries keep only the QP. Their data is the memory word, since
-- nothing newer for that QP has landed.
function Forward(): context_t;
begin
  if FORWARD_DEPTH >= 1 & in_w.valid & in_w.qp = in_c.qp then
    return in_w.data;
  elsif FORWARD_DEPTH >= 2 & landed_1.valid & landed_1.qp = in_c.qp then
    return memory[in_c.qp];
  elsif FORWARD_DEPTH >= 3 & landed_2.valid & landed_2.qp = in_c.qp then
    return memory[in_c.qp];
  else
    return in_c.data;
  endif;
end;

-- CLOCK

procedure Cycle(entering: operation_t);
var
  sample: context_t;
  input: context_t;
  result: context_t;
  set_from: operation_t;
begin
  -- map bits
  if write_hop.valid then
    has_data[write_hop.qp] := write_hop.value;
  endif;
  if set_hop.valid & (SET_WINS | !write_hop.valid | write_hop.qp != set_hop.qp) then
    has_data[set_hop.qp] := true;
  endif;

  -- A read that meets a write of the same word in one cycle is undefined.
  if entering.valid then
    if in_w.valid & in_w.qp = entering.qp then
      undefine sample;
    else
      sample := memory[entering.qp];
    endif;
  endif;

  -- C
  if in_c.valid then
    input := Forward();
    assert !isundefined(input.send) "read data taken from a word written in the read cycle";
    assert input = shadow[in_c.qp] "operation computed from stale context";
    result := Apply(in_c.client, input);
    shadow[in_c.qp] := Apply(in_c.client, shadow[in_c.qp]);

    cover "append merged into a grant" in_c.client = MERGED & input.send = input.ready;
    cover "grant right behind a grant" in_c.client = GRANT & in_w.valid & in_w.client = GRANT & in_w.qp = in_c.qp;
    cover "append right behind the emptying grant" in_c.client = GRANT & result.send = result.ready
      & in_d.valid & in_d.client = APPEND & in_d.qp = in_c.qp;
    cover "append meets the ACK that empties the list" in_c.client = ACK & result.una = result.ready
      & in_d.valid & in_d.client = APPEND & in_d.qp = in_c.qp;
    cover "rewind while a grant is in flight" in_c.client = REWIND & in_w.valid & in_w.client = GRANT & in_w.qp = in_c.qp;
  endif;

  -- W
  if in_w.valid then
    memory[in_w.qp] := in_w.data;
  endif;

  -- map hops
  switch SET_STAGE
  case 0: set_from := entering;
  case 1: set_from := in_d;
  case 2: set_from := in_c;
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
  if in_w.valid & in_w.client = GRANT & in_w.data.send = in_w.data.ready then
    write_hop.valid := true;
    write_hop.qp := in_w.qp;
    write_hop.value := false;
  elsif in_w.valid & in_w.client = MERGED then
    write_hop.valid := true;
    write_hop.qp := in_w.qp;
    write_hop.value := in_w.data.send != in_w.data.ready;
  elsif in_w.valid & in_w.client = REWIND & in_w.data.send != in_w.data.ready then
    write_hop.valid := true;
    write_hop.qp := in_w.qp;
    write_hop.value := true;
  endif;

  -- advance
  landed_2 := landed_1;
  if in_w.valid then
    landed_1.valid := true;
    landed_1.qp := in_w.qp;
  else
    ClearLanded(landed_1);
  endif;

  in_w := in_c;
  if in_c.valid then
    in_w.data := result;
  endif;
  in_c := in_d;

  in_d := entering;
  if entering.valid then
    in_d.data := sample;
  endif;
end;

-- START

startstate
begin
  for q: qp_t do
    memory[q].send := 0;
    memory[q].ready := 0;
    memory[q].una := 0;
    has_data[q] := false;
  endfor;
  shadow := memory;
  ClearOperation(in_d);
  ClearOperation(in_c);
  ClearOperation(in_w);
  ClearLanded(landed_1);
  ClearLanded(landed_2);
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
    (client != GRANT & client != MERGED | has_data[qp])
    & (client != APPEND & client != MERGED | Occupied(shadow[qp]) + AppendsInFlight(qp) < PAGES)
  ==>
  var op: operation_t;
  begin
    op.valid := true;
    op.client := client;
    op.qp := qp;
    undefine op.data;
    Cycle(op);
  end;
end;

-- PROPERTIES

invariant "has_data matches the context once the QP is idle"
  forall q: qp_t do
    Busy(q) | has_data[q] = (memory[q].send != memory[q].ready)
  end;

invariant "memory matches the shadow once the QP is idle"
  forall q: qp_t do
    Busy(q) | memory[q] = shadow[q]
  end;
