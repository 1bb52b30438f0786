-- Credit ledger

const
  HEADER_MAX   : 2;
  CHARGE       : 3;
  PAYLOAD_MAX  : 2;
  LIMIT        : 7;
  CREDITS_MAX  : 2;
  WIRE_DEPTH   : 3;
  LINK_DEPTH   : 3;
  FIFO_DEPTH   : 3;
  LIVE_DEPTH   : 2;
  SENT_MAX     : 2;
  OWED_MAX     : 15;
  LOSSES       : 1;
  INVENTIONS   : 1;
  EVENTS       : 1;

  -- Zero is the design. Each other value plants one known wrong rule:
  -- 1 every IDLE_EMPTY outside a frame is taken as conclusive
  -- 2 a link loss clears the owed count
  -- 3 the count is reset to the idle charges with sent words still crossing
  -- 4 a link loss keeps the credits outstanding at the dispatcher
  -- 5 a frame dropped at the dispatcher spends its credit twice
  -- 6 a write-off frees the charges but keeps the credits outstanding
  -- 7 pulses never resume after a link loss, egress reset or withdraw
  -- 8 grants waiting at a damage withdraw stay waiting and are pulsed later
  -- 9 grants waiting at a damage withdraw are dropped, not written off
  -- 10 a damage withdraw marks the credits withdrawn only once it is sent
  VARIANT : 0;

type
  header_t  : 1..HEADER_MAX;
  payload_t : 1..PAYLOAD_MAX;
  credit_t  : 0..CREDITS_MAX;
  owed_t    : 0..OWED_MAX;

  wire_t : enum { PULSE, WITHDRAW, RESET_WITHDRAW };

  link_kind_t : enum { LINK_FRAME, LINK_EMPTY };

  link_item_t : record
    kind    : link_kind_t;
    header  : header_t;
    payload : payload_t;
    fresh   : boolean;
  end;

  entry_kind_t : enum { ENTRY_FRAME, ENTRY_WRITEOFF };

  entry_t : record
    kind      : entry_kind_t;
    header    : header_t;
    payload   : payload_t;
    amount    : 1..CREDITS_MAX;
    withdrawn : boolean;
  end;

  frame_t : record
    header  : header_t;
    payload : payload_t;
    arrived : 0..PAYLOAD_MAX;
    walked  : boolean;
    sent    : 0..HEADER_MAX+PAYLOAD_MAX;
    charge  : 0..CHARGE+PAYLOAD_MAX;
  end;

  event_t : enum { EVENT_LOSS, EVENT_EGRESS_RESET, EVENT_WITHDRAW };

var
  -- sender
  held            : 0..CREDITS_MAX+INVENTIONS;
  wire            : array [0..WIRE_DEPTH-1] of wire_t;
  wire_count      : 0..WIRE_DEPTH;
  link            : array [0..LINK_DEPTH-1] of link_item_t;
  link_count      : 0..LINK_DEPTH;

  -- credit driver and receiver
  link_down       : boolean;
  waiting         : credit_t;
  unused          : credit_t;
  need_conclusive : boolean;
  withdrawn       : boolean;
  damage_pending  : boolean;
  writeoff_count  : credit_t;
  writeoff_flag   : boolean;

  -- ingress FIFO
  fifo            : array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count      : 0..FIFO_DEPTH;

  -- dispatcher ledger
  owed            : owed_t;
  outstanding     : credit_t;
  receiving       : 0..PAYLOAD_MAX;
  current_live    : boolean;
  egress_held     : boolean;

  -- lanes and egress
  live            : array [0..LIVE_DEPTH-1] of frame_t;
  live_count      : 0..LIVE_DEPTH;
  sending         : 0..SENT_MAX;

  -- bookkeeping of the checks
  losses          : 0..LOSSES;
  inventions      : 0..INVENTIONS;
  events          : 0..EVENTS;
  stale_starts    : 0..EVENTS*(CREDITS_MAX+INVENTIONS);
  uncharged       : 0..EVENTS*(CREDITS_MAX+INVENTIONS)+INVENTIONS;
  priced_before   : credit_t;

-- Queue helpers

procedure wire_push(event : wire_t);
begin
  assert wire_count < WIRE_DEPTH "pulse wire overflows";
  wire[wire_count] := event;
  wire_count := wire_count + 1;
end;

procedure wire_pop();
begin
  for i : 0..WIRE_DEPTH-2 do
    if i + 1 < wire_count then
      wire[i] := wire[i+1];
    end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure link_push_frame(header : header_t; payload : payload_t);
begin
  link[link_count].kind := LINK_FRAME;
  link[link_count].header := header;
  link[link_count].payload := payload;
  link_count := link_count + 1;
end;

procedure link_pop();
begin
  for i : 0..LINK_DEPTH-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

function reset_unread() : boolean;
begin
  return exists i : 0..WIRE_DEPTH-1 do i < wire_count & wire[i] = RESET_WITHDRAW end;
end;

procedure link_clear();
begin
  undefine link;
  link_count := 0;
end;

-- A pulse or withdraw sent now reaches the sender after every IDLE_EMPTY
-- already on the link, so none of them can be conclusive
procedure link_age();
begin
  for i : 0..LINK_DEPTH-1 do
    if i < link_count & link[i].kind = LINK_EMPTY then
      link[i].fresh := false;
    end;
  end;
end;

procedure fifo_push(entry : entry_t);
begin
  fifo[fifo_count] := entry;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i : 0..FIFO_DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure live_remove(index : 0..LIVE_DEPTH-1);
begin
  for i : 0..LIVE_DEPTH-2 do
    if i >= index & i + 1 < live_count then
      live[i] := live[i+1];
    end;
  end;
  live_count := live_count - 1;
  undefine live[live_count];
end;

-- Ledger arithmetic

procedure owed_add(words : 0..OWED_MAX);
begin
  assert owed + words <= OWED_MAX "owed count overflows the model";
  owed := owed + words;
end;

-- The RTL stops the count at zero
procedure owed_take(words : 0..OWED_MAX);
begin
  if owed < words then
    owed := 0;
  else
    owed := owed - words;
  end;
end;

procedure recharge(index : 0..LIVE_DEPTH-1; charge : 0..CHARGE+PAYLOAD_MAX);
begin
  if charge > live[index].charge then
    owed_add(charge - live[index].charge);
  else
    owed_take(live[index].charge - charge);
  end;
  live[index].charge := charge;
end;

function frame_ended(index : 0..LIVE_DEPTH-1) : boolean;
begin
  return !(current_live & index = live_count - 1 & receiving > 0);
end;

-- Words each frame still has to send, and the credits in flight, for the checks

function words_to_send() : 0..LIVE_DEPTH*(HEADER_MAX+PAYLOAD_MAX);
var
  words : 0..LIVE_DEPTH*(HEADER_MAX+PAYLOAD_MAX);
begin
  words := 0;
  for i : 0..LIVE_DEPTH-1 do
    if i < live_count then
      words := words + live[i].header + live[i].arrived - live[i].sent;
    end;
  end;
  return words;
end;

function credits_in_flight() : 0..4*CREDITS_MAX;
var
  credits : 0..4*CREDITS_MAX;
begin
  credits := waiting + unused + writeoff_count;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].kind = ENTRY_FRAME then
        credits := credits + 1;
      else
        credits := credits + fifo[i].amount;
      end;
    end;
  end;
  return credits;
end;

-- Flush and reset events

procedure withdraw_start(from_reset : boolean);
begin
  link_age();
  if from_reset then
    wire_push(RESET_WITHDRAW);
  else
    wire_push(WITHDRAW);
  end;
  need_conclusive := true;
  withdrawn := true;
end;

-- Keep the whole frames in front of the cut, which sit ahead of the lane
-- markers and leave as usual, and discard the rest
procedure discard_from(cut : 0..LIVE_DEPTH);
begin
  for i : 0..LIVE_DEPTH-1 do
    if i >= cut & i < live_count then
      undefine live[i];
    end;
  end;
  if cut < live_count then
    live_count := cut;
  end;
  current_live := false;
end;

procedure ingress_loss(cut : 0..LIVE_DEPTH);
begin
  link_down := true;
  link_clear();

  -- the driver and the ingress FIFO restart with the ingress domain
  waiting := 0;
  priced_before := 0;
  unused := 0;
  damage_pending := false;
  writeoff_count := 0;
  writeoff_flag := false;
  undefine fifo;
  fifo_count := 0;
  withdraw_start(true);

  -- free the charges of every credit outstanding
  if VARIANT != 4 then
    owed_take(CHARGE * outstanding);
    outstanding := 0;
  end;

  receiving := 0;
  discard_from(cut);
  if VARIANT = 2 then
    owed := 0;
  end;
end;

procedure egress_reset();
begin
  egress_held := true;
  withdraw_start(false);
  discard_from(0);

  -- the rest of a frame being received is read and discarded, and words
  -- still crossing are never credited, because the sent count restarts
  sending := 0;
end;

-- Start from reset

startstate "reset"
begin
  held := 0;
  undefine wire;
  wire_count := 0;
  undefine link;
  link_count := 0;
  link_down := false;
  waiting := 0;
  unused := 0;
  need_conclusive := true;
  withdrawn := true;
  damage_pending := false;
  writeoff_count := 0;
  writeoff_flag := false;
  undefine fifo;
  fifo_count := 0;
  owed := 0;
  outstanding := 0;
  receiving := 0;
  current_live := false;
  egress_held := false;
  undefine live;
  live_count := 0;
  sending := 0;
  losses := 0;
  inventions := 0;
  events := 0;
  stale_starts := 0;
  uncharged := 0;
  priced_before := 0;
end;

-- Sender

rule "sender reads a pulse"
  wire_count > 0 & wire[0] = PULSE
==>
begin
  assert held < CREDITS_MAX + INVENTIONS "sender credit count overflows the model";
  held := held + 1;
  wire_pop();
end;

rule "pulse lost on the pair"
  wire_count > 0 & wire[0] = PULSE & losses < LOSSES
==>
begin
  losses := losses + 1;
  wire_pop();
end;

rule "pulse invented on the pair"
  inventions < INVENTIONS
==>
begin
  inventions := inventions + 1;
  held := held + 1;
end;

rule "sender reads a withdraw"
  wire_count > 0 & wire[0] != PULSE
==>
begin
  held := 0;
  wire_pop();
end;

-- A frame begun while the withdraw of a reset is still unread may be lost
-- with the reset or dropped as uncharged after it. Variant 7 sends frames of
-- one payload word only, because its liveness failure is reported only after
-- a search of every state, and the full search takes over five minutes.
ruleset header : header_t; payload : payload_t do
  rule "sender begins a frame"
    held > 0 & link_count < LINK_DEPTH & (VARIANT != 7 | payload = 1)
  ==>
  begin
    held := held - 1;
    if reset_unread() then
      stale_starts := stale_starts + 1;
    end;
    link_push_frame(header, payload);
  end;
end;

rule "sender shows IDLE_EMPTY"
  held = 0 & link_count < LINK_DEPTH &
  !(link_count > 0 & link[link_count-1].kind = LINK_EMPTY)
==>
begin
  link[link_count].kind := LINK_EMPTY;
  link[link_count].fresh := wire_count = 0;
  link_count := link_count + 1;
end;

-- Credit driver and receiver

-- Keep room on the wire for the withdraws still to come, because a real
-- pair never holds more than a few events in flight
rule "driver sends a pulse"
  !link_down & waiting > 0 & !need_conclusive & !damage_pending & writeoff_count = 0 &
  wire_count + EVENTS - events < WIRE_DEPTH
==>
begin
  assert priced_before = 0 "grant priced before a damage pulsed after its withdraw";
  link_age();
  wire_push(PULSE);
  waiting := waiting - 1;
  unused := unused + 1;
end;

rule "link restored"
  link_down
==>
begin
  link_down := false;
end;

rule "receiver decodes a SOF"
  !link_down & link_count > 0 & link[0].kind = LINK_FRAME &
  (unused = 0 | fifo_count < FIFO_DEPTH)
==>
var
  entry : entry_t;
begin
  if unused > 0 then
    unused := unused - 1;
    entry.kind := ENTRY_FRAME;
    entry.header := link[0].header;
    entry.payload := link[0].payload;
    fifo_push(entry);
  else
    assert uncharged < stale_starts + inventions
      "frame begun on a counted credit dropped as uncharged";
    uncharged := uncharged + 1;
  end;
  link_pop();
end;

rule "receiver decodes IDLE_EMPTY"
  !link_down & link_count > 0 & link[0].kind = LINK_EMPTY
==>
begin
  if link[0].fresh | VARIANT = 1 then
    assert !(damage_pending & unused > 0 & !withdrawn)
      "credits of a damage withdraw written off as lost";
    if unused > 0 then
      writeoff_flag := withdrawn | (writeoff_count > 0 & writeoff_flag);
      writeoff_count := writeoff_count + unused;
      unused := 0;
    end;
    if VARIANT != 7 | events = 0 then
      need_conclusive := false;
    end;
    withdrawn := false;
  end;
  link_pop();
end;

rule "receiver writes the write-off entry"
  writeoff_count > 0 & fifo_count < FIFO_DEPTH
==>
var
  entry : entry_t;
begin
  entry.kind := ENTRY_WRITEOFF;
  entry.amount := writeoff_count;
  entry.withdrawn := writeoff_flag;
  fifo_push(entry);
  writeoff_count := 0;
  writeoff_flag := false;
end;

-- Dispatcher

rule "grant a credit"
  !link_down & owed + CHARGE <= LIMIT & outstanding < CREDITS_MAX
==>
begin
  owed_add(CHARGE);
  outstanding := outstanding + 1;
  waiting := waiting + 1;
end;

rule "dispatch a frame"
  !link_down & !egress_held & fifo_count > 0 & fifo[0].kind = ENTRY_FRAME &
  receiving = 0 & live_count < LIVE_DEPTH
==>
begin
  -- take over the charge of the credit spent, or charge a frame that
  -- finds none
  if outstanding > 0 then
    outstanding := outstanding - 1;
  else
    owed_add(CHARGE);
  end;
  live[live_count].header := fifo[0].header;
  live[live_count].payload := fifo[0].payload;
  live[live_count].arrived := 0;
  live[live_count].walked := false;
  live[live_count].sent := 0;
  live[live_count].charge := CHARGE;
  live_count := live_count + 1;
  receiving := fifo[0].payload;
  current_live := true;
  fifo_pop();
end;

-- Runt and length drops, and every frame read while the egress crossings
-- are held, free the charge of their credit
rule "drop a frame whole"
  !link_down & fifo_count > 0 & fifo[0].kind = ENTRY_FRAME & receiving = 0
==>
begin
  if outstanding > 0 then
    outstanding := outstanding - 1;
    owed_take(CHARGE);
  end;
  if VARIANT = 5 & outstanding > 0 then
    outstanding := outstanding - 1;
    owed_take(CHARGE);
  end;
  fifo_pop();
end;

rule "apply a write-off"
  !link_down & fifo_count > 0 & fifo[0].kind = ENTRY_WRITEOFF
==>
var
  amount : credit_t;
begin
  amount := fifo[0].amount;
  if amount > outstanding then
    amount := outstanding;
  end;
  owed_take(CHARGE * amount);
  if VARIANT != 6 then
    outstanding := outstanding - amount;
  end;
  fifo_pop();
end;

rule "payload word"
  !link_down & receiving > 0
==>
var
  index : 0..LIVE_DEPTH-1;
begin
  receiving := receiving - 1;
  if current_live then
    index := live_count - 1;
    live[index].arrived := live[index].arrived + 1;
    owed_add(1);
    live[index].charge := live[index].charge + 1;

    -- true the frame up at its end, at the largest header until its walk ends
    if receiving = 0 then
      if live[index].walked then
        recharge(index, live[index].header + live[index].payload);
      else
        recharge(index, HEADER_MAX + live[index].payload);
      end;
      current_live := false;
    end;
  end;
end;

ruleset index : 0..LIVE_DEPTH-1 do
  rule "walk ends"
    index < live_count & !live[index].walked
  ==>
  begin
    live[index].walked := true;
    if frame_ended(index) then
      recharge(index, live[index].header + live[index].payload);
    else
      recharge(index, live[index].header + 1 + live[index].arrived);
    end;
  end;

  rule "walk drops the frame"
    index < live_count & !live[index].walked
  ==>
  begin
    owed_take(live[index].charge);
    if !frame_ended(index) then
      current_live := false;
    end;
    live_remove(index);
  end;
end;

-- Egress

rule "egress sends a word"
  !egress_held & live_count > 0 & live[0].walked &
  live[0].sent < live[0].header + live[0].arrived & sending < SENT_MAX
==>
begin
  live[0].sent := live[0].sent + 1;
  sending := sending + 1;
  if live[0].sent = live[0].header + live[0].payload then
    live_remove(0);
  end;
end;

rule "count learns the sent words"
  sending > 0
==>
begin
  owed_take(sending);
  sending := 0;
end;

-- Set the count to the idle charges once the engine is found empty
rule "engine found empty"
  !link_down & !egress_held & live_count = 0 & receiving = 0 &
  (sending = 0 | VARIANT = 3) & owed != CHARGE * outstanding
==>
begin
  owed := CHARGE * outstanding;
end;

-- Link loss, egress reset and withdraw

ruleset cut : 0..LIVE_DEPTH do
  rule "ingress loss"
    events < EVENTS & !link_down & cut <= live_count &
    forall i : 0..LIVE_DEPTH-1 do
      i < cut -> (live[i].walked & frame_ended(i) & live[i].arrived = live[i].payload)
    end
  ==>
  begin
    events := events + 1;
    ingress_loss(cut);
  end;
end;

rule "egress reset asserted"
  events < EVENTS & !egress_held
==>
begin
  events := events + 1;
  egress_reset();
end;

rule "egress reset released"
  egress_held
==>
begin
  egress_held := false;
end;

rule "pause becomes a withdraw"
  events < EVENTS
==>
begin
  events := events + 1;
  withdraw_start(false);
end;

-- Payload that reached the pins while eg_fc was high arrived in excluded
-- time, and once its deficit stands at the limit no credit priced before
-- it may start a frame. The driver moves its waiting grants into the
-- unused credits at once, for the next conclusive IDLE_EMPTY to write off,
-- and sends the withdraw later, once the pin is free for it. While the
-- credits are already withdrawn it moves the grants and sends no second
-- withdraw.
rule "deficit of payload that met eg_fc at its limit"
  events < EVENTS & !link_down & link_count > 0 & link[0].kind = LINK_FRAME &
  (unused > 0 | waiting > 0)
==>
begin
  events := events + 1;
  priced_before := waiting;
  if !withdrawn then
    damage_pending := true;
  end;
  if VARIANT = 9 then
    waiting := 0;
  elsif VARIANT != 8 then
    unused := unused + waiting;
    waiting := 0;
  end;
  if VARIANT != 10 then
    withdrawn := true;
  end;

  -- keep the count of the grants still waiting that were priced before
  if priced_before > waiting then
    priced_before := waiting;
  end;
end;

rule "damage becomes a withdraw"
  damage_pending
==>
begin
  damage_pending := false;
  withdraw_start(false);
end;

-- Properties

invariant "owed count covers the words to send and the idle charges"
  owed >= sending + words_to_send() + CHARGE * outstanding;

invariant "credit counts agree"
  outstanding = credits_in_flight();

liveness "ledger settles"
  !link_down & !egress_held & wire_count = 0 & link_count = 0 & fifo_count = 0 &
  live_count = 0 & receiving = 0 & sending = 0 & waiting = 0 & writeoff_count = 0 &
  held = unused & unused = outstanding & owed = CHARGE * outstanding;

liveness "sender holds a counted credit"
  !link_down & wire_count = 0 & link_count = 0 & fifo_count = 0 & waiting = 0 &
  held > 0 & held = unused & unused = outstanding;

cover "frame begun during a withdraw and charged"
  wire_count > 0 & wire[0] = WITHDRAW & link_count > 0 &
  link[0].kind = LINK_FRAME & unused > 0;

cover "conclusive IDLE_EMPTY writes off a lost credit"
  writeoff_count > 0 & !writeoff_flag & losses > 0;

cover "invented credit dropped as uncharged"
  uncharged > 0 & inventions > 0 & stale_starts = 0;

cover "frame begun on an old credit after a link loss"
  stale_starts > 0;

cover "whole frame sent after a link loss"
  link_down & live_count > 0;

cover "count set to the idle charges"
  live_count = 0 & owed = CHARGE * outstanding & outstanding > 0 & events > 0;
