-- Cordonbleu-RUDP messages: one stream on one link, front-end, link and NACK path

-- Sizes, scaled down from 2^32 sequences, a 512-packet window of 64-bit words
-- and PENDING_RANGES entries.
const
  SEQUENCES: 16;
  HALF: 8;
  WINDOW: 4;
  WORD_BITS: 2;
  RUN: 5;
  LINK_SLOTS: 2;
  PENDING: 2;
  RESTARTS: 1;

  -- Fixes that can be switched off to see the failure they answer
  FIX_BEYOND_WINDOW: true;
  FIX_FIRST_INSIDE: true;
  SOFTWARE_DRAIN: true;

type
  sequence_t: 0..SEQUENCES-1;
  offset_t: 0..RUN-1;
  count_t: 1..WINDOW;
  epoch_t: 0..1;
  slot_t: scalarset(LINK_SLOTS);
  entry_index_t: scalarset(PENDING);

  packet_t: record
    sequence: sequence_t;
    epoch: epoch_t;
  end;

  entry_state_t: enum { FREE, UNTAKEN, TAKEN };

  entry_t: record
    state: entry_state_t;
    first: sequence_t;
    count: count_t;
  end;

var
  -- front-end
  start: sequence_t;
  sent: 0..RUN;
  resend: array [offset_t] of boolean;
  frontend_live: boolean;

  -- link, unordered
  link_valid: array [slot_t] of boolean;
  link: array [slot_t] of packet_t;

  -- receiver
  head: sequence_t;
  highest: sequence_t;
  bitmap: array [0..WINDOW-1] of boolean;
  pending: array [entry_index_t] of entry_t;
  enabled: boolean;

  -- reference state, not in the design
  epoch: epoch_t;
  committed: array [offset_t] of boolean;
  restarts_left: 0..RESTARTS;

-- Sequence arithmetic
function distance(later: sequence_t; earlier: sequence_t): 0..SEQUENCES-1;
begin
  return (later + SEQUENCES - earlier) % SEQUENCES;
end;

function advance(origin: sequence_t; step: 0..SEQUENCES): sequence_t;
begin
  return (origin + step) % SEQUENCES;
end;

function base(): sequence_t;
begin
  return head - head % WORD_BITS;
end;

function is_old(s: sequence_t): boolean;
begin
  return distance(s, head) >= HALF;
end;

function in_window(s: sequence_t): boolean;
begin
  return distance(s, base()) < WINDOW;
end;

function in_run(s: sequence_t): boolean;
begin
  return distance(s, start) < sent;
end;

function scan_limit(): sequence_t;
begin
  if distance(highest, head) < distance(advance(base(), WINDOW - 1), head) then
    return highest;
  else
    return advance(base(), WINDOW - 1);
  end;
end;

function link_empty(): boolean;
begin
  return forall i: slot_t do !link_valid[i] end;
end;

procedure raise_highest(s: sequence_t);
begin
  if distance(s, highest) > 0 & distance(s, highest) < HALF then
    highest := s;
  end;
end;

procedure free_entry(i: entry_index_t);
begin
  pending[i].state := FREE;
  undefine pending[i].first;
  undefine pending[i].count;
end;

procedure free_slot(i: slot_t);
begin
  link_valid[i] := false;
  undefine link[i];
end;

-- Start a run of the front-end and an empty window at first
procedure start_run(first: sequence_t);
begin
  start := first;
  sent := 0;
  for o: offset_t do
    resend[o] := false;
    committed[o] := false;
  end;
  frontend_live := true;
  head := first;
  highest := advance(first, SEQUENCES - 1);
  for p: 0..WINDOW-1 do
    bitmap[p] := false;
  end;
  for i: entry_index_t do
    free_entry(i);
  end;
  enabled := true;
end;

-- Header arrival
procedure arrive(s: sequence_t; e: epoch_t);
var o: offset_t;
begin
  if is_old(s) then
    -- old, dropped
  elsif in_window(s) then
    if bitmap[s % WINDOW] then
      -- duplicate, dropped
    elsif enabled then
      assert e = epoch "commit of a packet from before a restart";
      assert in_run(s) "commit of a sequence that was never sent";
      o := distance(s, start);
      assert !committed[o] "packet committed twice";
      committed[o] := true;
      bitmap[s % WINDOW] := true;
      raise_highest(s);
    else
      -- bad verdict from the disabled descriptor
    end;
  else
    if FIX_BEYOND_WINDOW then
      assert e = epoch "highest raised by a packet from before a restart";
      raise_highest(s);
    end;
  end;
end;

-- Gap scanner visit
procedure scan();
var p: sequence_t;
var run_open: boolean;
var run_first: sequence_t;
var run_count: 0..WINDOW;
var last: sequence_t;
var held: boolean;
var taken_slot: boolean;
begin
  -- move head past received packets
  while distance(highest, head) < HALF & bitmap[head % WINDOW] do
    assert distance(head, start) < RUN & committed[distance(head, start)]
      "head moved over a packet that was not received";
    head := advance(head, 1);
    if head % WORD_BITS = 0 then
      for b: 0..WORD_BITS-1 do
        bitmap[(head + SEQUENCES - WORD_BITS + b) % WINDOW] := false;
      end;
    end;
  end;

  -- drop untaken entries that head has passed
  for i: entry_index_t do
    if pending[i].state = UNTAKEN then
      if is_old(pending[i].first) then
        free_entry(i);
      end;
    end;
  end;

  -- report missing runs up to the lower of highest and the window's end
  if distance(highest, head) < HALF then
    last := scan_limit();
    p := head;
    run_open := false;
    run_count := 0;
    undefine run_first;
    while distance(p, head) <= distance(last, head) do
      if !bitmap[p % WINDOW] then
        if !run_open then
          run_open := true;
          run_first := p;
          run_count := 0;
        end;
        run_count := run_count + 1;
      end;

      if run_open & (bitmap[p % WINDOW] | p = last) then
        held := false;
        for i: entry_index_t do
          if pending[i].state != FREE then
            if FIX_FIRST_INSIDE then
              if distance(run_first, pending[i].first) < pending[i].count then
                held := true;
              end;
            else
              if run_first = pending[i].first then
                held := true;
              end;
            end;
          end;
        end;

        if !held then
          for i: entry_index_t do
            if pending[i].state != FREE then
              assert distance(pending[i].first, run_first) >= run_count
                   & distance(run_first, pending[i].first) >= pending[i].count
                "a missing packet is requested twice in one retry interval";
            end;
          end;
          taken_slot := false;
          for i: entry_index_t do
            if !taken_slot & pending[i].state = FREE then
              pending[i].state := UNTAKEN;
              pending[i].first := run_first;
              pending[i].count := run_count;
              taken_slot := true;
            end;
          end;
          -- with every entry in use the run is lost and found again later
        end;
        run_open := false;
        run_count := 0;
        undefine run_first;
      end;

      if p = last then
        p := advance(head, HALF);
      else
        p := advance(p, 1);
      end;
    end;
  end;
end;

startstate "first run"
begin
  epoch := 0;
  restarts_left := RESTARTS;
  for i: slot_t do
    free_slot(i);
  end;
  start_run(SEQUENCES - 3);
end;

-- Front-end sends the next packet of its run
ruleset i: slot_t do
  rule "front-end sends"
    frontend_live & sent < RUN & !link_valid[i]
  ==>
  begin
    link_valid[i] := true;
    link[i].sequence := advance(start, sent);
    link[i].epoch := epoch;
    sent := sent + 1;
  end;
end;

-- Front-end resends a requested packet
ruleset i: slot_t; o: offset_t do
  rule "front-end resends"
    frontend_live & resend[o] & !link_valid[i]
  ==>
  begin
    link_valid[i] := true;
    link[i].sequence := advance(start, o);
    link[i].epoch := epoch;
    resend[o] := false;
  end;
end;

-- Front-end repeats the last packet of its run. This stands for the later
-- traffic of a live stream: a loss is only seen once a later packet arrives.
ruleset i: slot_t do
  rule "front-end repeats last packet"
    frontend_live & sent = RUN & link_empty()
  ==>
  begin
    link_valid[i] := true;
    link[i].sequence := advance(start, RUN - 1);
    link[i].epoch := epoch;
  end;
end;

-- Link delivers, loses or duplicates a packet, in any order
ruleset i: slot_t do
  rule "link delivers"
    link_valid[i]
  ==>
  begin
    arrive(link[i].sequence, link[i].epoch);
    free_slot(i);
  end;

  rule "link loses"
    link_valid[i]
  ==>
  begin
    free_slot(i);
  end;
end;

ruleset i: slot_t; j: slot_t do
  rule "link duplicates"
    i != j & link_valid[i] & !link_valid[j]
  ==>
  begin
    link_valid[j] := true;
    link[j] := link[i];
  end;
end;

-- Gap scanner visits the stream
rule "scanner visits"
  highest != advance(head, SEQUENCES - 1)
==>
begin
  scan();
end;

-- Top takes an untaken entry. Its NACK reaches the front-end or is lost.
procedure request(first: sequence_t; count: count_t);
begin
  for k: 0..WINDOW-1 do
    if k < count then
      assert in_run(advance(first, k)) "NACK for a packet that was never sent";
      resend[distance(advance(first, k), start)] := true;
    end;
  end;
end;

ruleset i: entry_index_t; delivered: boolean do
  rule "top takes range"
    pending[i].state = UNTAKEN
  ==>
  begin
    pending[i].state := TAKEN;
    if enabled & frontend_live & delivered then
      request(pending[i].first, pending[i].count);
    end;
  end;
end;

-- Retry interval of a taken entry ends
ruleset i: entry_index_t do
  rule "retry interval ends"
    pending[i].state = TAKEN
  ==>
  begin
    free_entry(i);
  end;
end;

-- Software stops the front-end and disables the descriptor
rule "software disables stream"
  enabled & restarts_left > 0
==>
begin
  enabled := false;
  frontend_live := false;
  for o: offset_t do
    resend[o] := false;
  end;
end;

-- Software restarts stream and front-end together at a new first sequence
ruleset first: sequence_t do
  rule "software restarts stream"
    !enabled & restarts_left > 0 & (!SOFTWARE_DRAIN | link_empty())
    & (first = SEQUENCES - 2 | first = advance(head, 1))
  ==>
  begin
    restarts_left := restarts_left - 1;
    epoch := 1 - epoch;
    start_run(first);
  end;
end;

-- Data ownership: the bitmap marks exactly the committed packets of the window
invariant "bitmap matches committed packets"
  forall p: 0..WINDOW-1 do
    bitmap[(base() + p) % WINDOW]
      = (in_run(advance(base(), p)) & committed[distance(advance(base(), p), start)])
  end;

invariant "head only passes committed packets"
  distance(head, start) <= sent
  & forall o: offset_t do o < distance(head, start) -> committed[o] end;

invariant "highest is a sent sequence or head - 1"
  highest = advance(head, SEQUENCES - 1) | in_run(highest);

-- No permanent stall: every run can still complete
liveness "run completes"
  distance(head, start) = RUN;
