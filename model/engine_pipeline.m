-- SIZES

const
  QPS: 2;
  RATE_MAX: 3;
  TOKEN_MAX: 2;
  FORWARD_DEPTH: 3;   -- W, then the two writes that landed after the read
  MAP_LOOKBACK: 2;    -- earlier decode cycles that also cancel a release

type
  qp_t: 0..QPS-1;
  rate_t: 1..RATE_MAX;
  token_t: -1..TOKEN_MAX;
  client_t: enum { CNP, DEBIT, SWEEP };

  rate_state_t: record
    rate: rate_t;
    tokens: token_t;
  end;

  operation_t: record
    valid: boolean;
    client: client_t;
    qp: qp_t;
    data: rate_state_t;   -- read data in D and C, result in W
  end;

  tag_t: record
    valid: boolean;
    qp: qp_t;
  end;

-- STATE

var
  memory: array [qp_t] of rate_state_t;
  hold: array [qp_t] of boolean;

  hop_1: tag_t;         -- CNP in the first register hop
  hop_2: tag_t;         -- CNP in the second register hop
  port: tag_t;          -- CNP that takes the read port next cycle
  debit: tag_t;         -- debit waiting for the read port
  sweep: qp_t;

  in_d: operation_t;
  in_c: operation_t;
  in_w: operation_t;
  landed_1: tag_t;
  landed_2: tag_t;

  release_1: tag_t;
  release_2: tag_t;     -- applied to the map at the end of this cycle

  shadow: array [qp_t] of rate_state_t;

-- HELPERS

function Apply(client: client_t; s: rate_state_t): rate_state_t;
var next: rate_state_t;
begin
  next := s;
  switch client
  case CNP:
    if s.rate > 1 then
      next.rate := s.rate - 1;
    endif;
    if s.tokens > next.rate then
      next.tokens := next.rate;
    endif;
  case DEBIT:
    if s.tokens > -1 then
      next.tokens := s.tokens - 1;
    endif;
  case SWEEP:
    if s.tokens + s.rate > TOKEN_MAX then
      next.tokens := TOKEN_MAX;
    else
      next.tokens := s.tokens + s.rate;
    endif;
    if s.rate < RATE_MAX then
      next.rate := s.rate + 1;
    endif;
  endswitch;
  return next;
end;

function Holds(tag: tag_t; qp: qp_t): boolean;
begin
  return tag.valid & tag.qp = qp;
end;

function CnpAt(op: operation_t; qp: qp_t): boolean;
begin
  return op.valid & op.client = CNP & op.qp = qp;
end;

-- CNP for qp decoded but not yet written back
function CnpInFlight(qp: qp_t): boolean;
begin
  return Holds(hop_1, qp) | Holds(hop_2, qp) | Holds(port, qp)
       | CnpAt(in_d, qp) | CnpAt(in_c, qp) | CnpAt(in_w, qp);
end;

procedure ClearOperation(var op: operation_t);
begin
  op.valid := false;
  undefine op.client;
  undefine op.qp;
  undefine op.data;
end;

procedure ClearTag(var tag: tag_t);
begin
  tag.valid := false;
  undefine tag.qp;
end;

procedure SetTag(var tag: tag_t; qp: qp_t);
begin
  tag.valid := true;
  tag.qp := qp;
end;

-- FORWARDING

function Forward(): rate_state_t;
begin
  if FORWARD_DEPTH >= 1 & in_w.valid & in_w.qp = in_c.qp then
    return in_w.data;
  elsif FORWARD_DEPTH >= 2 & Holds(landed_1, in_c.qp) then
    return memory[in_c.qp];
  elsif FORWARD_DEPTH >= 3 & Holds(landed_2, in_c.qp) then
    return memory[in_c.qp];
  else
    return in_c.data;
  endif;
end;

-- CLOCK

procedure Cycle(decoded: tag_t; arriving_debit: tag_t);
var
  entering: operation_t;
  sample: rate_state_t;
  input: rate_state_t;
  result: rate_state_t;
  cancel: boolean;
begin
  -- map bits
  if release_2.valid then
    cancel := Holds(decoded, release_2.qp);
    if MAP_LOOKBACK >= 1 then
      cancel := cancel | Holds(hop_1, release_2.qp);
    endif;
    if MAP_LOOKBACK >= 2 then
      cancel := cancel | Holds(hop_2, release_2.qp);
    endif;
    if !cancel then
      assert !CnpInFlight(release_2.qp) "hold released while a later CNP is in flight";
      hold[release_2.qp] := false;
    endif;
  endif;
  if decoded.valid then
    hold[decoded.qp] := true;
  endif;

  -- read port priority
  entering.valid := true;
  undefine entering.data;
  if port.valid then
    entering.client := CNP;
    entering.qp := port.qp;
  elsif debit.valid then
    entering.client := DEBIT;
    entering.qp := debit.qp;
    ClearTag(debit);
  else
    entering.client := SWEEP;
    entering.qp := sweep;
    sweep := (sweep + 1) % QPS;
  endif;

  if in_w.valid & in_w.qp = entering.qp then
    undefine sample;
  else
    sample := memory[entering.qp];
  endif;

  -- C
  if in_c.valid then
    input := Forward();
    assert !isundefined(input.rate) "read data taken from a word written in the read cycle";
    assert input = shadow[in_c.qp] "operation computed from stale rate state";
    result := Apply(in_c.client, input);
    shadow[in_c.qp] := Apply(in_c.client, shadow[in_c.qp]);

    cover "sweep right behind a CNP" in_c.client = SWEEP & CnpAt(in_w, in_c.qp);
    cover "CNP, debit and sweep in flight on one QP" in_c.client = SWEEP
      & in_w.valid & in_w.qp = in_c.qp & in_d.valid & in_d.qp = in_c.qp
      & in_w.client != in_d.client & in_w.client != SWEEP & in_d.client != SWEEP;
    cover "two CNPs on one QP in flight" in_c.client = CNP
      & (CnpAt(in_w, in_c.qp) | CnpAt(in_d, in_c.qp) | Holds(port, in_c.qp));
  endif;

  -- W and hold release
  release_2 := release_1;
  ClearTag(release_1);
  if in_w.valid then
    memory[in_w.qp] := in_w.data;
    if in_w.client = CNP
       & !(Holds(hop_1, in_w.qp) | Holds(hop_2, in_w.qp) | Holds(port, in_w.qp)
           | CnpAt(in_d, in_w.qp) | CnpAt(in_c, in_w.qp)) then
      SetTag(release_1, in_w.qp);
    endif;
  endif;

  -- advance
  landed_2 := landed_1;
  if in_w.valid then
    SetTag(landed_1, in_w.qp);
  else
    ClearTag(landed_1);
  endif;

  in_w := in_c;
  if in_c.valid then
    in_w.data := result;
  endif;
  in_c := in_d;
  in_d := entering;
  in_d.data := sample;

  port := hop_2;
  hop_2 := hop_1;
  hop_1 := decoded;

  if arriving_debit.valid then
    debit := arriving_debit;
  endif;
end;

-- START

startstate
begin
  for q: qp_t do
    memory[q].rate := RATE_MAX;
    memory[q].tokens := 0;
    hold[q] := false;
  endfor;
  shadow := memory;
  ClearTag(hop_1);
  ClearTag(hop_2);
  ClearTag(port);
  ClearTag(debit);
  sweep := 0;
  ClearOperation(in_d);
  ClearOperation(in_c);
  ClearOperation(in_w);
  ClearTag(landed_1);
  ClearTag(landed_2);
  ClearTag(release_1);
  ClearTag(release_2);
end;

-- EVENTS

-- Choice 0 is no event, choice q + 1 is an event for QP q.
ruleset cnp_choice: 0..QPS; debit_choice: 0..QPS do
  rule "cycle"
    debit_choice = 0 | !debit.valid
  ==>
  var
    decoded: tag_t;
    arriving_debit: tag_t;
  begin
    ClearTag(decoded);
    if cnp_choice > 0 then
      SetTag(decoded, cnp_choice - 1);
    endif;
    ClearTag(arriving_debit);
    if debit_choice > 0 then
      SetTag(arriving_debit, debit_choice - 1);
    endif;
    Cycle(decoded, arriving_debit);
  end;
end;

-- PROPERTIES

invariant "hold stays set while a CNP is in flight"
  forall q: qp_t do
    !CnpInFlight(q) | hold[q]
  end;

invariant "hold clears after the last CNP"
  forall q: qp_t do
    CnpInFlight(q) | Holds(release_1, q) | Holds(release_2, q) | !hold[q]
  end;
