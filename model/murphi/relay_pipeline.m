-- one relay buffer's release pipeline, one rule per clock edge. the schedule
-- is a fixed frame of two or three entries, chosen at the start and run from
-- entry 0 at slot time 0. the receive link and the credit returns are free.
--
-- a read in the first frame whose flit would have been written in the frame
-- before is dropped. this stands for the first frame that the schedule
-- compiler must load, because a relay buffer starts empty.
--
-- left out: the schedule read at A-4 and its register at A-3 (with a fixed
-- schedule the entry under check follows from its index), local receives and
-- banks (codes 1 and 4), the sideband and rx_lag (a flit for the wrong slot
-- is one arrival kind), ring commands, swap and core reset.

const
  PLACES: 2;
  SLOTS: 256;
  MAX_FRAME: 3;
  MAX_CREDIT: 2;
  TAGS: 3;
  LATE: 10;

type
  place_t: 0..PLACES-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..MAX_FRAME-1;
  tag_t: 0..TAGS-1;
  credit_t: 0..MAX_CREDIT;
  relay_op_t: enum { NO_RELAY, WRITE_PAD0, WRITE_PAD1, READ };
  entry_t: record
    relay: relay_op_t;
    transmit: boolean;
  end;
  arrival_t: enum { NO_FLIT, TO_RELAY, OTHER };

  -- a garbage flit has no tag
  data_t: record
    garbage: boolean;
    tag: tag_t;
  end;

  stage_t: record
    valid: boolean;
    write: boolean;
    write_place: place_t;
    read: boolean;
    read_place: place_t;
    local: boolean;
    tag: tag_t;
    data: data_t;
  end;

var
  -- schedule and sequencer
  frame: 2..MAX_FRAME;
  schedule: array [index_t] of entry_t;
  initial: 1..MAX_CREDIT;
  running: boolean;
  first_frame: boolean;
  index: index_t;
  slot: slot_t;
  fault: boolean;

  -- receive port register
  rx: arrival_t;

  -- relay places, taken and released at issue
  fill: 0..PLACES;
  read_pointer: place_t;
  head_release: slot_t;
  release: array [place_t] of slot_t;

  -- registers at A-1, A (macro output), A+1
  issue_stage: stage_t;
  control_stage: stage_t;
  macro_stage: stage_t;
  read_stage: stage_t;
  macro: array [place_t] of data_t;

  -- transmit credit
  credit: credit_t;
  owed: credit_t;

  -- observer, due counts slots to the release slot and saturates when late
  due: array [place_t] of -LATE..2;
  pad: array [place_t] of 0..1;
  tag: array [place_t] of tag_t;
  read_pending: array [place_t] of boolean;
  next_tag: tag_t;
  next_out: tag_t;
  in_flight: 0..PLACES + 4;

procedure empty(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
  stage.write := false;
  stage.read := false;
  stage.local := false;
end;

function stage_transmits(stage: stage_t): 0..1;
begin
  return (stage.read | stage.local) ? 1 : 0;
end;

function stage_reads(stage: stage_t): 0..1;
begin
  return stage.read ? 1 : 0;
end;

function drained(): boolean;
begin
  return !issue_stage.valid & !control_stage.valid & !macro_stage.valid & !read_stage.valid;
end;

function decode(code: 0..7): entry_t;
var
  entry: entry_t;
begin
  switch code % 4
    case 0: entry.relay := NO_RELAY;
    case 1: entry.relay := WRITE_PAD0;
    case 2: entry.relay := WRITE_PAD1;
    else entry.relay := READ;
  end;
  entry.transmit := code >= 4;
  return entry;
end;

-- entry code: bits 1:0 relay operation, bit 2 local transmit
ruleset f: 2..MAX_FRAME; e0: 0..7; e1: 0..7; e2: 0..7; c: 1..MAX_CREDIT do
  startstate "start"
  begin
    frame := f;
    undefine schedule;
    for i: index_t do
      if i < f then
        schedule[i] := decode(i = 0 ? e0 : (i = 1 ? e1 : e2));
      end;
    end;
    initial := c;
    running := true;
    first_frame := true;
    index := 0;
    slot := 0;
    fault := false;
    rx := NO_FLIT;
    fill := 0;
    read_pointer := 0;
    undefine head_release;
    undefine release;
    empty(issue_stage);
    empty(control_stage);
    empty(macro_stage);
    empty(read_stage);
    undefine macro;
    credit := c;
    owed := 0;
    undefine due;
    undefine pad;
    undefine tag;
    for p: place_t do
      read_pending[p] := false;
    end;
    next_tag := 0;
    next_out := 0;
    in_flight := 0;
  end;
end;

ruleset arrival: arrival_t; returned: boolean do
  rule "clock edge"
    (running | arrival = NO_FLIT) & (owed > 0 | !returned)
  ==>
  var
    entry: entry_t;
    write: boolean;
    mistimed: boolean;
    failed: boolean;
    place: place_t;
    issued: stage_t;
    controlled: stage_t;
    accessed: stage_t;
  begin
    -- A+2: transmit port register
    if read_stage.read then
      assert !read_stage.data.garbage "garbage transmitted";
      assert read_stage.data.tag = next_out "relayed flit out of order";
      next_out := (next_out + 1) % TAGS;
      in_flight := in_flight - 1;
    end;

    -- A: macro access, read data held at its output until A+1
    accessed := control_stage;
    if control_stage.write then
      place := control_stage.write_place;
      assert !read_pending[place] "relay write over a flit not yet read";
      macro[place] := control_stage.data;
    end;
    if control_stage.read then
      place := control_stage.read_place;
      assert !isundefined(macro[place].garbage) "relay read a place never written";
      accessed.data := macro[place];
      assert !accessed.data.garbage "relay read a garbage flit";
      assert accessed.data.tag = control_stage.tag "relay read before its flit was written";
      read_pending[place] := false;
    end;

    -- A-1: write data from the receive port register, and the receive check
    controlled := issue_stage;
    if issue_stage.write then
      if rx = TO_RELAY then
        controlled.data.garbage := false;
        controlled.data.tag := issue_stage.tag;
      else
        controlled.data.garbage := true;
        undefine controlled.data.tag;
      end;
    end;

    -- check stage and issue (A-2)
    empty(issued);
    failed := !running;
    if running then
      entry := schedule[index];
      if first_frame & entry.relay = READ & fill = 0 then
        entry.relay := NO_RELAY;
      end;
      write := entry.relay = WRITE_PAD0 | entry.relay = WRITE_PAD1;

      mistimed := false;
      if entry.relay = READ & fill > 0 then
        mistimed := head_release != slot;
        assert mistimed = (due[read_pointer] != 0) "release decision off the release slot";
      end;

      failed := fault
              | (entry.relay = READ & entry.transmit)
              | (entry.relay = READ & fill = 0)
              | mistimed
              | (write & fill = PLACES)
              | ((entry.relay = READ | entry.transmit) & credit = 0);
      if failed then
        running := false;
      end;
    end;

    if !failed then
      issued.valid := true;
      issued.local := entry.transmit;

      if entry.relay = READ then
        place := read_pointer;
        issued.read := true;
        issued.read_place := place;
        issued.tag := tag[place];
        read_pending[place] := true;
        undefine due[place];
        undefine pad[place];
        undefine tag[place];
        undefine release[place];
        read_pointer := (read_pointer + 1) % PLACES;
        fill := fill - 1;
        if fill > 0 then
          head_release := release[read_pointer];
        else
          undefine head_release;
        end;
      end;

      -- the slot time advances under every held flit
      for i := 0 to PLACES - 1 do
        if i < fill then
          place := (read_pointer + i) % PLACES;
          if due[place] > -LATE then
            due[place] := due[place] - 1;
          end;
        end;
      end;

      if write then
        place := (read_pointer + fill) % PLACES;
        issued.write := true;
        issued.write_place := place;
        issued.tag := next_tag;
        pad[place] := (entry.relay = WRITE_PAD1 ? 1 : 0);
        release[place] := (slot + 2 + pad[place]) % SLOTS;
        due[place] := 1 + pad[place];
        tag[place] := next_tag;
        if fill = 0 then
          head_release := release[place];
        end;
        next_tag := (next_tag + 1) % TAGS;
        in_flight := in_flight + 1;
        fill := fill + 1;
      end;

      if entry.relay = READ | entry.transmit then
        credit := credit - 1;
      end;
      if index = frame - 1 then
        first_frame := false;
      end;
      index := (index + 1) % frame;
      slot := (slot + 1) % SLOTS;
    end;

    -- a bad receive is registered at A-1 and stops the entry after next
    fault := issue_stage.valid &
             ((issue_stage.write & rx != TO_RELAY) | (!issue_stage.write & rx != NO_FLIT));

    -- credit port and link layer
    if read_stage.read | read_stage.local then
      owed := owed + 1;
    end;
    if returned then
      owed := owed - 1;
      credit := credit + 1;
    end;

    read_stage := macro_stage;
    macro_stage := accessed;
    control_stage := controlled;
    issue_stage := issued;
    rx := arrival;
  end;
end;

-- properties

invariant "credit conservation"
  credit + stage_transmits(issue_stage) + stage_transmits(control_stage)
         + stage_transmits(macro_stage) + stage_transmits(read_stage) + owed = initial;

invariant "every relayed flit in exactly one place"
  in_flight = fill + stage_reads(issue_stage) + stage_reads(control_stage)
                   + stage_reads(macro_stage) + stage_reads(read_stage);

invariant "head register holds the head's release slot"
  fill = 0 | head_release = release[read_pointer];

invariant "release slots follow the slot time"
  forall i: 0..PLACES-1 do
    i >= fill | due[(read_pointer + i) % PLACES] = -LATE |
    release[(read_pointer + i) % PLACES] = (slot + SLOTS + due[(read_pointer + i) % PLACES]) % SLOTS
  end;

invariant "a stopped frame issues nothing"
  !running -> !issue_stage.valid;

liveness "issued entries complete"
  running | (drained() & owed = 0);

cover "flit released in the frame after its write"
  running & schedule[index].relay = READ & fill > 0 & due[read_pointer] = 0 & 2 + pad[read_pointer] > index;
cover "flit released across the slot time wrap"
  running & schedule[index].relay = READ & fill > 0 & due[read_pointer] = 0 & slot < 2 + pad[read_pointer];
cover "relay full" fill = PLACES;
cover "garbage in the relay"
  exists p: place_t do !isundefined(macro[p].garbage) & macro[p].garbage end;
