-- SIZES

const
  PSN_MOD: 8;         -- wire PSNs wrap here
  SEQ_MOD: 16;        -- one bit above the wire, seen only by the checks
  PAGES: 4;
  CHANNEL_DEPTH: 2;
  ACK_LIMIT_IS_MAX: true;

type
  seq_t: 0..SEQ_MOD-1;
  wire_t: 0..PSN_MOD-1;
  offset_t: 0..PAGES;
  slot_t: 0..CHANNEL_DEPTH-1;
  fill_t: 0..CHANNEL_DEPTH;
  kind_t: enum { ACK, NAK };
  signed_t: -SEQ_MOD..SEQ_MOD;

  reply_t: record
    kind: kind_t;
    psn: seq_t;
  end;

  packet_channel_t: record
    count: fill_t;
    slot: array [slot_t] of seq_t;
  end;

  reply_channel_t: record
    count: fill_t;
    slot: array [slot_t] of reply_t;
  end;

-- STATE

var
  una: seq_t;
  nxt: seq_t;
  max_offset: offset_t;   -- one past the highest PSN sent, less una
  ready: seq_t;

  expected: seq_t;
  nak_sent: boolean;
  ack_owed: boolean;

  to_receiver: packet_channel_t;
  to_sender: reply_channel_t;

-- ARITHMETIC

-- The sender and receiver only ever see Wire() of a sequence number. The
-- extra bit lets the checks tell a PSN from its alias one wrap away.
function Wire(s: seq_t): wire_t;
begin
  return s % PSN_MOD;
end;

function Distance(a: seq_t; b: seq_t): wire_t;
begin
  return (Wire(a) + PSN_MOD - Wire(b)) % PSN_MOD;
end;

-- True signed distance, valid while real distances stay below SEQ_MOD / 2.
function Signed(a: seq_t; b: seq_t): signed_t;
var d: signed_t;
begin
  d := (a + SEQ_MOD - b) % SEQ_MOD;
  if d >= SEQ_MOD / 2 then
    d := d - SEQ_MOD;
  endif;
  return d;
end;

function Next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function Previous(s: seq_t): seq_t;
begin
  return (s + SEQ_MOD - 1) % SEQ_MOD;
end;

-- CHANNELS

procedure SendPacket(psn: seq_t);
begin
  if to_receiver.count < CHANNEL_DEPTH then
    to_receiver.slot[to_receiver.count] := psn;
    to_receiver.count := to_receiver.count + 1;
  endif;
end;

procedure SendReply(kind: kind_t; psn: seq_t);
begin
  if to_sender.count < CHANNEL_DEPTH then
    to_sender.slot[to_sender.count].kind := kind;
    to_sender.slot[to_sender.count].psn := psn;
    to_sender.count := to_sender.count + 1;
  endif;
end;

procedure DropPacket(position: slot_t);
begin
  for i: slot_t do
    if i >= position & i + 1 < to_receiver.count then
      to_receiver.slot[i] := to_receiver.slot[i + 1];
    endif;
  endfor;
  to_receiver.count := to_receiver.count - 1;
  undefine to_receiver.slot[to_receiver.count];
end;

procedure DropReply(position: slot_t);
begin
  for i: slot_t do
    if i >= position & i + 1 < to_sender.count then
      to_sender.slot[i] := to_sender.slot[i + 1];
    endif;
  endfor;
  to_sender.count := to_sender.count - 1;
  undefine to_sender.slot[to_sender.count];
end;

-- START

startstate
begin
  una := 0;
  nxt := 0;
  max_offset := 0;
  ready := 0;
  expected := 0;
  nak_sent := false;
  ack_owed := false;
  to_receiver.count := 0;
  undefine to_receiver.slot;
  to_sender.count := 0;
  undefine to_sender.slot;
end;

-- SENDER

rule "new data"
  Distance(ready, una) < PAGES
==>
begin
  ready := Next(ready);
end;

rule "send"
  Wire(nxt) != Wire(ready)
==>
begin
  assert Signed(nxt, una) >= 0 & Signed(ready, nxt) > 0 "send of a freed or incomplete page";

  SendPacket(nxt);
  nxt := Next(nxt);
  if Distance(nxt, una) > max_offset then
    max_offset := Distance(nxt, una);
  endif;
end;

rule "timeout"
  max_offset != 0
==>
begin
  nxt := una;
end;

rule "receive ACK"
  to_sender.count > 0 & to_sender.slot[0].kind = ACK
==>
var
  covered: seq_t;
  span: wire_t;
  limit: wire_t;
  accept: boolean;
  genuine: boolean;
begin
  covered := Next(to_sender.slot[0].psn);
  DropReply(0);

  span := Distance(covered, una);
  if ACK_LIMIT_IS_MAX then
    limit := max_offset;
  else
    limit := Distance(nxt, una);
  endif;
  accept := span >= 1 & span <= limit;

  assert Signed(covered, una) <= max_offset "ACK covers unsent data";
  genuine := Signed(covered, una) >= 1;
  assert accept = genuine "ACK decision differs from the unwrapped one";

  if accept then
    assert Signed(expected, covered) >= 0 "ACK frees undelivered data";
    cover "whole window acknowledged after a timeout" Wire(nxt) = Wire(una) & span = PAGES;
    cover "ACK across the wrap" Wire(covered) < Wire(una);
    if Distance(nxt, una) < span then
      nxt := covered;
    endif;
    max_offset := max_offset - span;
    una := covered;
  endif;
end;

rule "receive NAK"
  to_sender.count > 0 & to_sender.slot[0].kind = NAK
==>
var
  target: seq_t;
  span: wire_t;
  accept: boolean;
begin
  target := to_sender.slot[0].psn;
  DropReply(0);

  span := Distance(target, una);
  accept := span < max_offset;

  assert Signed(target, una) < max_offset "NAK outside the sent range";
  assert accept = (Signed(target, una) >= 0) "NAK decision differs from the unwrapped one";

  if accept then
    assert Signed(expected, target) >= 0 "NAK frees undelivered data";
    max_offset := max_offset - span;
    una := target;
    nxt := target;
  endif;
end;

-- RECEIVER

rule "receive packet"
  to_receiver.count > 0
==>
var
  psn: seq_t;
  ahead: wire_t;
begin
  psn := to_receiver.slot[0];
  DropPacket(0);
  ahead := Distance(psn, expected);

  if ahead = 0 then
    assert psn = expected "delivery out of order or repeated";
    expected := Next(expected);
    nak_sent := false;
    ack_owed := true;
  elsif ahead < PSN_MOD / 2 then
    assert Signed(psn, expected) > 0 "packet taken as ahead is behind";
    if !nak_sent then
      SendReply(NAK, expected);
      nak_sent := true;
    endif;
  else
    assert Signed(psn, expected) < 0 "packet taken as behind is ahead";
    SendReply(ACK, Previous(expected));
    ack_owed := false;
  endif;
end;

-- Several deliveries can share this one ACK.
rule "send ACK"
  ack_owed
==>
begin
  SendReply(ACK, Previous(expected));
  ack_owed := false;
end;

-- LOSS

ruleset position: slot_t do
  rule "lose packet"
    position < to_receiver.count
  ==>
  begin
    DropPacket(position);
  end;

  rule "lose reply"
    position < to_sender.count
  ==>
  begin
    DropReply(position);
  end;
end;

-- PROPERTIES

invariant "una never passes the receiver"
  Signed(expected, una) >= 0 & Signed(expected, una) <= max_offset;

invariant "window within the pages"
  max_offset <= Signed(ready, una) & Signed(ready, una) <= PAGES;

invariant "send PSN inside the window"
  Signed(nxt, una) >= 0 & Signed(nxt, una) <= max_offset;

liveness "everything ready is acknowledged"
  una = ready;
