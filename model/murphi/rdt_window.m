-- SIZES
const
  PSN_MOD : 16;
  HALF_MOD : 8;
  WINDOW : 4;                  -- receive bitmap, PSNs base to base + 3
  SACK_BITS : 2;
  SEND_WINDOW : 3;
  PACKETS : 4;
  FIRST_PSN : 14;              -- packets 0 to 3 go out as PSN 14, 15, 0, 1
  PACKET_SLOTS : 3;
  ACK_SLOTS : 2;
  ACK_COUNT : 2;
  COUNT_MAX : 3;
  EVICTIONS : 1;

type
  Psn : 0..PSN_MOD - 1;
  Seq : 0..PACKETS - 1;
  SeqCount : 0..PACKETS;
  Dist : 0..WINDOW - 1;
  Count : 1..COUNT_MAX;
  BitIndex : 0..WINDOW - 1;
  SackIndex : 0..SACK_BITS - 1;
  PacketSlot : scalarset(PACKET_SLOTS);
  AckSlot : scalarset(ACK_SLOTS);

  Packet : record
    psn : Psn;
    dist : Dist;
  end;

  Ack : record
    cum : Psn;
    sack : array [SackIndex] of boolean;
    count : Count;
  end;

  Entry : record
    held : boolean;
    cum : Psn;
    sack : array [SackIndex] of boolean;
    count : Count;
  end;

var
  -- SENDER
  sent : SeqCount;
  unacked : SeqCount;

  -- NETWORK
  packets : array [PacketSlot] of Packet;
  acks : array [AckSlot] of Ack;

  -- RECEIVER
  context_held : boolean;
  base : Psn;
  received : array [BitIndex] of boolean;
  entry : Entry;

  -- CHECKER STATE
  delivered : array [Seq] of boolean;
  delivered_in_context : array [Seq] of boolean;
  last_cum : Psn;
  evictions : 0..EVICTIONS;

-- SERIAL ARITHMETIC
function psn_add(psn : Psn; step : 0..PSN_MOD) : Psn;
begin
  return (psn + step) % PSN_MOD;
end;

function psn_distance(low : Psn; high : Psn) : 0..PSN_MOD - 1;
begin
  return (high + PSN_MOD - low) % PSN_MOD;
end;

function wire_psn(seq : SeqCount) : Psn;
begin
  return (FIRST_PSN + seq) % PSN_MOD;
end;

-- The checker may map a PSN back to its packet because every PSN in use lies
-- within one modulus of FIRST_PSN.
function seq_of(psn : Psn) : 0..PSN_MOD - 1;
begin
  return psn_distance(FIRST_PSN, psn);
end;

-- NETWORK SLOTS
function free_packet_slots() : 0..PACKET_SLOTS;
var
  free : 0..PACKET_SLOTS;
begin
  free := 0;
  for i : PacketSlot do
    if isundefined(packets[i].psn) then
      free := free + 1;
    end;
  end;
  return free;
end;

function free_ack_slots() : 0..ACK_SLOTS;
var
  free : 0..ACK_SLOTS;
begin
  free := 0;
  for j : AckSlot do
    if isundefined(acks[j].cum) then
      free := free + 1;
    end;
  end;
  return free;
end;

procedure send_packet(seq : Seq);
var
  placed : boolean;
begin
  placed := false;
  for i : PacketSlot do
    if !placed & isundefined(packets[i].psn) then
      packets[i].psn := wire_psn(seq);
      packets[i].dist := seq - unacked;
      placed := true;
    end;
  end;
  assert placed "packet sent with the network full";
end;

-- ACKNOWLEDGMENT RELEASE
procedure release_entry();
var
  placed : boolean;
  cum_seq : 0..PSN_MOD - 1;
begin
  cum_seq := seq_of(entry.cum);
  assert cum_seq <= sent "cumulative PSN above every PSN sent";
  for s : Seq do
    if s < cum_seq then
      assert delivered[s] "acknowledgment covers an undelivered PSN";
    end;
  end;
  for k : SackIndex do
    if entry.sack[k] then
      assert cum_seq + 1 + k < sent "selective bit for a PSN never sent";
      assert delivered_in_context[cum_seq + 1 + k] "selective bit for a PSN not received";
    end;
  end;

  if !isundefined(last_cum) then
    assert psn_distance(last_cum, entry.cum) < HALF_MOD "cumulative PSN went back within one context";
  end;
  last_cum := entry.cum;

  placed := false;
  for j : AckSlot do
    if !placed & isundefined(acks[j].cum) then
      acks[j].cum := entry.cum;
      acks[j].sack := entry.sack;
      acks[j].count := entry.count;
      placed := true;
    end;
  end;
  assert placed "acknowledgment released with the network full";

  entry.held := false;
  undefine entry.cum;
  undefine entry.sack;
  undefine entry.count;
end;

-- WINDOW RULES
procedure clear_below(target : Psn);
begin
  while base != target do
    received[base % WINDOW] := false;
    base := psn_add(base, 1);
  end;
end;

procedure deliver(psn : Psn);
var
  seq : 0..PSN_MOD - 1;
begin
  seq := seq_of(psn);
  assert seq < sent "delivered a PSN that was never sent";
  assert !delivered_in_context[seq] "PSN delivered twice within one context";
  delivered[seq] := true;
  delivered_in_context[seq] := true;
end;

procedure judge(packet : Packet);
var
  start : Psn;
  offset : 0..PSN_MOD - 1;
  moved : boolean;
begin
  start := (packet.psn + PSN_MOD - packet.dist) % PSN_MOD;
  moved := true;

  -- Miss or jump
  if !context_held then
    context_held := true;
    base := start;
    for b : BitIndex do
      received[b] := false;
    end;
  elsif psn_distance(base, start) >= 1 & psn_distance(base, start) < HALF_MOD then
    -- Every PSN below the sender's oldest unacknowledged one was delivered
    -- once, so the base may jump there. Without this a context rebuilt from a
    -- late retransmission keeps a base that the sender has passed.
    clear_below(start);
  else
    moved := false;
  end;

  -- Judge
  offset := psn_distance(base, packet.psn);
  if moved then
    assert offset < WINDOW "packet stale or beyond right after its base jump";
  end;
  if offset < WINDOW then
    if !received[packet.psn % WINDOW] then
      received[packet.psn % WINDOW] := true;
      deliver(packet.psn);
    end;
  elsif offset < HALF_MOD then
    error "packet beyond the window from a sender that keeps its window";
  end;

  -- Slide
  -- A jump can land the base on a received PSN, so the slide runs after every
  -- packet and not only when the packet fills the base.
  while received[base % WINDOW] do
    received[base % WINDOW] := false;
    base := psn_add(base, 1);
  end;

  if entry.held then
    if entry.count < COUNT_MAX then
      entry.count := entry.count + 1;
    end;
  else
    entry.held := true;
    entry.count := 1;
  end;
  entry.cum := base;
  for k : SackIndex do
    entry.sack[k] := received[psn_add(base, 1 + k) % WINDOW];
  end;
end;

-- START
startstate
begin
  sent := 0;
  unacked := 0;
  undefine packets;
  undefine acks;
  context_held := false;
  undefine base;
  undefine received;
  entry.held := false;
  undefine entry.cum;
  undefine entry.sack;
  undefine entry.count;
  for s : Seq do
    delivered[s] := false;
    delivered_in_context[s] := false;
  end;
  undefine last_cum;
  evictions := 0;
end;

-- SENDER RULES
rule "send new packet"
  sent < PACKETS & sent < unacked + SEND_WINDOW & free_packet_slots() > 0
==>
begin
  send_packet(sent);
  sent := sent + 1;
end;

-- The sender ignores the selective map because an eviction revokes it.
ruleset s : Seq do
  rule "resend packet"
    unacked <= s & s < sent & free_packet_slots() > 0
  ==>
  begin
    send_packet(s);
  end;
end;

ruleset j : AckSlot do
  rule "take acknowledgment"
    !isundefined(acks[j].cum)
  ==>
  var
    ahead : 0..PSN_MOD - 1;
  begin
    ahead := psn_distance(wire_psn(unacked), acks[j].cum);
    if ahead < HALF_MOD then
      if unacked + ahead > sent then
        error "acknowledgment ahead of the sender";
      end;
      unacked := unacked + ahead;
    end;
    undefine acks[j];
  end;
end;

-- NETWORK LOSS
ruleset i : PacketSlot do
  rule "lose packet"
    !isundefined(packets[i].psn)
  ==>
  begin
    undefine packets[i];
  end;
end;

ruleset j : AckSlot do
  rule "lose acknowledgment"
    !isundefined(acks[j].cum)
  ==>
  begin
    undefine acks[j];
  end;
end;

-- RECEIVER RULES
-- An entry at its count goes out before the next packet is judged, so a full
-- acknowledgment network holds the receiver back.
ruleset i : PacketSlot do
  rule "judge packet"
    !isundefined(packets[i].psn) & (!entry.held | entry.count < ACK_COUNT)
  ==>
  begin
    judge(packets[i]);
    undefine packets[i];
  end;
end;

rule "release on count or timeout"
  entry.held & free_ack_slots() > 0
==>
begin
  release_entry();
end;

-- Eviction by another source's miss. The detached entry leaves with the
-- evicted context's own figures.
rule "evict context"
  context_held & evictions < EVICTIONS & (!entry.held | free_ack_slots() > 0)
==>
begin
  if entry.held then
    release_entry();
  end;
  context_held := false;
  undefine base;
  undefine received;
  for s : Seq do
    delivered_in_context[s] := false;
  end;
  undefine last_cum;
  evictions := evictions + 1;
end;

-- PROPERTIES
invariant "acknowledged packets were delivered"
  forall s : Seq do s < unacked -> delivered[s] end;

liveness "every packet acknowledged"
  unacked = PACKETS;
