-- Fling-AMB SDRAM scheduler pipeline

const
  RANKS: 2;
  BANKS: 2;
  QUEUE_DEPTH: 8;
  OCCUPANCY_BOUND: 7;
  WAIT_BOUND: 127;
  COUNT_SIZE: 16;
  ORDER_SIZE: 8;
  POST_DEPTH: 4;

  FRAME: 12;
  PATTERN_FRAMES: 4;
  REFRESH_INTERVAL: 512;
  TIME_SIZE: 1536;

  T_RCD: 2;
  CAS_LATENCY: 2;
  T_RFC: 7;
  READ_BANK: 12;
  WRITE_BANK: 13;
  SAME_SPACING: 8;
  READ_TO_WRITE: 11;

  -- Host contract rule 3 over one pattern of four frames (half of eight).
  -- The rule as first written allowed 2 here, which overflows the queue.
  PER_BANK: 1;

  -- Set to true to load the write burst into dram_io at the WRITE command.
  CAPTURE_AT_WRITE: true;

  -- Set to true to let a read pass a head write that waits for its data.
  PASS_WAITING_WRITE: true;

  -- Set to true to let only a read of another bank pass a waiting write.
  -- Rules 3 and 4 keep a read of the write's own bank out of the queue
  -- until the data is in, so false gives no counterexample.
  PASS_OTHER_BANK_ONLY: true;

  -- Set to true to check issue order per bank, false per rank.
  -- Passing gives up the order per rank, so false must fail.
  ORDER_PER_BANK: true;

type
  RankId: 0..RANKS-1;
  BankId: 0..BANKS-1;
  Count: 0..COUNT_SIZE-1;
  Order: 0..ORDER_SIZE-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  Time: 0..TIME_SIZE-1;
  PatternIndex: 0..1;

  RefreshState: enum { RUNNING, DUE, BUSY };

  Access: record
    write: boolean;
    rank: RankId;
    bank: BankId;
    index: Count;
    order: Order;
  end;

  -- one command frame of the host's pattern: a read and a write
  Command: record
    write_first: boolean;
    read_rank: RankId;
    read_bank: BankId;
    write_rank: RankId;
    write_bank: BankId;
  end;

var
  -- host pattern, repeated every four frames
  pattern: array[PatternIndex] of Command;
  data_first: boolean;

  time: Time;
  queue: array[QueueIndex] of Access;
  queue_count: 0..QUEUE_DEPTH;
  command_count: Count;
  data_count: Count;
  data_visible: Count;
  arrival_order: array[RankId] of array[BankId] of Order;
  issue_order: array[RankId] of array[BankId] of Order;
  head_wait: 0..WAIT_BOUND;

  bank_timer: array[RankId] of array[BankId] of 0..WRITE_BANK;
  refresh: array[RankId] of RefreshState;
  refresh_timer: array[RankId] of 0..T_RFC;

  pending: Access;
  pending_delay: 0..T_RCD;
  last_write: boolean;
  since_cas: 0..READ_TO_WRITE;

  wbuf_register: Count;
  wbuf_next: Count;
  beat_owner: Count;
  beat_register: Count;
  beats_left: 0..8;
  posts: array[0..POST_DEPTH-1] of 0..T_RCD + CAS_LATENCY;
  post_count: 0..POST_DEPTH;

function spacing(from_write: boolean; to_write: boolean): 0..READ_TO_WRITE;
begin
  if !from_write & to_write then
    return READ_TO_WRITE;
  endif;
  return SAME_SPACING;
end;

function data_present(n: Count): boolean;
var distance: Count;
begin
  distance := (data_visible + COUNT_SIZE - n) % COUNT_SIZE;
  return distance >= 1 & distance < COUNT_SIZE / 2;
end;

function rank_blocked(r: RankId): boolean;
begin
  return refresh[r] != RUNNING;
end;

function issuable(k: QueueIndex): boolean;
begin
  if k >= queue_count then
    return false;
  endif;
  alias a: queue[k] do
    if rank_blocked(a.rank) | bank_timer[a.rank][a.bank] != 0 then
      return false;
    endif;
    if a.write & !data_present(a.index) then
      return false;
    endif;
    if !isundefined(pending.rank) then
      return false;
    endif;
    if since_cas + T_RCD < spacing(last_write, a.write) then
      return false;
    endif;
  endalias;
  return true;
end;

-- The second entry passes the head in two cases only: the head's rank
-- refreshes and the second addresses the other rank, or the head is a write
-- waiting for its data and the second is a read of another bank.
function candidate(): 0..QUEUE_DEPTH;
begin
  if queue_count = 0 then
    return QUEUE_DEPTH;
  endif;
  if issuable(0) then
    return 0;
  endif;
  if queue_count >= 2 then
    alias head: queue[0]; second: queue[1] do
      -- pass a refreshing rank
      if rank_blocked(head.rank) & second.rank != head.rank & issuable(1) then
        return 1;
      endif;
      -- pass a write waiting for its data
      if PASS_WAITING_WRITE & head.write & !data_present(head.index) & !second.write
         & (!PASS_OTHER_BANK_ONLY | second.rank != head.rank | second.bank != head.bank)
         & issuable(1) then
        return 1;
      endif;
    endalias;
  endif;
  return QUEUE_DEPTH;
end;

-- order counter of a bank, or of its whole rank
function order_bank(b: BankId): BankId;
begin
  if ORDER_PER_BANK then
    return b;
  endif;
  return 0;
end;

procedure push(write: boolean; r: RankId; b: BankId);
begin
  assert queue_count < QUEUE_DEPTH "command dropped: queue full";
  queue[queue_count].write := write;
  queue[queue_count].rank := r;
  queue[queue_count].bank := b;
  if write then
    queue[queue_count].index := command_count;
    command_count := (command_count + 1) % COUNT_SIZE;
  else
    queue[queue_count].index := 0;
  endif;
  queue[queue_count].order := arrival_order[r][order_bank(b)];
  arrival_order[r][order_bank(b)] := (arrival_order[r][order_bank(b)] + 1) % ORDER_SIZE;
  queue_count := queue_count + 1;
end;

procedure pop(k: QueueIndex);
begin
  for i: QueueIndex do
    if i >= k & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function all_banks_free(r: RankId): boolean;
begin
  for b: BankId do
    if bank_timer[r][b] != 0 then
      return false;
    endif;
  endfor;
  if !isundefined(pending.rank) then
    if pending.rank = r then
      return false;
    endif;
  endif;
  return true;
end;

rule "SDRAM cycle"
  true
==>
var frame: 0..PATTERN_FRAMES-1;
var command_frame: 0..PATTERN_FRAMES;
var wbuf_write: boolean;
var wbuf_write_entry: Count;
var k: 0..QUEUE_DEPTH;
var popped: boolean;
var issued: boolean;
begin
  -- take the frame that starts this cycle
  wbuf_write := false;
  undefine wbuf_write_entry;
  if time % FRAME = 0 then
    frame := (time / FRAME) % PATTERN_FRAMES;
    if data_first then
      if frame < 2 then
        command_frame := PATTERN_FRAMES;
      else
        command_frame := frame - 2;
      endif;
    else
      command_frame := frame;
      if frame >= 2 then
        command_frame := PATTERN_FRAMES;
      endif;
    endif;
    if command_frame < PATTERN_FRAMES then
      alias c: pattern[command_frame] do
        if c.write_first then
          push(true, c.write_rank, c.write_bank);
          push(false, c.read_rank, c.read_bank);
        else
          push(false, c.read_rank, c.read_bank);
          push(true, c.write_rank, c.write_bank);
        endif;
      endalias;
      assert queue_count <= OCCUPANCY_BOUND "queue holds more accesses than the specification's bound";
    else
      wbuf_write := true;
      wbuf_write_entry := data_count;
      data_count := (data_count + 1) % COUNT_SIZE;
    endif;
  endif;

  -- refresh timers, rank 1 half an interval after rank 0
  if time % REFRESH_INTERVAL = 0 then
    assert refresh[0] = RUNNING "refresh of rank 0 still owed at the next interval";
    refresh[0] := DUE;
  endif;
  if time % REFRESH_INTERVAL = REFRESH_INTERVAL / 2 then
    assert refresh[1] = RUNNING "refresh of rank 1 still owed at the next interval";
    refresh[1] := DUE;
  endif;

  -- one command on the bus
  popped := false;
  issued := false;
  if !isundefined(pending.rank) & pending_delay = 0 then
    assert since_cas >= spacing(last_write, pending.write) "data bus spacing broken";
    last_write := pending.write;
    since_cas := 0;
    if pending.write then
      assert beats_left = 0 "write burst overlaps the previous one";
      beats_left := 8;
      beat_owner := pending.index;
      beat_register := wbuf_register;
    endif;
    undefine pending;
    issued := true;
  endif;

  if !issued then
    for r: RankId do
      if !issued & refresh[r] = DUE & all_banks_free(r) then
        refresh[r] := BUSY;
        refresh_timer[r] := T_RFC;
        issued := true;
      endif;
    endfor;
  endif;

  if !issued then
    k := candidate();
    if k < QUEUE_DEPTH then
      alias a: queue[k] do
        -- check queue order within a bank, so no read passes a write of its bank
        if ORDER_PER_BANK then
          assert a.order = issue_order[a.rank][a.bank] "accesses of one bank issued out of queue order";
        else
          assert a.order = issue_order[a.rank][0] "accesses of one rank issued out of queue order";
        endif;
        issue_order[a.rank][order_bank(a.bank)] := (issue_order[a.rank][order_bank(a.bank)] + 1) % ORDER_SIZE;
        if a.write then
          assert !(wbuf_write & wbuf_write_entry = a.index) "read and write of one write-data entry meet";
          bank_timer[a.rank][a.bank] := WRITE_BANK;
          wbuf_next := a.index;
        else
          bank_timer[a.rank][a.bank] := READ_BANK;
          assert post_count < POST_DEPTH "read post FIFO overflow";
          posts[post_count] := T_RCD + CAS_LATENCY;
          post_count := post_count + 1;
        endif;
        pending := a;
        pending_delay := T_RCD;
      endalias;
      pop(k);
      popped := k = 0;
    endif;
  endif;

  -- drive the write beats from the data register
  if beats_left > 0 then
    if CAPTURE_AT_WRITE then
      assert beat_register = beat_owner "write beat driven from another write's data";
    else
      assert wbuf_register = beat_owner "write beat driven from another write's data";
    endif;
    beats_left := beats_left - 1;
  endif;

  -- advance every timer by one cycle
  for r: RankId do
    for b: BankId do
      if bank_timer[r][b] > 0 then
        bank_timer[r][b] := bank_timer[r][b] - 1;
      endif;
    endfor;
    if refresh[r] = BUSY then
      if refresh_timer[r] = 1 then
        refresh[r] := RUNNING;
        undefine refresh_timer[r];
      else
        refresh_timer[r] := refresh_timer[r] - 1;
      endif;
    endif;
  endfor;
  if !isundefined(pending.rank) then
    pending_delay := pending_delay - 1;
  else
    undefine pending_delay;
  endif;
  if since_cas < READ_TO_WRITE then
    since_cas := since_cas + 1;
  endif;
  for i: 0..POST_DEPTH-1 do
    if i < post_count then
      posts[i] := posts[i] - 1;
    endif;
  endfor;
  if post_count > 0 then
    if posts[0] = 0 then
      for i: 0..POST_DEPTH-1 do
        if i + 1 < post_count then
          posts[i] := posts[i + 1];
        endif;
      endfor;
      post_count := post_count - 1;
      undefine posts[post_count];
    endif;
  endif;
  if !isundefined(wbuf_next) then
    wbuf_register := wbuf_next;
    undefine wbuf_next;
  endif;
  if beats_left = 0 then
    undefine beat_owner;
    undefine beat_register;
  endif;
  data_visible := data_count;
  if queue_count = 0 | popped then
    head_wait := 0;
  else
    assert head_wait < WAIT_BOUND "queue head waits longer than the read latency budget";
    head_wait := head_wait + 1;
  endif;
  time := (time + 1) % TIME_SIZE;
end;

-- The host repeats a pattern of four frames: two command frames, each with
-- one read and one write, and the two writes' data frames after (or before)
-- them. Any eight consecutive frames then hold the pattern twice.
ruleset order0: boolean; rr0: RankId; rb0: BankId; wr0: RankId; wb0: BankId;
        order1: boolean; rr1: RankId; rb1: BankId; wr1: RankId; wb1: BankId;
        first: boolean do
  startstate
  begin
    pattern[0].write_first := order0;
    pattern[0].read_rank := rr0;
    pattern[0].read_bank := rb0;
    pattern[0].write_rank := wr0;
    pattern[0].write_bank := wb0;
    pattern[1].write_first := order1;
    pattern[1].read_rank := rr1;
    pattern[1].read_bank := rb1;
    pattern[1].write_rank := wr1;
    pattern[1].write_bank := wb1;
    data_first := first;

    time := 0;
    undefine queue;
    queue_count := 0;
    command_count := 0;
    data_count := 0;
    data_visible := 0;
    for r: RankId do
      refresh[r] := RUNNING;
      undefine refresh_timer[r];
      for b: BankId do
        arrival_order[r][b] := 0;
        issue_order[r][b] := 0;
        bank_timer[r][b] := 0;
      endfor;
    endfor;
    head_wait := 0;
    undefine pending;
    undefine pending_delay;
    last_write := false;
    since_cas := READ_TO_WRITE;
    undefine wbuf_register;
    undefine wbuf_next;
    undefine beat_owner;
    undefine beat_register;
    beats_left := 0;
    undefine posts;
    post_count := 0;

  end;
endruleset;

function pattern_uses(r: RankId; b: BankId): 0..4;
var uses: 0..4;
begin
  uses := 0;
  for c: PatternIndex do
    if pattern[c].read_rank = r & pattern[c].read_bank = b then uses := uses + 1; endif;
    if pattern[c].write_rank = r & pattern[c].write_bank = b then uses := uses + 1; endif;
  endfor;
  return uses;
end;

assume "host contract rule 3"
  forall r: RankId do forall b: BankId do pattern_uses(r, b) <= PER_BANK endforall endforall;
