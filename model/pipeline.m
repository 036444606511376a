-- Donghae-ACU slice lookup pipeline and update window, one rule firing per clock cycle

const
  BLOCKS : 3;
  SHARED_BLOCK : 1;
  HOSTS : 2;
  DEPTH : 2;
  QUEUE : 2;
  REQUESTS : 1;
  UPDATES : 3;

  -- rules under test, each turned off in one failing case
  MATCH_PENDING : true;
  UPDATE_BYPASS : true;
  CLEAR_ON_FREE : true;

type
  BlockId : 0..BLOCKS-1;
  HostId : 0..HOSTS-1;
  EntryId : 0..DEPTH-1;
  EntryCount : 0..DEPTH;
  Age : 0..DEPTH-1;
  QueueSlot : 0..QUEUE-1;
  QueueCount : 0..QUEUE;
  Stage : 4..9;
  Mode : enum { MODE_NONE, MODE_READ_ONLY, MODE_COHERENT };
  Table : enum { BLOCK_TABLE, TAG_TABLE };
  Kind : enum { ADD, RELEASE, SET_MODE, FLIP };
  SlotKind : enum { EMPTY, REQUEST, UPDATE };

  -- A COMPUTING entry waits for its new value, a FORWARDING entry holds it
  -- with the SRAM write pending, and an ENDED entry has its write landed.
  EntryState : enum { FREE, COMPUTING, FORWARDING, ENDED };

  BlockValue : record
    access : array [HostId] of boolean;
    shared : boolean;
    bad : boolean;
  end;

  TagValue : array [HostId] of Mode;
  EntrySet : array [EntryId] of boolean;

  Entry : record
    state : EntryState;
    age : Age;
    table : Table;
    index : BlockId;
    kind : Kind;
    host : HostId;
    mode : Mode;
    block_value : BlockValue;
    tag_value : TagValue;
    drain : boolean;
    older : 0..QUEUE;
    ack_error : boolean;
    expect_error : boolean;
  end;

  -- before[e] marks a request taken ahead of the update in entry e, for the checks only
  Slot : record
    kind : SlotKind;
    block : BlockId;
    entry : EntryId;
    older : EntrySet;
    match : EntryCount;
    tag_match : EntryCount;
    tag_read : boolean;
    block_value : BlockValue;
    tag_value : TagValue;
    golden_block : BlockValue;
    golden_tag : TagValue;
    before : EntrySet;
  end;

  Verdict : record
    before : EntrySet;
  end;

var
  pipe : array [Stage] of Slot;
  queue : array [QueueSlot] of Verdict;
  queue_count : QueueCount;
  window : array [EntryId] of Entry;
  block_sram : array [BlockId] of BlockValue;
  tag_sram : TagValue;

  golden_block : array [BlockId] of BlockValue;
  golden_tag : TagValue;
  requests_left : 0..REQUESTS;
  updates_left : 0..UPDATES;
  answered : 0..REQUESTS;
  acknowledged : 0..UPDATES;

function bank_of(b : BlockId) : 0..1;
begin
  if b = 2 then
    return 1;
  end;
  return 0;
end;

function no_access() : BlockValue;
var v : BlockValue;
begin
  for h : HostId do
    v.access[h] := false;
  end;
  v.shared := false;
  v.bad := false;
  return v;
end;

function corrupted() : BlockValue;
var v : BlockValue;
begin
  v := no_access();
  v.bad := true;
  return v;
end;

function any_access(v : BlockValue) : boolean;
begin
  return exists h : HostId do v.access[h] end;
end;

function needs_tag(v : BlockValue) : boolean;
begin
  return !v.bad & v.shared;
end;

-- new block value, with an uncorrectable entry written as no access
function apply_block(kind : Kind; host : HostId; index : BlockId; old : BlockValue) : BlockValue;
var v : BlockValue;
begin
  if kind = FLIP then
    return corrupted();
  end;
  if old.bad then
    return no_access();
  end;
  v := old;
  if kind = ADD then
    v.access[host] := true;
    v.shared := index = SHARED_BLOCK;
  else
    v.access[host] := false;
    if !any_access(v) then
      v.shared := false;
    end;
  end;
  return v;
end;

function apply_tag(host : HostId; mode : Mode; old : TagValue) : TagValue;
var v : TagValue;
begin
  v := old;
  v[host] := mode;
  return v;
end;

function requests_in_flight() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := queue_count;
  for s : Stage do
    if pipe[s].kind = REQUEST then
      n := n + 1;
    end;
  end;
  return n;
end;

function valid_entries() : EntrySet;
var set : EntrySet;
begin
  for e : EntryId do
    set[e] := window[e].state != FREE;
  end;
  return set;
end;

function forwards(e : EntryCount) : boolean;
begin
  return e != DEPTH & window[e].state = FORWARDING;
end;

function free_entries() : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for e : EntryId do
    if window[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function matchable(e : EntryId) : boolean;
begin
  return window[e].state = FORWARDING
       | (MATCH_PENDING & window[e].state = COMPUTING);
end;

-- youngest entry of the set, DEPTH when none
function youngest(candidates : EntrySet) : EntryCount;
var pick : EntryCount;
begin
  pick := DEPTH;
  for e : EntryId do
    if candidates[e] then
      if pick = DEPTH then
        pick := e;
      elsif window[e].age > window[pick].age then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

function block_write_head() : EntryCount;
var pick : EntryCount;
begin
  pick := DEPTH;
  for e : EntryId do
    if window[e].state = FORWARDING & window[e].table = BLOCK_TABLE then
      if pick = DEPTH then
        pick := e;
      elsif window[e].age < window[pick].age then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

function tag_write_head() : EntryCount;
var pick : EntryCount;
begin
  pick := DEPTH;
  for e : EntryId do
    if window[e].state = FORWARDING & window[e].table = TAG_TABLE then
      if pick = DEPTH then
        pick := e;
      elsif window[e].age < window[pick].age then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

function reads_block(slot : Slot) : boolean;
begin
  return slot.kind = REQUEST
       | (slot.kind = UPDATE & window[slot.entry].table = BLOCK_TABLE);
end;

function reads_tag(slot : Slot) : boolean;
begin
  if slot.kind = REQUEST then
    return slot.tag_read;
  end;
  return slot.kind = UPDATE & window[slot.entry].table = TAG_TABLE;
end;

function block_write_can_land() : boolean;
var head : EntryCount;
begin
  head := block_write_head();
  if head = DEPTH then
    return false;
  end;
  return !reads_block(pipe[5])
       | bank_of(pipe[5].block) != bank_of(window[head].index);
end;

function tag_write_can_land() : boolean;
begin
  return tag_write_head() != DEPTH & !reads_tag(pipe[8]);
end;

-- oldest entry that may be freed, DEPTH when none
function free_candidate() : EntryCount;
var pick : EntryCount;
begin
  pick := DEPTH;
  for e : EntryId do
    if window[e].state = ENDED & (!window[e].drain | window[e].older = 0) then
      if pick = DEPTH then
        pick := e;
      elsif window[e].age < window[pick].age then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

function quiet() : boolean;
begin
  return queue_count = 0
       & forall s : Stage do pipe[s].kind = EMPTY end
       & forall e : EntryId do window[e].state = FREE end;
end;

procedure empty_slot(var slot : Slot);
begin
  slot.kind := EMPTY;
  undefine slot.block;
  undefine slot.entry;
  undefine slot.older;
  undefine slot.match;
  undefine slot.tag_match;
  undefine slot.tag_read;
  undefine slot.block_value;
  undefine slot.tag_value;
  undefine slot.golden_block;
  undefine slot.golden_tag;
  undefine slot.before;
end;

procedure free_entry(var entry : Entry);
begin
  undefine entry;
  entry.state := FREE;
end;

procedure no_entries(var set : EntrySet);
begin
  for e : EntryId do
    set[e] := false;
  end;
end;

-- one clock edge of the slice
procedure clock(input : SlotKind; block : BlockId; kind : Kind; host : HostId; mode : Mode;
                vrd_ready : boolean; land_block : boolean; land_tag : boolean);
var
  next : array [Stage] of Slot;
  leaving : boolean;
  freed : EntryCount;
  landed_block : EntryCount;
  landed_tag : EntryCount;
  alloc : EntryCount;
  candidates : EntrySet;
  valid_now : EntrySet;
  value : BlockValue;
  tag : TagValue;
  block_done : EntryCount;
  new_block : BlockValue;
  done_error : boolean;
  tag_done : EntryCount;
  new_tag : TagValue;
begin
  -- decisions on the current state
  leaving := vrd_ready & queue_count > 0;
  cover "verdict held by the memory controller" !vrd_ready;
  cover "release held for an older request"
    exists e : EntryId do window[e].state = ENDED & window[e].drain & window[e].older > 0 end;
  cover "block write waits for its bank" block_write_head() != DEPTH & !block_write_can_land();
  cover "tag write waits for the tag read" tag_write_head() != DEPTH & !tag_write_can_land();
  freed := free_candidate();
  landed_block := DEPTH;
  if land_block & block_write_can_land() then
    landed_block := block_write_head();
  end;
  landed_tag := DEPTH;
  if land_tag & tag_write_can_land() then
    landed_tag := tag_write_head();
  end;
  valid_now := valid_entries();
  block_done := DEPTH;
  tag_done := DEPTH;
  alloc := DEPTH;
  if input = UPDATE then
    for e : EntryId do
      if alloc = DEPTH & window[e].state = FREE then
        alloc := e;
      end;
    end;
  end;

  for s : Stage do
    empty_slot(next[s]);
  end;

  -- S9 to the verdict queue: tag substitution and check
  if pipe[9].kind = REQUEST then
    if pipe[9].tag_read then
      tag := pipe[9].tag_value;
      if forwards(pipe[9].tag_match) then
        tag := window[pipe[9].tag_match].tag_value;
        cover "request substitutes a tag entry from the window" true;
      end;
      assert tag = pipe[9].golden_tag "request sees a tag entry other than the one the ordering rule gives";
    end;
  elsif pipe[9].kind = UPDATE then
    tag := pipe[9].tag_value;
    if forwards(pipe[9].tag_match) then
      tag := window[pipe[9].tag_match].tag_value;
    end;
    tag_done := pipe[9].entry;
    new_tag := apply_tag(window[tag_done].host, window[tag_done].mode, tag);
  end;

  -- S8 to S9: tag SRAM read
  if reads_tag(pipe[8]) then
    next[9] := pipe[8];
    next[9].tag_value := tag_sram;
  elsif pipe[8].kind = REQUEST then
    next[9] := pipe[8];
  end;

  -- S7 to S8: second substitution, new block value, tag match
  if pipe[7].kind != EMPTY then
    next[8] := pipe[7];
    undefine next[8].older;
    if reads_block(pipe[7]) then
      value := pipe[7].block_value;
      if pipe[8].kind = UPDATE & (pipe[7].kind = REQUEST | UPDATE_BYPASS) then
        if window[pipe[8].entry].table = BLOCK_TABLE
           & pipe[8].block = pipe[7].block
           & pipe[7].older[pipe[8].entry] then
          value := pipe[8].block_value;
          cover "request takes the value of the update directly ahead" pipe[7].kind = REQUEST;
          cover "update takes the value of the update directly ahead" pipe[7].kind = UPDATE;
        end;
      end;
      if pipe[7].kind = REQUEST then
        assert value = pipe[7].golden_block "request sees a block entry other than the one the ordering rule gives";
        cover "request sees an uncorrectable entry" value.bad;
        next[8].tag_read := needs_tag(value);
        undefine next[8].block_value;
        undefine next[8].golden_block;
      else
        block_done := pipe[7].entry;
        done_error := window[block_done].kind != FLIP & value.bad;
        cover "update finds an uncorrectable entry" done_error;
        new_block := apply_block(window[block_done].kind, window[block_done].host, window[block_done].index, value);
        next[8].block_value := new_block;
      end;
    end;
    if reads_tag(next[8]) then
      for e : EntryId do
        candidates[e] := pipe[7].older[e] & matchable(e) & window[e].table = TAG_TABLE;
      end;
      next[8].tag_match := youngest(candidates);
    end;
  end;

  -- S6 to S7: SEC-DED and first substitution
  next[7] := pipe[6];
  if reads_block(pipe[6]) then
    if forwards(pipe[6].match) then
      next[7].block_value := window[pipe[6].match].block_value;
      cover "request substitutes a block entry from the window" pipe[6].kind = REQUEST;
    end;
    undefine next[7].match;
  end;

  -- S5 to S6: block SRAM read
  next[6] := pipe[5];
  if reads_block(pipe[5]) then
    next[6].block_value := block_sram[pipe[5].block];
  end;

  -- S4 to S5: block address and window match
  next[5] := pipe[4];
  if reads_block(pipe[4]) then
    for e : EntryId do
      candidates[e] := pipe[4].older[e] & matchable(e)
                     & window[e].table = BLOCK_TABLE & window[e].index = pipe[4].block;
    end;
    next[5].match := youngest(candidates);
  end;

  -- new values enter their window entries
  if block_done != DEPTH then
    window[block_done].block_value := new_block;
    window[block_done].ack_error := done_error;
    window[block_done].state := FORWARDING;
  end;
  if tag_done != DEPTH then
    window[tag_done].tag_value := new_tag;
    window[tag_done].ack_error := false;
    window[tag_done].state := FORWARDING;
  end;

  -- pending writes land, and forwarding ends with the write
  if landed_block != DEPTH then
    block_sram[window[landed_block].index] := window[landed_block].block_value;
    window[landed_block].state := ENDED;
  end;
  if landed_tag != DEPTH then
    tag_sram := window[landed_tag].tag_value;
    window[landed_tag].state := ENDED;
  end;

  -- verdict queue
  if leaving then
    for q : QueueSlot do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    answered := answered + 1;
    for e : EntryId do
      if window[e].state != FREE & window[e].older > 0 then
        window[e].older := window[e].older - 1;
      end;
    end;
  end;
  if pipe[9].kind = REQUEST then
    assert queue_count < QUEUE "verdict queue overflow";
    queue[queue_count].before := pipe[9].before;
    queue_count := queue_count + 1;
  end;

  -- S4 input register
  if input = REQUEST then
    next[4].kind := REQUEST;
    next[4].block := block;
    next[4].older := valid_now;
    next[4].golden_block := golden_block[block];
    if needs_tag(golden_block[block]) then
      next[4].golden_tag := golden_tag;
    end;
    no_entries(next[4].before);
    requests_left := requests_left - 1;
  elsif input = UPDATE then
    next[4].kind := UPDATE;
    next[4].entry := alloc;
    next[4].older := valid_now;
    if kind != SET_MODE then
      next[4].block := block;
    end;
  end;

  pipe := next;

  -- at most one entry freed, giving one credit and one acknowledge
  if freed != DEPTH then
    if window[freed].drain then
      for s : Stage do
        if pipe[s].kind = REQUEST then
          assert !pipe[s].before[freed] "release acknowledged with an older request in the pipeline";
        end;
      end;
      for q : QueueSlot do
        if q < queue_count then
          assert !queue[q].before[freed] "release acknowledged with an older verdict queued";
        end;
      end;
    end;
    assert window[freed].ack_error = window[freed].expect_error "acknowledge error flag";
    for e : EntryId do
      if window[e].state != FREE & window[e].age > window[freed].age then
        window[e].age := window[e].age - 1;
      end;
    end;
    free_entry(window[freed]);
    acknowledged := acknowledged + 1;
    for s : Stage do
      if pipe[s].kind = REQUEST then
        pipe[s].before[freed] := false;
      end;
      if CLEAR_ON_FREE & pipe[s].kind != EMPTY then
        if s <= 7 then
          cover "freed entry cleared from an older set" pipe[s].older[freed];
          pipe[s].older[freed] := false;
        end;
        if (s = 5 | s = 6) & reads_block(pipe[s]) then
          if pipe[s].match = freed then
            pipe[s].match := DEPTH;
          end;
        end;
        if (s = 8 | s = 9) & reads_tag(pipe[s]) then
          if pipe[s].tag_match = freed then
            pipe[s].tag_match := DEPTH;
          end;
        end;
      end;
    end;
    for q : QueueSlot do
      if q < queue_count then
        queue[q].before[freed] := false;
      end;
    end;
  end;

  -- an update takes its window entry as it enters S4
  if input = UPDATE then
    window[alloc].state := COMPUTING;
    window[alloc].age := 0;
    for e : EntryId do
      if e != alloc & window[e].state != FREE then
        window[alloc].age := window[alloc].age + 1;
      end;
    end;
    window[alloc].kind := kind;
    window[alloc].host := host;
    window[alloc].older := requests_in_flight();
    window[alloc].drain := kind = RELEASE | kind = SET_MODE;
    if kind = SET_MODE then
      window[alloc].table := TAG_TABLE;
      window[alloc].mode := mode;
      window[alloc].expect_error := false;
      golden_tag := apply_tag(host, mode, golden_tag);
    else
      window[alloc].table := BLOCK_TABLE;
      window[alloc].index := block;
      window[alloc].expect_error := kind != FLIP & golden_block[block].bad;
      golden_block[block] := apply_block(kind, host, block, golden_block[block]);
    end;
    cover "mode change with an older request in the slice" kind = SET_MODE & window[alloc].older > 0;
    for e : EntryId do
      cover "add to a block whose release waits for an older request"
        kind = ADD & e != alloc & window[e].state = ENDED & window[e].kind = RELEASE
        & window[e].index = block & window[e].older > 0;
    end;
    cover "window full" forall e : EntryId do window[e].state != FREE end;
    for s : Stage do
      if pipe[s].kind = REQUEST then
        pipe[s].before[alloc] := true;
      end;
    end;
    for q : QueueSlot do
      if q < queue_count then
        queue[q].before[alloc] := true;
      end;
    end;
    updates_left := updates_left - 1;
  end;
end;

startstate "extents held at the start"
begin
  for s : Stage do
    empty_slot(pipe[s]);
  end;
  undefine queue;
  queue_count := 0;
  for e : EntryId do
    free_entry(window[e]);
  end;

  -- block 0 private to host 0, block 1 shared by both hosts, block 2 unowned
  block_sram[0] := no_access();
  block_sram[0].access[0] := true;
  block_sram[1] := no_access();
  block_sram[1].access[0] := true;
  block_sram[1].access[1] := true;
  block_sram[1].shared := true;
  block_sram[2] := no_access();
  tag_sram[0] := MODE_COHERENT;
  tag_sram[1] := MODE_READ_ONLY;

  golden_block := block_sram;
  golden_tag := tag_sram;
  requests_left := REQUESTS;
  updates_left := UPDATES;
  answered := 0;
  acknowledged := 0;
end;

-- The queue is sized for every request in flight, so the slice takes a
-- request only while a queue slot is left for it.
ruleset block : BlockId; ready : boolean; land_block : boolean; land_tag : boolean do
  rule "cycle with a request"
    requests_left > 0 & requests_in_flight() < QUEUE
    & (!ready -> queue_count > 0)
    & (land_block -> block_write_can_land())
    & (land_tag -> tag_write_can_land())
  ==>
  begin
    clock(REQUEST, block, ADD, 0, MODE_NONE, ready, land_block, land_tag);
  end;
end;

ruleset ready : boolean; land_block : boolean; land_tag : boolean do
  rule "idle cycle"
    (!ready -> queue_count > 0)
    & (land_block -> block_write_can_land())
    & (land_tag -> tag_write_can_land())
  ==>
  begin
    clock(EMPTY, 0, ADD, 0, MODE_NONE, ready, land_block, land_tag);
  end;
end;

ruleset kind : Kind; host : HostId; block : BlockId; mode : Mode;
        ready : boolean; land_block : boolean; land_tag : boolean do
  rule "cycle with an update"
    updates_left > 0
    & exists e : EntryId do window[e].state = FREE end
    & (kind = ADD -> host = 1 & block != 2 & mode = MODE_NONE)
    & (kind = RELEASE -> host = 0 & block != 2 & mode = MODE_NONE)
    & (kind = SET_MODE -> host = 0 & block = 0 & mode != MODE_COHERENT)
    & (kind = FLIP -> host = 0 & block = 0 & mode = MODE_NONE)
    & (!ready -> queue_count > 0)
    & (land_block -> block_write_can_land())
    & (land_tag -> tag_write_can_land())
  ==>
  begin
    clock(UPDATE, block, kind, host, mode, ready, land_block, land_tag);
  end;
end;

invariant "every request answered once"
  answered + requests_in_flight() + requests_left = REQUESTS;

invariant "every update acknowledged once"
  acknowledged + (DEPTH - free_entries()) + updates_left = UPDATES;

invariant "tables agree with the golden tables once every write has landed"
  forall e : EntryId do window[e].state = FREE end
  ->
  block_sram = golden_block & tag_sram = golden_tag;

liveness "every update acknowledged and every request answered"
  quiet();
