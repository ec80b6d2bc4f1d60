-- relay forwarding and its credit loops at message level. one relay buffer
-- takes flits from the receive side of one link and sends them on the
-- transmit side of another. local transmits and relay reads share that link's
-- credit counter, and local receives and relay writes share the receive port.
-- every slot may issue any entry, which covers every frame of every length.
-- time advances only at issue, and the link layers move at any speed.
--
-- left out: the receive side of the transmit link and the transmit side of
-- the receive link (the same loops again), the sideband frame bit and slot (a
-- flit for the wrong slot is one arrival kind), the rx_lag reference after a
-- reset, ring commands other than start, the slot time modulo 256 (a late
-- head stays late), fabric ports and banks.

const
  PLACES: 2;
  MAX_CREDIT: 2;
  LAYER_PLACES: 2;
  QUEUE: 2;
  RX_CREDIT: 1;
  IDS: 3;

type
  credit_t: 0..MAX_CREDIT;
  id_t: 0..IDS-1;
  content_t: enum { LOCAL, RELAYED, GARBAGE };
  arrival_t: enum { DIRECT, TO_RELAY, WRONG_SLOT };
  fault_t: enum { NONE, MISSING, MISMATCH, UNEXPECTED };
  sequencer_t: enum { STOPPED, RUNNING, FAILED, IN_RESET };

  -- due counts the slots to the release slot, -1 is late
  held_t: record
    content: content_t;
    id: id_t;
    due: -1..2;
  end;
  relay_t: record
    fill: 0..PLACES;
    place: array [0..PLACES-1] of held_t;
  end;
  queue_t: record
    count: 0..QUEUE;
    flit: array [0..QUEUE-1] of content_t;
  end;

var
  sequencer: sequencer_t;
  receive_fault: fault_t;
  config_credit: 1..MAX_CREDIT;
  initial: credit_t;
  resets_left: 0..1;

  -- block
  credit: credit_t;
  relay: relay_t;
  issued: queue_t;
  rx_valid: boolean;
  rx_arrival: arrival_t;
  rx_owed: 0..RX_CREDIT;

  -- link layer
  layer: queue_t;
  returning: credit_t;
  rx_credit: 0..RX_CREDIT;

  -- observer
  next_write: id_t;
  next_read: id_t;
  live: 0..PLACES + QUEUE + LAYER_PLACES;

procedure push(var queue: queue_t; flit: content_t);
begin
  assert queue.count < QUEUE "queue overflow";
  queue.flit[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i := 0 to QUEUE - 1 do
    if i + 1 < queue.count then
      queue.flit[i] := queue.flit[i + 1];
    else
      undefine queue.flit[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

procedure take_receive();
begin
  if rx_valid then
    rx_owed := rx_owed + 1;
  end;
  rx_valid := false;
  undefine rx_arrival;
end;

procedure empty_loops();
begin
  undefine relay;
  relay.fill := 0;
  undefine issued;
  issued.count := 0;
  undefine layer;
  layer.count := 0;
  returning := 0;
  rx_valid := false;
  undefine rx_arrival;
  rx_owed := 0;
  rx_credit := RX_CREDIT;
  receive_fault := NONE;
  next_write := 0;
  next_read := 0;
  live := 0;
end;

function relayed_count(): 0..PLACES + QUEUE + LAYER_PLACES;
var
  count: 0..PLACES + QUEUE + LAYER_PLACES;
begin
  count := 0;
  for i := 0 to PLACES - 1 do
    if i < relay.fill then
      if relay.place[i].content = RELAYED then count := count + 1; end;
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < issued.count then
      if issued.flit[i] = RELAYED then count := count + 1; end;
    end;
    if i < layer.count then
      if layer.flit[i] = RELAYED then count := count + 1; end;
    end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return issued.count = 0 & layer.count = 0 & returning = 0 & credit = initial;
end;

ruleset c: 1..MAX_CREDIT do
  startstate "power-on"
  begin
    empty_loops();
    config_credit := c;
    initial := c;
    credit := c;
    sequencer := STOPPED;
    resets_left := 1;
  end;
end;

-- sequencer and checker

rule "start"
  sequencer = STOPPED
==>
begin
  sequencer := RUNNING;
end;

-- write: 0 none, 1 with padding 0, 2 with padding 1
ruleset write: 0..2; read: boolean; transmit: boolean; receive: boolean do
  rule "issue"
    sequencer = RUNNING
  ==>
  var
    failed: boolean;
    fault: fault_t;
  begin
    -- checks 2 to 8, lowest first
    failed := (write > 0 & read)
            | (read & transmit)
            | (write > 0 & receive)
            | (read & relay.fill = 0);
    if !failed & read then
      failed := relay.place[0].due != 0;
    end;
    failed := failed
            | (write > 0 & relay.fill = PLACES)
            | ((read | transmit) & credit = 0);

    if failed then
      take_receive();
      sequencer := FAILED;
      receive_fault := NONE;
    else
      -- receive checks of this entry, seen one cycle later
      if write > 0 | receive then
        if !rx_valid then
          fault := MISSING;
        elsif (write > 0 & rx_arrival != TO_RELAY) | (receive & rx_arrival != DIRECT) then
          fault := MISMATCH;
        else
          fault := NONE;
        end;
      elsif rx_valid then
        fault := UNEXPECTED;
      else
        fault := NONE;
      end;

      -- relay read, then the slot time advances
      if read then
        assert relay.place[0].content = RELAYED "garbage released from the relay";
        assert relay.place[0].id = next_read "relay released a flit out of order";
        next_read := (next_read + 1) % IDS;
        push(issued, RELAYED);
        for i := 0 to PLACES - 1 do
          if i + 1 < relay.fill then
            relay.place[i] := relay.place[i + 1];
          else
            undefine relay.place[i];
          end;
        end;
        relay.fill := relay.fill - 1;
        credit := credit - 1;
      end;
      for i := 0 to PLACES - 1 do
        if i < relay.fill then
          if relay.place[i].due >= 0 then
            relay.place[i].due := relay.place[i].due - 1;
          end;
        end;
      end;

      -- a relay write takes whatever the receive register holds
      if write > 0 then
        alias place: relay.place[relay.fill] do
          if fault = NONE then
            place.content := RELAYED;
            place.id := next_write;
            next_write := (next_write + 1) % IDS;
            live := live + 1;
          else
            place.content := GARBAGE;
          end;
          place.due := write;
        end;
        relay.fill := relay.fill + 1;
      end;

      if transmit then
        push(issued, LOCAL);
        credit := credit - 1;
      end;

      -- a bad receive lets the next entry complete and stops the one after
      take_receive();
      if receive_fault != NONE then
        sequencer := FAILED;
        receive_fault := NONE;
      else
        receive_fault := fault;
      end;
    end;
  end;
end;

-- transmit link

rule "transmit port to link layer"
  issued.count > 0
==>
begin
  assert layer.count < LAYER_PLACES "flit sent to a full link layer";
  push(layer, issued.flit[0]);
  pop(issued);
end;

rule "link layer forwards a flit and returns its credit"
  layer.count > 0
==>
begin
  assert layer.flit[0] != GARBAGE "garbage left the chip";
  if layer.flit[0] = RELAYED then
    live := live - 1;
  end;
  pop(layer);
  returning := returning + 1;
end;

rule "credit reaches the counter"
  returning > 0
==>
begin
  assert credit < initial "credit returned beyond the initial credit";
  returning := returning - 1;
  credit := credit + 1;
end;

-- receive link

ruleset arrival: arrival_t do
  rule "link layer presents a flit"
    sequencer != IN_RESET & rx_credit > 0 & !rx_valid
  ==>
  begin
    rx_credit := rx_credit - 1;
    if sequencer = RUNNING then
      rx_valid := true;
      rx_arrival := arrival;
    else
      rx_owed := rx_owed + 1;
    end;
  end;
end;

rule "receive credit reaches the link layer"
  rx_owed > 0
==>
begin
  assert rx_credit < RX_CREDIT "receive credit beyond the link layer's";
  rx_owed := rx_owed - 1;
  rx_credit := rx_credit + 1;
end;

-- ring and reset

ruleset c: 1..MAX_CREDIT do
  rule "write CONFIG"
    sequencer != RUNNING & config_credit != c
  ==>
  begin
    config_credit := c;
  end;
end;

-- the link layer is reset with the block, so its buffer empties and no
-- credit owed before the reset comes back after it. one reset reaches every
-- state that more would, and the liveness check then holds without its help.
rule "core reset asserted"
  resets_left > 0 & sequencer != IN_RESET
==>
begin
  resets_left := 0;
  empty_loops();
  undefine credit;
  initial := 0;
  sequencer := IN_RESET;
end;

rule "core reset released"
  sequencer = IN_RESET
==>
begin
  initial := config_credit;
  credit := config_credit;
  sequencer := STOPPED;
end;

-- properties

invariant "credit conservation"
  sequencer = IN_RESET | credit + issued.count + layer.count + returning = initial;

invariant "receive credit conservation"
  rx_credit + rx_owed + (rx_valid ? 1 : 0) = RX_CREDIT;

invariant "every relayed flit in exactly one place"
  relayed_count() = live;

liveness "credits come home"
  sequencer = IN_RESET | drained();

cover "relay full" relay.fill = PLACES;
cover "late head" relay.fill > 0 & relay.place[0].due = -1;
cover "garbage in the relay"
  exists i: 0..PLACES-1 do i < relay.fill & relay.place[i].content = GARBAGE end;
cover "relayed flit in the link layer" layer.count > 0 & layer.flit[0] = RELAYED;
