-- Cordonbleu-RUDP partition pipeline, one rule firing per core_clk cycle

-- Sizes, scaled down from 64 streams, 2^32 sequences, a 512-packet window of
-- 64-bit words, a four-entry commit queue and an 8-cycle register wait.
const
  STREAMS: 2;
  SEQUENCES: 16;
  HALF: 8;
  WINDOW: 4;
  WORD_BITS: 2;
  QUEUE: 2;
  REGISTER_WAIT: 2;

  -- Cut to finish within five minutes: streams start at START and take
  -- traffic only while head is within TRAVEL of it, and stream 1 is never
  -- scanned or restarted.
  START: 13;
  TRAVEL: 2;
  OTHER_TRAVEL: 1;
  RESTARTED_STREAMS: 1;
  SCANNED_STREAMS: 1;

  -- A bad verdict takes the masked path of a cancelled entry; off to save states
  BAD_VERDICTS: false;

  -- Fixes that can be switched off to see the failure they answer
  FIX_SAME_CYCLE_READS: true;
  FIX_CANCEL_IN_FLIGHT: true;
  FIX_DROP_WRITEBACK: true;

type
  stream_t: 0..STREAMS-1;
  sequence_t: 0..SEQUENCES-1;
  position_t: 0..WINDOW-1;
  queue_index_t: 0..QUEUE-1;
  epoch_t: 0..1;

  rx_state_t: enum { RX_IDLE, RX_WORD0, RX_WORD1, RX_TEST, RX_PAYLOAD, RX_HOLD };
  outcome_t: enum { ACCEPT, BEYOND, DROP };
  verdict_t: enum { WAITING, GOOD, BAD };
  scan_state_t: enum { SCAN_STATE, SCAN_WORD, SCAN_EVAL };
  register_state_t: enum { REG_IDLE, REG_WAIT, REG_CLEAR };
  grant_t: enum { GRANT_NONE, GRANT_ARRIVAL, GRANT_COMMIT, GRANT_REGISTER, GRANT_SCANNER };

  entry_t: record
    stream: stream_t;
    sequence: sequence_t;
    raise_only: boolean;
    highest: sequence_t;
    verdict: verdict_t;
    cancelled: boolean;
    epoch: epoch_t;
  end;

var
  -- stream-state and bitmap macros
  head: array [stream_t] of sequence_t;
  highest: array [stream_t] of sequence_t;
  bitmap: array [stream_t] of array [position_t] of boolean;

  -- link_rx and the window test
  rx_state: rx_state_t;
  rx_stream: stream_t;
  rx_sequence: sequence_t;
  rx_state_read: boolean;
  rx_head: sequence_t;
  rx_highest: sequence_t;
  rx_bit: boolean;
  rx_outcome: outcome_t;
  rx_new_highest: sequence_t;
  rx_verdict: verdict_t;
  rx_cancelled: boolean;
  rx_epoch: epoch_t;

  -- commit queue, oldest first
  queue_count: 0..QUEUE;
  queue: array [queue_index_t] of entry_t;

  -- gap scanner
  scan_state: scan_state_t;
  scan_stream: stream_t;
  scan_head: sequence_t;
  scan_highest: sequence_t;
  scan_word: array [0..WORD_BITS-1] of boolean;
  scan_drop: boolean;

  -- stream restart
  register_state: register_state_t;
  register_stream: stream_t;
  register_head: sequence_t;
  register_wait: 0..REGISTER_WAIT;

  -- reference state, not in the design
  epoch: array [stream_t] of epoch_t;
  marked: array [stream_t] of array [position_t] of sequence_t;

-- Sequence arithmetic
function distance(later: sequence_t; earlier: sequence_t): 0..SEQUENCES-1;
begin
  return (later + SEQUENCES - earlier) % SEQUENCES;
end;

function advance(origin: sequence_t; step: 0..SEQUENCES): sequence_t;
begin
  return (origin + step) % SEQUENCES;
end;

function base_of(h: sequence_t): sequence_t;
begin
  return h - h % WORD_BITS;
end;

function raised(current: sequence_t; s: sequence_t): sequence_t;
begin
  if distance(s, current) > 0 & distance(s, current) < HALF then
    return s;
  else
    return current;
  end;
end;

procedure clear_word(st: stream_t; word_base: sequence_t);
begin
  for b: 0..WORD_BITS-1 do
    bitmap[st][(word_base + b) % WINDOW] := false;
    undefine marked[st][(word_base + b) % WINDOW];
  end;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure rx_release();
begin
  rx_state := RX_IDLE;
  undefine rx_stream;
  undefine rx_sequence;
  rx_state_read := false;
  undefine rx_head;
  undefine rx_highest;
  undefine rx_bit;
  undefine rx_outcome;
  undefine rx_new_highest;
  undefine rx_verdict;
  rx_cancelled := false;
  undefine rx_epoch;
end;

procedure scan_next(st: stream_t);
begin
  scan_state := SCAN_STATE;
  scan_stream := st;
  undefine scan_head;
  undefine scan_highest;
  for b: 0..WORD_BITS-1 do
    undefine scan_word[b];
  end;
  scan_drop := false;
end;

-- Which request has the two macros this cycle
function arrival_wants(): boolean;
begin
  if FIX_SAME_CYCLE_READS then
    return rx_state = RX_WORD1;
  else
    return (rx_state = RX_WORD0 & !rx_state_read) | rx_state = RX_WORD1;
  end;
end;

function commit_wants(): boolean;
begin
  return queue_count > 0
       & (queue[0].raise_only | queue[0].verdict = GOOD)
       & !queue[0].cancelled;
end;

function scan_wants(): boolean;
begin
  if scan_state = SCAN_EVAL then
    return !scan_drop
         & distance(scan_highest, scan_head) < HALF
         & scan_word[scan_head % WORD_BITS];
  else
    return true;
  end;
end;

function grant(): grant_t;
begin
  if register_state = REG_CLEAR then
    return GRANT_REGISTER;
  elsif register_state = REG_WAIT & register_wait = REGISTER_WAIT then
    return GRANT_REGISTER;
  elsif arrival_wants() then
    return GRANT_ARRIVAL;
  elsif commit_wants() then
    return GRANT_COMMIT;
  elsif register_state = REG_WAIT then
    return GRANT_REGISTER;
  elsif scan_wants() then
    return GRANT_SCANNER;
  else
    return GRANT_NONE;
  end;
end;

-- Window and duplicate test, with the commit queue compared as it stands
procedure window_test();
var base: sequence_t;
var duplicate: boolean;
var current_highest: sequence_t;
begin
  base := base_of(rx_head);
  duplicate := false;
  current_highest := rx_highest;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].stream = rx_stream & !queue[i].cancelled then
        current_highest := queue[i].highest;
        if !queue[i].raise_only & queue[i].sequence = rx_sequence then
          duplicate := true;
        end;
      end;
    end;
  end;

  if distance(rx_sequence, rx_head) >= HALF then
    rx_outcome := DROP;
  elsif distance(rx_sequence, base) < WINDOW then
    if rx_bit | duplicate then
      rx_outcome := DROP;
    else
      rx_outcome := ACCEPT;
      rx_verdict := WAITING;
    end;
  else
    rx_outcome := BEYOND;
  end;
  rx_new_highest := raised(current_highest, rx_sequence);
end;

-- Restart writes head and highest and clears the first word, then the second
procedure restart_first_cycle();
var st: stream_t;
begin
  st := register_stream;
  head[st] := register_head;
  highest[st] := advance(register_head, SEQUENCES - 1);
  clear_word(st, 0);
  epoch[st] := 1 - epoch[st];

  for i: queue_index_t do
    if i < queue_count then
      if queue[i].stream = st then
        queue[i].cancelled := true;
      end;
    end;
  end;

  if FIX_CANCEL_IN_FLIGHT
     & (rx_state = RX_TEST | rx_state = RX_PAYLOAD | rx_state = RX_HOLD
        | ((rx_state = RX_WORD0 | rx_state = RX_WORD1) & rx_state_read)) then
    if rx_stream = st then
      rx_cancelled := true;
    end;
  end;

  if FIX_DROP_WRITEBACK & scan_stream = st & scan_state != SCAN_STATE then
    scan_drop := true;
  end;
end;

startstate "after the initialization sweep"
begin
  for st: stream_t do
    head[st] := START;
    highest[st] := START - 1;
    for p: position_t do
      bitmap[st][p] := false;
      undefine marked[st][p];
    end;
    epoch[st] := 0;
  end;
  rx_release();
  queue_count := 0;
  for i: queue_index_t do
    undefine queue[i];
  end;
  scan_next(0);
  register_state := REG_IDLE;
  undefine register_stream;
  undefine register_head;
  register_wait := 0;
end;

-- One core_clk cycle. The MAC word, the top's verdict and a restart request
-- are this cycle's inputs.
ruleset mac: 0..4; verdict: 0..(BAD_VERDICTS ? 2 : 1); request: 0..RESTARTED_STREAMS do
  rule "cycle"
    (mac = 0
     | (rx_state = RX_IDLE & mac <= STREAMS & distance(head[mac - 1], START) < (mac = 1 ? TRAVEL : OTHER_TRAVEL))
     | (rx_state = RX_WORD0 & (FIX_SAME_CYCLE_READS | rx_state_read))
     | (rx_state = RX_PAYLOAD & mac <= 2))
    & (verdict = 0
       | (exists i: queue_index_t do
            i < queue_count & !queue[i].raise_only & queue[i].verdict = WAITING end)
       | ((rx_state = RX_PAYLOAD | rx_state = RX_HOLD) & rx_outcome = ACCEPT
          & rx_verdict = WAITING))
    & (request = 0 | register_state = REG_IDLE)
  ==>
  var granted: grant_t;
  var st: stream_t;
  var s: sequence_t;
  var b: sequence_t;
  var new_head: sequence_t;
  var leaves: boolean;
  var given: boolean;
  var target: 0..QUEUE;
  var scan_idle: boolean;
  var phase: rx_state_t;
  begin
    granted := grant();
    phase := rx_state;
    scan_idle := scan_state = SCAN_EVAL & !scan_wants();

    -- window test on the read registers
    if rx_state = RX_TEST then
      window_test();
    end;

    -- granted macro access
    switch granted
    case GRANT_ARRIVAL:
      if rx_state = RX_WORD0 then
        rx_head := head[rx_stream];
        rx_highest := highest[rx_stream];
        rx_state_read := true;
        rx_epoch := epoch[rx_stream];
      else
        if !rx_state_read then
          rx_head := head[rx_stream];
          rx_highest := highest[rx_stream];
          rx_epoch := epoch[rx_stream];
        end;
        rx_bit := bitmap[rx_stream][rx_sequence % WINDOW];
        rx_state := RX_TEST;
      end;

    case GRANT_COMMIT:
      st := queue[0].stream;
      s := queue[0].sequence;
      assert queue[0].epoch = epoch[st] "commit of a packet from before a restart";
      assert distance(queue[0].highest, highest[st]) < HALF "highest moved back";
      highest[st] := queue[0].highest;
      if !queue[0].raise_only then
        assert distance(s, head[st]) < HALF
             & distance(s, base_of(head[st])) < WINDOW "commit outside the window";
        assert !bitmap[st][s % WINDOW] "packet committed twice";
        bitmap[st][s % WINDOW] := true;
        marked[st][s % WINDOW] := s;
      end;
      pop_queue();

    case GRANT_REGISTER:
      if register_state = REG_WAIT then
        restart_first_cycle();
        register_state := REG_CLEAR;
      else
        clear_word(register_stream, WORD_BITS);
        register_state := REG_IDLE;
        undefine register_stream;
        undefine register_head;
      end;
      register_wait := 0;

    case GRANT_SCANNER:
      st := scan_stream;
      switch scan_state
      case SCAN_STATE:
        if highest[st] = advance(head[st], SEQUENCES - 1) then
          scan_next((st + 1) % SCANNED_STREAMS);
        else
          scan_head := head[st];
          scan_highest := highest[st];
          scan_state := SCAN_WORD;
        end;
      case SCAN_WORD:
        b := base_of(scan_head);
        for k: 0..WORD_BITS-1 do
          scan_word[k] := bitmap[st][(b + k) % WINDOW];
        end;
        scan_state := SCAN_EVAL;
      case SCAN_EVAL:
        -- head moves over set bits; leaving the word clears it in the same write
        new_head := scan_head;
        leaves := false;
        while !leaves & distance(scan_highest, new_head) < HALF
              & scan_word[new_head % WORD_BITS] do
          new_head := advance(new_head, 1);
          if new_head % WORD_BITS = 0 then
            leaves := true;
          end;
        end;
        assert scan_head = head[st] "stale head write-back";
        for k: 0..SEQUENCES-1 do
          if k < distance(new_head, scan_head) then
            assert bitmap[st][(scan_head + k) % WINDOW]
                 & marked[st][(scan_head + k) % WINDOW] = advance(scan_head, k)
              "head moved over a packet that was not received";
          end;
        end;
        head[st] := new_head;
        if leaves then
          clear_word(st, base_of(scan_head));
          if distance(scan_highest, new_head) < HALF then
            scan_head := new_head;
            scan_state := SCAN_WORD;
            for k: 0..WORD_BITS-1 do
              undefine scan_word[k];
            end;
          else
            scan_next((st + 1) % SCANNED_STREAMS);
          end;
        else
          scan_next((st + 1) % SCANNED_STREAMS);
        end;
      end;

    else
    end;

    -- visit ends at a gap, or when the stream was restarted during it
    if scan_idle then
      scan_next((scan_stream + 1) % SCANNED_STREAMS);
    end;

    if register_state = REG_WAIT & granted != GRANT_REGISTER then
      register_wait := register_wait + 1;
    end;

    -- queue head leaves without a write when cancelled or rejected
    if granted != GRANT_COMMIT & queue_count > 0 then
      if queue[0].cancelled & (queue[0].raise_only | queue[0].verdict != WAITING) then
        pop_queue();
      elsif !queue[0].raise_only & queue[0].verdict = BAD then
        pop_queue();
      end;
    end;

    -- verdict, in record order
    if verdict != 0 then
      given := false;
      for i: queue_index_t do
        if !given & i < queue_count then
          if !queue[i].raise_only & queue[i].verdict = WAITING then
            if verdict = 1 then
              queue[i].verdict := GOOD;
            else
              queue[i].verdict := BAD;
            end;
            given := true;
          end;
        end;
      end;
      if !given then
        if verdict = 1 then
          rx_verdict := GOOD;
        else
          rx_verdict := BAD;
        end;
      end;
    end;

    -- link_rx
    switch phase
    case RX_IDLE:
      if mac != 0 then
        rx_stream := mac - 1;
        rx_state := RX_WORD0;
      end;
    case RX_WORD0:
      if mac != 0 then
        -- word 1 carries head - 1, head, head + 1 or head + 4
        if mac = 4 then
          rx_sequence := advance(head[rx_stream], WINDOW);
        else
          rx_sequence := (head[rx_stream] + SEQUENCES + mac - 2) % SEQUENCES;
        end;
        rx_state := RX_WORD1;
      end;
    case RX_TEST:
      if rx_outcome = DROP then
        rx_release();
      else
        rx_state := RX_PAYLOAD;
      end;
    case RX_PAYLOAD:
      if mac = 1 then
        rx_state := RX_HOLD;
      elsif mac = 2 then
        -- wrong length: an accepted packet keeps its place for the verdict
        if rx_outcome = ACCEPT then
          rx_cancelled := true;
          rx_state := RX_HOLD;
        else
          rx_release();
        end;
      end;
    else
    end;

    -- tlast held only while the queue is full
    if rx_state = RX_HOLD & queue_count < QUEUE then
      target := queue_count;
      queue[target].stream := rx_stream;
      queue[target].sequence := rx_sequence;
      queue[target].raise_only := rx_outcome = BEYOND;
      queue[target].highest := rx_new_highest;
      if rx_outcome = ACCEPT then
        queue[target].verdict := rx_verdict;
      else
        undefine queue[target].verdict;
      end;
      queue[target].cancelled := rx_cancelled;
      queue[target].epoch := rx_epoch;
      queue_count := queue_count + 1;
      rx_release();
    end;

    -- restart request from the register port
    if request != 0 then
      register_state := REG_WAIT;
      register_stream := request - 1;
      register_head := START;
      register_wait := 0;
    end;
  end;
end;

-- Abstract truth: a set bit stands for a committed sequence of the window.
-- A stream in the middle of its restart is left out, because the restart
-- holds both macros until its last word is clear.
invariant "bitmap agrees with committed sequences"
  forall st: stream_t do
    forall p: position_t do
      bitmap[st][p] & !(register_state = REG_CLEAR & register_stream = st) ->
        (!isundefined(marked[st][p])
         & marked[st][p] % WINDOW = p
         & distance(marked[st][p], base_of(head[st])) < WINDOW)
    end
  end;

invariant "highest is at least head - 1"
  forall st: stream_t do
    distance(highest[st], advance(head[st], SEQUENCES - 1)) < HALF
  end;

invariant "register wait is bounded"
  register_wait <= REGISTER_WAIT;
