-- frame_builder read-modify-write slot, one rule per core cycle.
-- One association shared by two exchanges. The sequence number runs 0 to
-- LAST_SEQ, where LAST_SEQ stands for FFFFFFFF, and the counter carries one
-- wrap into its upper half. Key generations count KEY_WRITE commands. SEQ_CNT
-- is kept modulo 4. A frame holds the slot for four cycles (context read,
-- state read, decision, emit with write-back). The model leaves out the
-- descriptor payload, tlast errors (a discard is a frame that ends without
-- output), HPOW_WRITE, the reads of AHB commands, and fairness of the slot
-- arbitration.

const
  NX: 2;                                -- exchanges
  LAST_SEQ: 2;                          -- stands for sequence number FFFFFFFF
  NKEY: 2;                              -- key generations
  DEPTH: 2;                             -- frames in flight
  NSEQ: 4;
  ENTRY_BIT: true;                      -- false gives release 1.1, where bit 136 is reserved

type
  xid_t: 0..NX-1;
  ctr_t: 0..2*LAST_SEQ+2;
  iv_t: 0..2*LAST_SEQ+1;
  seq_t: 0..NSEQ-1;
  kg_t: 0..NKEY-1;
  depth_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  phase_t: 0..3;
  owner_t: enum { NOBODY, FRAME, COMMAND };
  op_t: enum { OP_NONE, KEY_WRITE, STATE_WRITE, ASSOC_ON, ASSOC_OFF, CTX_WRITE };
  flight_t: record
    x: xid_t;
    kg: kg_t;
    older: depth_t;                     -- frames of the same exchange ahead of it
  end;

var
  -- TABLES
  counter: ctr_t;                       -- u_astate counter
  exhausted_bit: boolean;               -- u_astate bit 136
  seq_cnt: array [xid_t] of seq_t;      -- u_xctx SEQ_CNT
  enabled: boolean;
  exhausted: boolean;
  key_gen: kg_t;                        -- round keys in u_key
  flight: array [slot_t] of flight_t;
  flight_count: depth_t;

  -- FRAME_BUILDER
  desc_x: xid_t;
  desc_left: 0..2;
  cmd: op_t;
  cmd_arg: 0..LAST_SEQ;                 -- counter or exchange
  cmd_counter: boolean;                 -- STATE_WRITE flags bit 2
  owner: owner_t;
  phase: phase_t;
  slot_x: xid_t;
  ctx_q: seq_t;
  state_q: ctr_t;
  exhausted_bit_q: boolean;
  enabled_q: boolean;
  exhausted_q: boolean;
  start: boolean;

  -- BOOKKEEPING
  used: array [kg_t] of array [iv_t] of boolean;
  expect_counter: ctr_t;
  expect_seq: array [xid_t] of seq_t;
  went_back: boolean;                   -- a counter write went back under these keys
  sent: boolean;                        -- a frame left since the last counter or key write

function sequence_number(c: ctr_t): iv_t;
begin
  return c % (LAST_SEQ+1);
end;

function in_flight(): boolean;
begin
  return flight_count > 0;
end;

function command_allowed(c: 0..7): boolean;
begin
  switch c
  case 0:
    return true;
  case 1:
    return key_gen < NKEY-1;
  case 2, 3:
    return true;
  case 4, 5:
    return true;
  else
    return true;
  endswitch;
end;

procedure take_command(c: 0..7);
begin
  switch c
  case 1:
    cmd := KEY_WRITE;
  case 2:
    cmd := ASSOC_ON;
  case 3:
    cmd := ASSOC_OFF;
  case 4, 5:
    cmd := CTX_WRITE;
    cmd_arg := c-4;
  case 6:
    cmd := STATE_WRITE;
    cmd_counter := true;
    cmd_arg := 0;
  else
    cmd := STATE_WRITE;
    cmd_counter := false;
  endswitch;
end;

procedure free_slot();
begin
  owner := NOBODY;
  phase := 0;
  undefine slot_x;
  undefine ctx_q;
  undefine state_q;
  undefine exhausted_bit_q;
  undefine enabled_q;
  undefine exhausted_q;
  undefine start;
end;

procedure end_command();
begin
  cmd := OP_NONE;
  undefine cmd_arg;
  undefine cmd_counter;
  free_slot();
end;

procedure push_frame(x: xid_t);
var n: depth_t;
begin
  n := 0;
  for i: slot_t do
    if i < flight_count then
      if flight[i].x = x then
        n := n + 1;
      endif;
    endif;
  endfor;
  flight[flight_count].x := x;
  flight[flight_count].kg := key_gen;
  flight[flight_count].older := n;
  flight_count := flight_count + 1;
end;

procedure pop_frame();
var x: xid_t;
begin
  x := flight[0].x;
  assert flight[0].older = 0 "frames of one exchange leave out of order";
  for i: slot_t do
    if i+1 < flight_count then
      flight[i] := flight[i+1];
      if flight[i].x = x then
        flight[i].older := flight[i].older - 1;
      endif;
    endif;
  endfor;
  flight_count := flight_count - 1;
  undefine flight[flight_count];
end;

-- FRAME IN THE SLOT
procedure frame_step();
begin
  switch phase
  case 0:
    ctx_q := seq_cnt[slot_x];
    phase := 1;
  case 1:
    state_q := counter;
    exhausted_bit_q := exhausted_bit;
    enabled_q := enabled;
    exhausted_q := exhausted;
    phase := 2;
  case 2:
    start := enabled_q & !exhausted_q & !(ENTRY_BIT & exhausted_bit_q);
    phase := 3;
  case 3:
    -- The record and the write-back leave on the same edge, so a core reset
    -- either stops both or neither.
    if start then
      assert state_q = expect_counter "counter update lost";
      assert ctx_q = expect_seq[slot_x] "SEQ_CNT update lost";
      assert !used[key_gen][state_q] | went_back "key and IV used twice";
      used[key_gen][state_q] := true;
      expect_counter := state_q + 1;
      expect_seq[slot_x] := (ctx_q + 1) % NSEQ;
      sent := true;

      counter := state_q + 1;
      seq_cnt[slot_x] := (ctx_q + 1) % NSEQ;
      if sequence_number(state_q) = LAST_SEQ then
        exhausted_bit := ENTRY_BIT;
        exhausted := true;
        enabled := false;
      endif;
      push_frame(slot_x);
    elsif ENTRY_BIT & exhausted_bit_q then
      exhausted := true;
      enabled := false;
    endif;
    free_slot();
  endswitch;
end;

-- COMMAND IN THE SLOT
procedure command_step();
begin
  switch cmd
  case KEY_WRITE:
    if !enabled & !in_flight() then
      key_gen := key_gen + 1;
      went_back := false;
      sent := false;
    endif;
    end_command();
  case ASSOC_ON:
    if !exhausted then
      enabled := true;
    endif;
    end_command();
  case ASSOC_OFF:
    enabled := false;
    end_command();
  case CTX_WRITE:
    seq_cnt[cmd_arg] := 0;
    expect_seq[cmd_arg] := 0;
    end_command();
  case STATE_WRITE:
    -- read, merge, write
    switch phase
    case 0:
      if enabled | in_flight() then
        end_command();
      else
        state_q := counter;
        exhausted_bit_q := exhausted_bit;
        phase := 1;
      endif;
    case 1:
      if cmd_counter then
        state_q := cmd_arg;
        exhausted_bit_q := exhausted_bit_q & !ENTRY_BIT;
      endif;
      phase := 2;
    else
      if cmd_counter then
        if exists v: iv_t do v >= state_q & used[key_gen][v] end then
          went_back := true;
        endif;
        expect_counter := state_q;
        sent := false;
        exhausted := false;
      endif;
      counter := state_q;
      exhausted_bit := exhausted_bit_q;
      end_command();
    endswitch;
  endswitch;
end;

startstate
begin
  counter := 0;
  exhausted_bit := false;
  for x: xid_t do
    seq_cnt[x] := 0;
    expect_seq[x] := 0;
  endfor;
  enabled := false;
  exhausted := false;
  key_gen := 0;
  for i: slot_t do
    undefine flight[i];
  endfor;
  flight_count := 0;
  undefine desc_x;
  desc_left := 0;
  cmd := OP_NONE;
  undefine cmd_arg;
  undefine cmd_counter;
  free_slot();
  for k: kg_t do
    for v: iv_t do
      used[k][v] := false;
    endfor;
  endfor;
  expect_counter := 0;
  went_back := false;
  sent := false;
end;

-- One core cycle. Inputs: a descriptor (exchange, one or two frames), an AHB
-- command, the oldest frame ending, and which of a waiting command and a
-- waiting frame start takes the free slot.
ruleset desc_in: 0..2*NX; cmd_in: 0..7; done: boolean; command_first: boolean do
  rule "cycle"
    (desc_in = 0 | desc_left = 0)
    & (cmd_in = 0 | cmd = OP_NONE)
    & command_allowed(cmd_in)
    & (!done | in_flight())
  ==>
  var frame_ready: boolean;
  var command_ready: boolean;
  begin
    -- SLOT
    if owner = NOBODY then
      frame_ready := desc_left > 0 & flight_count < DEPTH;
      command_ready := cmd != OP_NONE;
      if command_ready & (command_first | !frame_ready) then
        owner := COMMAND;
      elsif frame_ready then
        owner := FRAME;
        slot_x := desc_x;
        desc_left := desc_left - 1;
        if desc_left = 0 then
          undefine desc_x;
        endif;
      endif;
    endif;

    -- a frame ends in the same cycle as the slot works on the tables
    if done then
      pop_frame();
    endif;

    if owner = FRAME then
      frame_step();
    elsif owner = COMMAND then
      command_step();
    endif;

    -- INPUTS
    if desc_in > 0 then
      desc_x := (desc_in - 1) % NX;
      desc_left := (desc_in - 1) / NX + 1;
    endif;
    if cmd_in > 0 then
      take_command(cmd_in);
    endif;
  end;
end;

-- CORE RESET
-- Clears the flags and all work in progress. The RAMs keep the counter,
-- bit 136, SEQ_CNT and the keys.
rule "core reset"
begin
  enabled := false;
  exhausted := false;
  for i: slot_t do
    undefine flight[i];
  endfor;
  flight_count := 0;
  undefine desc_x;
  desc_left := 0;
  end_command();
end;

-- CHECKS


invariant "keys of a frame in flight never change"
  forall i: slot_t do
    i < flight_count -> flight[i].kg = key_gen
  end;

invariant "exhausted association is never enabled"
  exhausted -> !enabled;

invariant "sequence number never returns to 0 under one key without a counter write"
  owner = FRAME & phase = 3 & start & sent -> sequence_number(state_q) != 0;

liveness "every descriptor, command and frame ends"
  desc_left = 0 & cmd = OP_NONE & owner = NOBODY & flight_count = 0;
