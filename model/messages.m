-- Donghae-ACU extent commands, updates and acknowledges between the register port and the slices

const
  SLICES : 2;
  DEPTH : 2;
  SLICE_REQUESTS : 2;
  COMMANDS : 3;
  REQUESTS : 3;
  RESETS : 2;

  -- rules under test, each turned off in one failing case
  HOLD_READY : true;
  ASYNC_RESET_VIEW : true;
  READY_SYNC_RESET : true;

type
  SliceId : 0..SLICES-1;
  BlockId : 0..SLICES-1;
  EntryId : 0..DEPTH-1;
  Credit : 0..DEPTH;
  QueueCount : 0..DEPTH;
  RequestSlot : 0..SLICE_REQUESTS-1;
  RequestCount : 0..SLICE_REQUESTS;
  CommandId : 0..COMMANDS-1;
  CommandCount : 0..COMMANDS;
  Outstanding : 0..SLICES;
  Op : enum { ADD, RELEASE };

  RegState : enum { REG_IDLE, REG_BUSY };
  Result : enum { RESULT_NONE, RESULT_OK, RESULT_ABORTED };
  MainState : enum { MAIN_IDLE, MAIN_RUN, MAIN_DRAIN };
  SliceState : enum { SLICE_RESET, SLICE_CLEAR, SLICE_READY };

  Command : record
    op : Op;
    first : BlockId;
    last : BlockId;
    id : CommandId;
  end;

  Update : record
    op : Op;
    id : CommandId;
  end;

  Entry : record
    busy : boolean;
    op : Op;
    id : CommandId;
    older : RequestCount;
  end;

  -- before[c] marks a request taken ahead of command c's update, for the checks only
  Request : record
    before : array [CommandId] of boolean;
  end;

  Slice : record
    state : SliceState;
    window : array [EntryId] of Entry;
    requests : array [RequestSlot] of Request;
    request_count : RequestCount;
    acks : array [CommandId] of Credit;
  end;

var
  -- management domain
  mgmt_pin : boolean;
  mgmt_reset : boolean;
  reg_main_reset : boolean;
  reg_state : RegState;
  reg_result : Result;
  reg_command : Command;
  reg_req_toggle : boolean;
  reg_res_seen : boolean;
  reg_res_sync : boolean;
  reg_ready_sync : boolean;
  reg_res_id : CommandId;

  -- main domain, command handshake and sequencer
  main_pin : boolean;
  main_reset : boolean;
  hs_mgmt_reset : boolean;
  hs_req_sync : boolean;
  hs_req_seen : boolean;
  hs_res_toggle : boolean;
  hs_res_id : CommandId;
  main_state : MainState;
  seq_command : Command;
  seq_next : 0..SLICES;
  seq_outstanding : Outstanding;
  seq_credits : array [SliceId] of Credit;

  -- buses along the row
  upd_bus : array [SliceId] of array [EntryId] of Update;
  upd_bus_count : array [SliceId] of QueueCount;
  credit_bus : array [SliceId] of Credit;
  rsp_bus : array [SliceId] of array [CommandId] of Credit;

  slices : array [SliceId] of Slice;

  -- run bounds and ghost state
  commands_left : CommandCount;
  requests_left : 0..REQUESTS;
  resets_left : 0..RESETS;
  owed : array [CommandId] of Outstanding;

function slice_of(b : BlockId) : SliceId;
begin
  return b;
end;

function main_ready() : boolean;
begin
  return !main_reset
       & !hs_mgmt_reset
       & main_state != MAIN_DRAIN
       & forall s : SliceId do slices[s].state = SLICE_READY end;
end;

function acks_waiting(s : SliceId) : Credit;
var n : Credit;
begin
  n := 0;
  for c : CommandId do
    n := n + slices[s].acks[c];
  end;
  return n;
end;

function rsp_waiting(s : SliceId) : Credit;
var n : Credit;
begin
  n := 0;
  for c : CommandId do
    n := n + rsp_bus[s][c];
  end;
  return n;
end;

function busy_entries(s : SliceId) : Credit;
var n : Credit;
begin
  n := 0;
  for e : EntryId do
    if slices[s].window[e].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return reg_state = REG_IDLE
       & main_state = MAIN_IDLE
       & !main_pin & !main_reset & !reg_main_reset
       & !mgmt_pin & !mgmt_reset & !hs_mgmt_reset
       & hs_req_sync = hs_req_seen
       & reg_res_sync = reg_res_seen
       & forall s : SliceId do
           upd_bus_count[s] = 0
           & busy_entries(s) = 0
           & acks_waiting(s) = 0
           & rsp_waiting(s) = 0
         end;
end;

procedure clear_entry(var entry : Entry);
begin
  entry.busy := false;
  undefine entry.op;
  undefine entry.id;
  undefine entry.older;
end;

procedure clear_request(var request : Request);
begin
  undefine request.before;
end;

procedure reset_slice(var slice : Slice);
begin
  slice.state := SLICE_RESET;
  for e : EntryId do
    clear_entry(slice.window[e]);
  end;
  for r : RequestSlot do
    clear_request(slice.requests[r]);
  end;
  slice.request_count := 0;
  for c : CommandId do
    slice.acks[c] := 0;
  end;
end;

procedure reset_sequencer();
begin
  main_state := MAIN_IDLE;
  undefine seq_command;
  undefine seq_next;
  seq_outstanding := 0;
end;

procedure reset_main_domain();
begin
  main_reset := true;
  hs_req_sync := false;
  hs_req_seen := false;
  hs_res_toggle := false;
  undefine hs_res_id;
  reset_sequencer();
  for s : SliceId do
    seq_credits[s] := 0;
    undefine upd_bus[s];
    upd_bus_count[s] := 0;
    credit_bus[s] := 0;
    for c : CommandId do
      rsp_bus[s][c] := 0;
    end;
    reset_slice(slices[s]);
  end;
  for c : CommandId do
    owed[c] := 0;
  end;
end;

procedure reset_mgmt_handshake();
begin
  reg_state := REG_IDLE;
  reg_req_toggle := false;
  reg_res_seen := false;
  reg_res_sync := false;
  reg_ready_sync := false;
  undefine reg_res_id;
  undefine reg_command;
end;

startstate "power on"
begin
  mgmt_pin := false;
  mgmt_reset := false;
  reg_main_reset := false;
  reg_result := RESULT_NONE;
  reset_mgmt_handshake();

  main_pin := false;
  hs_mgmt_reset := false;
  reset_main_domain();
  main_reset := false;
  for s : SliceId do
    slices[s].state := SLICE_CLEAR;
  end;

  commands_left := COMMANDS;
  requests_left := REQUESTS;
  resets_left := RESETS;
end;

-- register port

ruleset op : Op; first : BlockId; last : BlockId do
  rule "register port takes a command"
    reg_state = REG_IDLE & reg_ready_sync & !mgmt_reset & !reg_main_reset
    & commands_left > 0 & first <= last
  ==>
  begin
    reg_command.op := op;
    reg_command.first := first;
    reg_command.last := last;
    reg_command.id := COMMANDS - commands_left;
    commands_left := commands_left - 1;
    reg_req_toggle := !reg_req_toggle;
    reg_state := REG_BUSY;
  end;
end;

rule "result toggle synchronized"
  reg_res_sync != hs_res_toggle & !mgmt_reset & !reg_main_reset
==>
begin
  reg_res_sync := hs_res_toggle;
  if isundefined(hs_res_id) then
    undefine reg_res_id;
  else
    reg_res_id := hs_res_id;
  end;
end;

rule "main-ready synchronized"
  reg_ready_sync != main_ready() & !mgmt_reset & !reg_main_reset
==>
begin
  reg_ready_sync := main_ready();
end;

rule "register port sees the result"
  reg_res_sync != reg_res_seen & !mgmt_reset & !reg_main_reset
==>
begin
  if reg_state != REG_BUSY then
    error "result without a command";
  end;
  assert !isundefined(reg_res_id) & reg_res_id = reg_command.id "result of another command";
  if reg_command.op = RELEASE then
    for s : SliceId do
      for r : RequestSlot do
        if r < slices[s].request_count then
          assert !slices[s].requests[r].before[reg_command.id] "release done with an older request in the slice";
        end;
      end;
    end;
  end;
  cover "release over both slices done" reg_command.op = RELEASE & reg_command.first < reg_command.last;
  cover "command done after a reset" resets_left < RESETS;
  reg_res_seen := reg_res_sync;
  reg_result := RESULT_OK;
  reg_state := REG_IDLE;
  undefine reg_res_id;
  undefine reg_command;
end;

-- main side of the command handshake

rule "request toggle synchronized"
  hs_req_sync != reg_req_toggle & !main_reset & !hs_mgmt_reset
==>
begin
  hs_req_sync := reg_req_toggle;
end;

rule "main side takes the command"
  hs_req_sync != hs_req_seen & !main_reset & !hs_mgmt_reset & main_state = MAIN_IDLE
==>
begin
  assert reg_state = REG_BUSY "command that the register port did not send";
  assert main_ready() "command while main is not ready";
  hs_req_seen := hs_req_sync;
  seq_command := reg_command;
  seq_next := reg_command.first;
  seq_outstanding := 0;
  main_state := MAIN_RUN;
end;

rule "command while the main side is busy"
  hs_req_sync != hs_req_seen & !main_reset & !hs_mgmt_reset & main_state != MAIN_IDLE
==>
begin
  error "command while the main side is busy";
end;

rule "command done"
  main_state = MAIN_RUN & seq_next > seq_command.last & seq_outstanding = 0
==>
begin
  assert owed[seq_command.id] = 0 "command done before its updates were acknowledged";
  hs_res_toggle := !hs_res_toggle;
  hs_res_id := seq_command.id;
  reset_sequencer();
end;

rule "abandoned command drained"
  main_state = MAIN_DRAIN & seq_outstanding = 0
==>
begin
  reset_sequencer();
end;

-- update sequencer

rule "sequencer issues an update"
  main_state = MAIN_RUN & seq_next <= seq_command.last
  & seq_credits[slice_of(seq_next)] > 0
==>
var s : SliceId;
begin
  s := slice_of(seq_next);
  seq_credits[s] := seq_credits[s] - 1;
  upd_bus[s][upd_bus_count[s]].op := seq_command.op;
  upd_bus[s][upd_bus_count[s]].id := seq_command.id;
  upd_bus_count[s] := upd_bus_count[s] + 1;
  seq_outstanding := seq_outstanding + 1;
  owed[seq_command.id] := owed[seq_command.id] + 1;
  seq_next := seq_next + 1;
end;

ruleset s : SliceId do
  rule "credit returned"
    credit_bus[s] > 0
  ==>
  begin
    if seq_credits[s] = DEPTH then
      error "credit beyond the window depth";
    end;
    seq_credits[s] := seq_credits[s] + 1;
    credit_bus[s] := credit_bus[s] - 1;
  end;

  rule "acknowledges reach the sequencer"
    rsp_waiting(s) > 0
  ==>
  begin
    if rsp_waiting(s) > seq_outstanding then
      error "acknowledge not expected";
    end;
    cover "acknowledge of an abandoned command drained" main_state = MAIN_DRAIN;
    seq_outstanding := seq_outstanding - rsp_waiting(s);
    for c : CommandId do
      assert owed[c] >= rsp_bus[s][c] "acknowledge of an update never issued";
      owed[c] := owed[c] - rsp_bus[s][c];
      rsp_bus[s][c] := 0;
    end;
  end;

  rule "response collector takes the slice's response"
    acks_waiting(s) > 0
  ==>
  begin
    for c : CommandId do
      rsp_bus[s][c] := rsp_bus[s][c] + slices[s].acks[c];
      slices[s].acks[c] := 0;
    end;
  end;
end;

-- slices

ruleset s : SliceId do
  rule "slice table clear ends"
    slices[s].state = SLICE_CLEAR & !main_reset
  ==>
  begin
    slices[s].state := SLICE_READY;
    credit_bus[s] := DEPTH;
  end;

  rule "slice takes an update"
    upd_bus_count[s] > 0
  ==>
  var free : EntryId;
      found : boolean;
  begin
    if slices[s].state != SLICE_READY then
      error "update reaches a slice that is clearing";
    end;
    found := false;
    for e : EntryId do
      if !found & !slices[s].window[e].busy then
        free := e;
        found := true;
      end;
    end;
    if !found then
      error "update without a free window entry";
    end;
    slices[s].window[free].busy := true;
    slices[s].window[free].op := upd_bus[s][0].op;
    slices[s].window[free].id := upd_bus[s][0].id;
    slices[s].window[free].older := slices[s].request_count;
    for r : RequestSlot do
      if r < slices[s].request_count then
        slices[s].requests[r].before[upd_bus[s][0].id] := true;
      end;
    end;
    for i : EntryId do
      if i + 1 < upd_bus_count[s] then
        upd_bus[s][i] := upd_bus[s][i + 1];
      end;
    end;
    upd_bus_count[s] := upd_bus_count[s] - 1;
    undefine upd_bus[s][upd_bus_count[s]];
  end;

  ruleset e : EntryId do
    rule "slice frees a window entry"
      slices[s].window[e].busy
      & (slices[s].window[e].op = ADD | slices[s].window[e].older = 0)
    ==>
    begin
      if slices[s].window[e].op = RELEASE then
        for r : RequestSlot do
          if r < slices[s].request_count then
            assert !slices[s].requests[r].before[slices[s].window[e].id] "release freed with an older request in the slice";
          end;
        end;
      end;
      slices[s].acks[slices[s].window[e].id] := slices[s].acks[slices[s].window[e].id] + 1;
      credit_bus[s] := credit_bus[s] + 1;
      clear_entry(slices[s].window[e]);
    end;
  end;

  rule "slice accepts a host request"
    slices[s].state = SLICE_READY & slices[s].request_count < SLICE_REQUESTS
    & requests_left > 0
  ==>
  begin
    for c : CommandId do
      slices[s].requests[slices[s].request_count].before[c] := false;
    end;
    slices[s].request_count := slices[s].request_count + 1;
    requests_left := requests_left - 1;
  end;

  rule "slice sends a verdict"
    slices[s].request_count > 0
  ==>
  begin
    for r : RequestSlot do
      if r + 1 < slices[s].request_count then
        slices[s].requests[r] := slices[s].requests[r + 1];
      end;
    end;
    slices[s].request_count := slices[s].request_count - 1;
    clear_request(slices[s].requests[slices[s].request_count]);
    for e : EntryId do
      if slices[s].window[e].busy & slices[s].window[e].older > 0 then
        cover "release waits for an older request" slices[s].window[e].op = RELEASE;
        slices[s].window[e].older := slices[s].window[e].older - 1;
      end;
    end;
  end;
end;

-- resets

procedure main_reset_seen_by_mgmt();
var ready : boolean;
begin
  reg_main_reset := true;
  cover "command cut off by a main reset" reg_state = REG_BUSY;
  if reg_state = REG_BUSY then
    reg_result := RESULT_ABORTED;
  end;
  ready := reg_ready_sync;
  reset_mgmt_handshake();
  if !READY_SYNC_RESET then
    reg_ready_sync := ready;
  end;
end;

procedure mgmt_reset_seen_by_main();
begin
  hs_mgmt_reset := true;
  hs_req_sync := false;
  hs_req_seen := false;
  hs_res_toggle := false;
  undefine hs_res_id;
  cover "management reset with updates in flight" main_state = MAIN_RUN & seq_outstanding > 0;
  if main_state = MAIN_RUN then
    if HOLD_READY then
      main_state := MAIN_DRAIN;
    else
      reset_sequencer();
    end;
  end;
end;

rule "main reset asserted"
  !main_pin & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  main_pin := true;
  reset_main_domain();
  if ASYNC_RESET_VIEW then
    main_reset_seen_by_mgmt();
  end;
end;

rule "management domain sees the main reset"
  main_pin & !reg_main_reset
==>
begin
  main_reset_seen_by_mgmt();
end;

-- the minimum reset length covers the other domain's synchronizer
rule "main reset pin released"
  main_pin & reg_main_reset
==>
begin
  main_pin := false;
end;

rule "main domain leaves reset"
  main_reset & !main_pin
==>
begin
  main_reset := false;
  for s : SliceId do
    slices[s].state := SLICE_CLEAR;
  end;
end;

rule "management domain sees the main reset end"
  reg_main_reset & !main_pin
==>
begin
  reg_main_reset := false;
end;

rule "management reset asserted"
  !mgmt_pin & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  mgmt_pin := true;
  mgmt_reset := true;
  reg_result := RESULT_NONE;
  reset_mgmt_handshake();
  if ASYNC_RESET_VIEW then
    mgmt_reset_seen_by_main();
  end;
end;

rule "main domain sees the management reset"
  mgmt_pin & !hs_mgmt_reset
==>
begin
  mgmt_reset_seen_by_main();
end;

rule "management reset pin released"
  mgmt_pin & hs_mgmt_reset
==>
begin
  mgmt_pin := false;
end;

rule "management domain leaves reset"
  mgmt_reset & !mgmt_pin
==>
begin
  mgmt_reset := false;
end;

rule "main domain sees the management reset end"
  hs_mgmt_reset & !mgmt_pin
==>
begin
  hs_mgmt_reset := false;
end;

-- Giving up the remaining resets makes the liveness property mean that
-- every state reaches quiet without the help of a further reset.
rule "no further resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

-- properties

invariant "credits add up to the window depth"
  forall s : SliceId do
    slices[s].state = SLICE_READY & !main_reset
    ->
    seq_credits[s] + credit_bus[s] + upd_bus_count[s] + busy_entries(s) = DEPTH
  end;

invariant "no credits while a slice clears"
  forall s : SliceId do
    slices[s].state != SLICE_READY
    ->
    seq_credits[s] = 0 & credit_bus[s] = 0 & upd_bus_count[s] = 0
  end;

invariant "the sequencer counts exactly the updates of its command"
  forall c : CommandId do
    main_state != MAIN_IDLE & c = seq_command.id -> owed[c] = seq_outstanding
  end;

cover "sequencer waits for a credit"
  main_state = MAIN_RUN & seq_next <= seq_command.last & seq_credits[slice_of(seq_next)] = 0;

liveness "every command ends and the buses empty"
  quiet();
