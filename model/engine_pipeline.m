-- SIZES

const
  QPS: 2;
  RATE_MAX: 2;
  TOKEN_MAX: 2;
  FORWARD_W: true;      -- D takes the word that W writes
  FORWARD_X2: true;     -- X1 takes the word of the operation that was in X2 when it was in D
  FORWARD_WRITTEN: true; -- D takes the word that W wrote in the read cycle
  BLOCK_R: true;        -- wait while the QP was issued the cycle before
  SQUASH_DEBIT: true;   -- a CNP drops a debit of its QP from R and the debit is issued again
  COUNT_JOINS: true;    -- a CNP that joins a waiting entry of its QP adds one to its count
  CNP_LIMIT: 3;         -- CNPs of one QP decoded and not yet applied, a bound on the inputs
  MAP_LOOKBACK: 3;      -- earlier cnp_hold cycles that also cancel an update at the map
  LATER_AT_INPUT: true; -- the engine also counts a CNP at its input as a later one

type
  qp_t: 0..QPS-1;
  count_t: 0..CNP_LIMIT;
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
    data: rate_state_t;   -- read data in D, input in X1, result in X2 and W
    forward: boolean;     -- X1 takes the word from W
    before: boolean;      -- positive tokens before the operation, in X2
  end;

  tag_t: record
    valid: boolean;
    qp: qp_t;
  end;

  entry_t: record
    valid: boolean;
    qp: qp_t;
    count: count_t;       -- CNPs of the QP waiting in this entry
  end;

  update_t: record
    valid: boolean;
    qp: qp_t;
    token_ok: boolean;
  end;

-- STATE

var
  memory: array [qp_t] of rate_state_t;
  rate_ok: array [qp_t] of boolean;     -- map bit: positive tokens and no CNP in progress

  hop_1: tag_t;         -- CNP decoded at the map last cycle, in the top's first register
  hop_2: tag_t;         -- in the second register, at the engine input
  hop_3: tag_t;         -- decoded three cycles ago, only in the map's history
  queue: array [qp_t] of entry_t;  -- CNP queue, one entry per waiting QP, oldest first
  debit: tag_t;         -- debit waiting for the read port
  retry: tag_t;         -- debit dropped from R for a CNP, issued again first
  sweep: qp_t;

  in_r: operation_t;
  in_d: operation_t;
  in_x1: operation_t;
  in_x2: operation_t;
  in_w: operation_t;

  update_1: update_t;   -- engine output register
  update_2: update_t;   -- the top's register, applied to the map at the end of this cycle

  shadow: array [qp_t] of rate_state_t;
  pending: array [qp_t] of count_t;     -- CNPs decoded and not yet applied in X1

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

function At(op: operation_t; qp: qp_t): boolean;
begin
  return op.valid & op.qp = qp;
end;

function CnpAt(op: operation_t; qp: qp_t): boolean;
begin
  return op.valid & op.client = CNP & op.qp = qp;
end;

function Queued(qp: qp_t): boolean;
begin
  return exists i: qp_t do queue[i].valid & queue[i].qp = qp endexists;
end;

-- CNP for qp decoded at the map and not yet past write-back
function CnpInFlight(qp: qp_t): boolean;
begin
  return Holds(hop_1, qp) | Holds(hop_2, qp) | Queued(qp)
       | CnpAt(in_r, qp) | CnpAt(in_d, qp) | CnpAt(in_x1, qp) | CnpAt(in_x2, qp) | CnpAt(in_w, qp);
end;

function DebitInFlight(qp: qp_t): boolean;
begin
  return Holds(retry, qp) | (At(in_d, qp) & in_d.client = DEBIT) | (At(in_x1, qp) & in_x1.client = DEBIT)
       | (At(in_x2, qp) & in_x2.client = DEBIT) | (At(in_w, qp) & in_w.client = DEBIT);
end;

-- nothing for qp between the map and the memory
function Settled(qp: qp_t): boolean;
begin
  return !CnpInFlight(qp) & !Holds(retry, qp)
       & !At(in_r, qp) & !At(in_d, qp) & !At(in_x1, qp) & !At(in_x2, qp) & !At(in_w, qp)
       & !(update_1.valid & update_1.qp = qp) & !(update_2.valid & update_2.qp = qp);
end;

-- a debit or sweep waits for any CNP or debit of its QP in R
function Blocked(qp: qp_t): boolean;
begin
  return BLOCK_R & in_r.valid & in_r.client != SWEEP & in_r.qp = qp;
end;

-- a CNP waits only for a CNP of its QP in R
function CnpBlocked(qp: qp_t): boolean;
begin
  if SQUASH_DEBIT then
    return BLOCK_R & CnpAt(in_r, qp);
  else
    return Blocked(qp);
  endif;
end;

procedure ClearOperation(var op: operation_t);
begin
  op.valid := false;
  undefine op.client;
  undefine op.qp;
  undefine op.data;
  undefine op.forward;
  undefine op.before;
end;

procedure ClearTag(var tag: tag_t);
begin
  tag.valid := false;
  undefine tag.qp;
end;

procedure ClearEntry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.qp;
  undefine entry.count;
end;

procedure SetTag(var tag: tag_t; qp: qp_t);
begin
  tag.valid := true;
  tag.qp := qp;
end;

procedure ClearUpdate(var update: update_t);
begin
  update.valid := false;
  undefine update.qp;
  undefine update.token_ok;
end;

-- CLOCK

procedure Cycle(decoded: tag_t; arriving_debit: tag_t);
var
  taken: operation_t;
  joins: boolean;
  picked: boolean;
  pick: qp_t;             -- queue slot issued, when picked
  from_input: boolean;
  squash: boolean;
  sample: rate_state_t;
  input: rate_state_t;
  later: boolean;
  now_ok: boolean;
  cancel: boolean;
  next_d: operation_t;
  next_x1: operation_t;
  next_x2: operation_t;
  next_update: update_t;
  slot: qp_t;
  placed: boolean;
begin
  -- X2 looks for a later CNP of its QP before the queue moves
  later := in_x2.valid
         & ((LATER_AT_INPUT & Holds(hop_2, in_x2.qp)) | Queued(in_x2.qp)
            | CnpAt(in_r, in_x2.qp) | CnpAt(in_d, in_x2.qp));

  -- CNP choice: waiting entries with one CNP, then the input, then entries with more
  joins := hop_2.valid & Queued(hop_2.qp);
  picked := false;
  from_input := false;
  for i: qp_t do
    if !picked & queue[i].valid & queue[i].count = 1 & !CnpBlocked(queue[i].qp) then
      picked := true;
      pick := i;
    endif;
  endfor;
  if !picked & hop_2.valid & !joins & !CnpBlocked(hop_2.qp) then
    picked := true;
    from_input := true;
  endif;
  for i: qp_t do
    if !picked & queue[i].valid & !CnpBlocked(queue[i].qp) then
      picked := true;
      pick := i;
    endif;
  endfor;

  -- read port: CNP, then debit (the dropped one first), then sweep
  ClearOperation(taken);
  if picked then
    taken.valid := true;
    taken.client := CNP;
    if from_input then
      taken.qp := hop_2.qp;
    else
      taken.qp := queue[pick].qp;
    endif;
  elsif retry.valid then
    if !Blocked(retry.qp) then
      taken.valid := true;
      taken.client := DEBIT;
      taken.qp := retry.qp;
      ClearTag(retry);
      cover "dropped debit issued again" true;
    endif;
  elsif debit.valid & !Blocked(debit.qp) then
    taken.valid := true;
    taken.client := DEBIT;
    taken.qp := debit.qp;
    ClearTag(debit);
  endif;
  if !taken.valid & !Blocked(sweep) then
    taken.valid := true;
    taken.client := SWEEP;
    taken.qp := sweep;
    sweep := (sweep + 1) % QPS;
  endif;

  -- a sweep visit in R is dropped for a CNP or debit of its QP, a debit in R for a CNP of its QP
  squash := taken.valid & in_r.valid & in_r.qp = taken.qp
          & ((in_r.client = SWEEP & taken.client != SWEEP) | (in_r.client = DEBIT & taken.client = CNP));
  if squash & in_r.client = DEBIT then
    assert !retry.valid "dropped debit finds the retry register full";
    SetTag(retry, in_r.qp);
    cover "debit dropped for a CNP" true;
  endif;
  cover "sweep visit dropped for a CNP or debit" squash & in_r.client = SWEEP;
  cover "CNP, debit and sweep meet on one QP" squash & in_r.client = SWEEP
    & ((taken.client = CNP & DebitInFlight(taken.qp)) | (taken.client = DEBIT & CnpInFlight(taken.qp)));

  -- CNP queue: a CNP at the input adds one to the entry of its QP, an issue takes one
  if picked & !from_input then
    queue[pick].count := queue[pick].count - 1;
  endif;
  if joins then
    for i: qp_t do
      if queue[i].valid & queue[i].qp = hop_2.qp & COUNT_JOINS then
        queue[i].count := queue[i].count + 1;
        cover "CNP joins a waiting one" true;
        cover "QP with two CNPs waiting" queue[i].count = 2;
      endif;
    endfor;
  endif;
  for i: qp_t do
    if queue[i].valid & queue[i].count = 0 then
      ClearEntry(queue[i]);
    endif;
  endfor;
  if !queue[0].valid & queue[1].valid then
    queue[0] := queue[1];
    ClearEntry(queue[1]);
  endif;
  if hop_2.valid & !joins & !from_input then
    placed := false;
    for i: qp_t do
      if !placed & !queue[i].valid then
        queue[i].valid := true;
        queue[i].qp := hop_2.qp;
        queue[i].count := 1;
        placed := true;
      endif;
    endfor;
    assert placed "CNP queue overflow";
  endif;

  -- R: the word read now is the data of D next cycle
  ClearOperation(next_d);
  if in_r.valid & !squash then
    next_d := in_r;
    if in_w.valid & in_w.qp = in_r.qp then
      if FORWARD_WRITTEN then
        next_d.data := in_w.data;
        cover "read met the write, written word taken" true;
      else
        undefine next_d.data;
      endif;
    else
      next_d.data := memory[in_r.qp];
    endif;
  endif;

  -- D: forwarding from W now, and from X2 in the next cycle
  next_x1 := in_d;
  if in_d.valid then
    if FORWARD_W & in_w.valid & in_w.qp = in_d.qp then
      next_x1.data := in_w.data;
      cover "forwarded from W into D" true;
    endif;
    next_x1.forward := FORWARD_X2 & At(in_x2, in_d.qp);
  endif;

  -- X1: the operation's input is final here
  next_x2 := in_x1;
  if in_x1.valid then
    if in_x1.forward then
      input := in_w.data;
    else
      input := in_x1.data;
    endif;
    assert !isundefined(input.rate) "read data taken from a word written in the read cycle";
    assert input = shadow[in_x1.qp] "operation computed from stale rate state";
    next_x2.data := Apply(in_x1.client, input);
    next_x2.before := input.tokens > 0;
    undefine next_x2.forward;
    shadow[in_x1.qp] := Apply(in_x1.client, shadow[in_x1.qp]);
    if in_x1.client = CNP then
      pending[in_x1.qp] := pending[in_x1.qp] - 1;
    endif;

    cover "forwarded from W into X1" in_x1.forward;
    cover "two CNPs on one QP in flight" in_x1.client = CNP
      & (CnpAt(in_w, in_x1.qp) | CnpAt(in_x2, in_x1.qp) | CnpAt(in_d, in_x1.qp) | CnpAt(in_r, in_x1.qp)
         | Queued(in_x1.qp));
  endif;

  -- X2: the update leaves unless a later CNP of the QP is behind it in the engine
  ClearUpdate(next_update);
  if in_x2.valid then
    now_ok := in_x2.data.tokens > 0;
    if (in_x2.client = CNP | now_ok != in_x2.before) then
      if later then
        cover "update held back for a later CNP" true;
      else
        next_update.valid := true;
        next_update.qp := in_x2.qp;
        next_update.token_ok := now_ok;
      endif;
    endif;
  endif;

  -- W: the write lands at the end of the cycle
  if in_w.valid then
    memory[in_w.qp] := in_w.data;
  endif;

  -- map: a CNP decoded now or in the window before cancels an update
  if update_2.valid then
    cancel := Holds(decoded, update_2.qp);
    if MAP_LOOKBACK >= 1 then
      cancel := cancel | Holds(hop_1, update_2.qp);
    endif;
    if MAP_LOOKBACK >= 2 then
      cancel := cancel | Holds(hop_2, update_2.qp);
    endif;
    if MAP_LOOKBACK >= 3 then
      cancel := cancel | Holds(hop_3, update_2.qp);
    endif;
    if cancel then
      cover "update ignored in the window" true;
    else
      rate_ok[update_2.qp] := update_2.token_ok;
    endif;
  endif;
  if decoded.valid then
    rate_ok[decoded.qp] := false;
    pending[decoded.qp] := pending[decoded.qp] + 1;
  endif;

  -- advance
  update_2 := update_1;
  update_1 := next_update;
  in_w := in_x2;
  if in_w.valid then
    undefine in_w.forward;
    undefine in_w.before;
  endif;
  in_x2 := next_x2;
  in_x1 := next_x1;
  in_d := next_d;
  in_r := taken;

  hop_3 := hop_2;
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
    rate_ok[q] := false;
  endfor;
  shadow := memory;
  ClearTag(hop_1);
  ClearTag(hop_2);
  ClearTag(hop_3);
  for q: qp_t do
    ClearEntry(queue[q]);
    pending[q] := 0;
  endfor;
  ClearTag(debit);
  ClearTag(retry);
  sweep := 0;
  ClearOperation(in_r);
  ClearOperation(in_d);
  ClearOperation(in_x1);
  ClearOperation(in_x2);
  ClearOperation(in_w);
  ClearUpdate(update_1);
  ClearUpdate(update_2);
end;

-- EVENTS

-- Choice 0 is no event, choice q + 1 is an event for QP q.
ruleset cnp_choice: 0..QPS; debit_choice: 0..QPS do
  rule "cycle"
    (debit_choice = 0 | !debit.valid) & (cnp_choice = 0 | pending[cnp_choice - 1] < CNP_LIMIT)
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

invariant "rate_ok stays clear while a CNP is in flight"
  forall q: qp_t do
    !CnpInFlight(q) | !rate_ok[q]
  end;

invariant "rate_ok follows the tokens once the QP has settled"
  forall q: qp_t do
    !Settled(q) | rate_ok[q] = (memory[q].tokens > 0)
  end;

invariant "every CNP is applied"
  forall q: qp_t do
    !Settled(q) | pending[q] = 0
  end;
