-- Control message model

const
  QUEUE: 2;
  RESET_CYCLES: 4;

  -- Longest settle found is 12 steps, and 14 for the clear handshake alone
  SETTLE_LIMIT: 12;
  SETTLE_CHECK: true;

  -- Switches for the fixes, so that run.sh can check the faults return
  GOOD_HANDSHAKE: true;
  SAFE_HOLDS_REQUEST_LOW: true;
  DROP_STALE_APPLY: true;
  HANDSHAKE_KEEPS_HRESETN: true;
  ACK_WAITS_FOR_RELEASE: true;
  LOST_ONLY_STARTED: true;
  RESET_KEEPS_REQUEST: true;
  CLEAR_LEVEL_HANDSHAKE: true;
  CLEAR_WAITS_FOR_ECHO: true;

  -- hclk cycles for which a clear request cut by hresetn keeps the count
  -- hidden and the handshake busy
  CLEAR_SETTLE: 4;

  -- When true, at least two gclk edges fall between two hclk edges, as at
  -- 1.1 GHz against 400 MHz. The clear handshake relies on it.
  GCLK_FASTER: false;

  -- Set false to keep the PMIC from dropping power good, or the resets off
  PMIC_DROPS: true;
  RESETS: true;

  -- Parts of the model. The clear handshake shares only the clocks and the
  -- resets with the rest, so it is checked on its own to keep the states few.
  APPLY_AND_POWER: true;
  CLEAR_HANDSHAKE: false;

type
  slot_t: 0..QUEUE-1;
  power_t: enum { OFF, UP, ON, DOWN, SAFE };
  pmic_t: enum { RAIL_OFF, RAMP_UP, RAIL_ON, RAMP_DOWN, RAIL_FAULT };
  send_t: enum { SEND_IDLE, SEND_REQUEST, SEND_RELEASE };
  take_t: enum { TAKE_IDLE, TAKE_ACK, TAKE_STALE };
  software_t: enum { NOTHING, APPLY_OFF, APPLY_ON, REQUEST_SET, REQUEST_CLEAR, CLEAR_COUNT };
  tile_event_t: enum { NO_TILE, TILE_START, TILE_END, FLUSH_DONE };
  outcome_t: enum { MUST_QUEUE, MUST_DROP, EITHER };

var
  -- hclk domain
  hreset: boolean;
  request_bit: boolean;
  send: send_t;
  held_msaa: boolean;
  req: boolean;
  ack_sync: array [0..1] of boolean;
  power_request: array [0..1] of boolean;

  -- hclk domain: overflow count clear
  address_phase: boolean;
  clear_request: boolean;
  clear_pending: boolean;
  clear_settle: 0..CLEAR_SETTLE;
  clear_ack_sync: array [0..1] of boolean;
  clear_echo: array [0..1] of boolean;

  -- gclk domain: reset synchronizer and input synchronizers
  greset: boolean;
  release_count: 0..2;
  req_sync: array [0..1] of boolean;
  request_sync: array [0..1] of boolean;
  good_sync: array [0..1] of boolean;
  pin_sync: array [0..1] of boolean;
  clear_req_sync: array [0..1] of boolean;
  gclk_edges: 0..2;

  -- gclk domain: overflow count clear, with the registered gate enable
  clear_ack: boolean;
  clear_gate: boolean;

  -- gclk domain: apply handshake, set queue and tiles
  take: take_t;
  ack: boolean;
  queue_msaa: array [slot_t] of boolean;
  queued: 0..QUEUE;
  merging: boolean;
  flushing: boolean;
  flushing_msaa: boolean;
  queue_lost: array [slot_t] of boolean;
  flushing_lost: boolean;

  -- gclk domain: power sequencer
  state: power_t;
  clamps_open: boolean;
  domain_reset: boolean;
  domain_clock: boolean;
  count: 0..RESET_CYCLES;
  power_fault: boolean;
  request_out: boolean;

  -- PMIC
  pmic: pmic_t;
  good: boolean;
  dropped: boolean;

  -- Reference state
  outcome: outcome_t;
  pushed: boolean;
  drop_undetected: boolean;

  -- Reference state of the clear: a raised request not yet served, a request
  -- cut by hresetn that the core may still serve, and the first core edge
  -- after grst_n, before which no quad can be counted
  round_open: boolean;
  round_cut: boolean;
  core_fresh: boolean;

function in_reset(): boolean;
begin
  return greset | release_count > 0;
end;

-- OVERFLOW_COUNT and STATUS.OVERFLOW read zero
function count_hidden(): boolean;
begin
  return clear_request | clear_pending | clear_settle > 0;
end;

function clear_idle(): boolean;
begin
  return !clear_request & !clear_pending & clear_settle = 0 & !clear_ack
    & !clear_ack_sync[0] & !clear_ack_sync[1] & !clear_echo[0] & !clear_echo[1]
    & !clear_req_sync[0] & !clear_req_sync[1] & !round_open;
end;

-- hclk edge of the clear handshake, from the values before the edge
procedure clear_hclk_edge(write: boolean);
var
  ack_synced: boolean;
  echo: boolean;
  busy: boolean;
  start: boolean;
  done: boolean;
begin
  ack_synced := clear_ack_sync[1];
  echo := clear_echo[1];
  clear_ack_sync[1] := clear_ack_sync[0];
  clear_ack_sync[0] := clear_ack;
  clear_echo[1] := clear_echo[0];
  clear_echo[0] := clear_req_sync[1];

  if clear_settle > 0 then
    clear_settle := clear_settle - 1;
  endif;

  -- hresetn cuts the request and drops a held write
  if hreset then
    if round_open then
      round_open := false;
      round_cut := true;
    endif;
    if clear_request != (ack_synced & !CLEAR_LEVEL_HANDSHAKE) then
      clear_settle := CLEAR_SETTLE;
    endif;
    if CLEAR_LEVEL_HANDSHAKE then
      clear_request := false;
    else
      clear_request := ack_synced;
    endif;
    clear_pending := false;
    return;
  endif;

  if CLEAR_LEVEL_HANDSHAKE then
    busy := clear_request | ack_synced | (echo & CLEAR_WAITS_FOR_ECHO) | clear_settle > 0;
    done := clear_request & ack_synced;
  else
    busy := clear_request != ack_synced;
    done := false;
    if !busy & round_open then
      error "clear request ends before the core has cleared";
    endif;
  endif;
  start := (write | clear_pending) & !busy;

  if done then
    if round_open then
      error "clear request ends before the core has cleared";
    endif;
    if clear_settle = 0 then
      clear_settle := 1;
    endif;
  endif;

  if start then
    if round_open then
      error "clear raised while the last one is open";
    endif;
    clear_request := !clear_request | CLEAR_LEVEL_HANDSHAKE;
    round_open := true;
    round_cut := false;
  elsif done then
    clear_request := false;
  endif;

  if write & busy then
    clear_pending := true;
  elsif start then
    clear_pending := false;
  endif;
end;

-- gclk edge of the clear handshake. The count's clock has an edge when other
-- work opens the merge gate, when the registered clear term opens it, and at
-- the first edge after reset, since the gate enable resets to on.
procedure clear_gclk_edge(merge: boolean);
var
  synced: boolean;
  clearing: boolean;
begin
  synced := clear_req_sync[1];
  clear_req_sync[1] := clear_req_sync[0];
  clear_req_sync[0] := clear_request;

  if in_reset() then
    clear_ack := false;
    clear_gate := false;
    core_fresh := true;
    return;
  endif;

  clearing := synced != clear_ack;
  if clearing & (merge | clear_gate | core_fresh) then
    if synced | !CLEAR_LEVEL_HANDSHAKE then
      if round_open then
        round_open := false;
      elsif round_cut then
        round_cut := false;
        if !count_hidden() then
          error "clear cut by hresetn lands after the count is shown";
        endif;
      elsif !core_fresh then
        error "clear that no write asked for";
      endif;
    endif;
    clear_ack := synced;
  endif;
  clear_gate := clearing;
  core_fresh := false;

  -- A cut request that has left the synchronizer can no longer be served
  if !clear_request & !clear_req_sync[0] & !clear_req_sync[1] then
    round_cut := false;
  endif;
end;

function msaa_in_use(): boolean;
begin
  return (flushing & flushing_msaa)
    | exists slot: slot_t do slot < queued & queue_msaa[slot] endexists;
end;

function msaa_running(): boolean;
begin
  return (merging & queue_msaa[0]) | (flushing & flushing_msaa);
end;

-- A power-up waits while a lost tile merges or flushes
function lost_tiles(): boolean;
begin
  return (flushing & flushing_lost)
    | exists slot: slot_t do slot < queued & queue_lost[slot] endexists;
end;

-- Mark the tiles that hold extension entries at a fault
procedure mark_lost();
begin
  if merging & queue_msaa[0] then
    queue_lost[0] := true;
  endif;
  if !LOST_ONLY_STARTED then
    for slot: slot_t do
      if slot < queued & queue_msaa[slot] then
        queue_lost[slot] := true;
      endif;
    endfor;
  endif;
  if flushing & flushing_msaa then
    flushing_lost := true;
  endif;
end;

procedure close_domain();
begin
  clamps_open := false;
  drop_undetected := false;
  domain_reset := true;
  domain_clock := false;
  undefine count;
end;

-- Lower msaa_power_request, which starts a power-down of the rail
procedure drop_request();
begin
  request_out := false;
end;

-- The acknowledge keeps its level through grst_n, so the receiving state
-- restarts from it: a set raised before the reset is acknowledged but dropped
procedure clear_core();
begin
  if ack then
    take := TAKE_ACK;
  elsif req_sync[1] & DROP_STALE_APPLY then
    take := TAKE_STALE;
  else
    take := TAKE_IDLE;
  endif;
  undefine queue_msaa;
  for slot: slot_t do
    queue_lost[slot] := false;
  endfor;
  queued := 0;
  merging := false;
  flushing := false;
  flushing_msaa := false;
  flushing_lost := false;
  state := OFF;
  close_domain();
  power_fault := false;
end;

-- hclk edge: register writes, the sending half of the handshake, synchronizers
procedure hclk_edge(action: software_t);
var
  ack_seen: boolean;
  ack_before: boolean;
begin
  ack_before := ack_sync[1];
  ack_seen := ack_sync[0];
  ack_sync[1] := ack_sync[0];
  ack_sync[0] := ack;

  -- A write ends its data phase one edge after an address phase out of reset
  if CLEAR_HANDSHAKE then
    clear_hclk_edge(action = CLEAR_COUNT & address_phase);
    address_phase := !hreset;
  endif;
  if GCLK_FASTER then
    gclk_edges := 0;
  endif;
  power_request[1] := power_request[0];
  power_request[0] := request_out;

  -- The PMIC registers a low request at its pin, which clears a latched drop
  if pmic = RAIL_FAULT & !power_request[1] then
    pmic := RAIL_OFF;
  endif;

  -- Reject acknowledge edges that the sending state does not expect
  if ack_seen != ack_before then
    if ack_seen & send != SEND_REQUEST then
      error "acknowledge rises without a request";
    endif;
    if !ack_seen & send != SEND_RELEASE then
      error "acknowledge falls without a release";
    endif;
  endif;

  switch send
  case SEND_IDLE:
    if !hreset & (action = APPLY_OFF | action = APPLY_ON) then
      held_msaa := action = APPLY_ON;
      req := true;
      send := SEND_REQUEST;
      pushed := false;
      if in_reset() then
        outcome := EITHER;
      else
        outcome := MUST_QUEUE;
      endif;
    endif;
  case SEND_REQUEST:
    if ack_seen then
      req := false;
      send := SEND_RELEASE;
    endif;
  case SEND_RELEASE:
    if !ack_seen then
      if outcome = MUST_QUEUE & !pushed then
        error "APPLY lost";
      endif;
      send := SEND_IDLE;
      undefine held_msaa;
      undefine outcome;
      pushed := false;
    endif;
  endswitch;

  if hreset then
    request_bit := false;
  elsif action = REQUEST_SET then
    request_bit := true;
  elsif action = REQUEST_CLEAR then
    request_bit := false;
  endif;
end;

-- gclk edge: receiving half of the handshake, queue, tiles, sequencer
procedure gclk_edge(event: tile_event_t; merge: boolean);
var
  req_seen: boolean;
  req_before: boolean;
  request_seen: boolean;
  good_seen: boolean;
  good_before: boolean;
  pin_seen: boolean;
  pin_followed: boolean;
  rested: boolean;
begin
  req_before := req_sync[1];
  req_seen := req_sync[0];
  req_sync[1] := req_sync[0];
  req_sync[0] := req;
  request_seen := request_sync[0];
  request_sync[1] := request_sync[0];
  request_sync[0] := request_bit;
  good_before := good_sync[1];
  good_seen := good_sync[0];
  good_sync[1] := good_sync[0];
  good_sync[0] := good;
  pin_seen := pin_sync[0];
  pin_sync[1] := pin_sync[0];
  pin_sync[0] := power_request[1];
  if CLEAR_HANDSHAKE then
    clear_gclk_edge(merge);
  endif;
  if GCLK_FASTER & gclk_edges < 2 then
    gclk_edges := gclk_edges + 1;
  endif;

  -- Hold the core in reset until two edges after grst_n is released
  if in_reset() then
    if !greset then
      release_count := release_count - 1;
    endif;
    if !RESET_KEEPS_REQUEST then
      request_out := request_out & request_seen;
    endif;
    if !DROP_STALE_APPLY then
      req_sync[0] := false;
      req_sync[1] := false;
    endif;
    clear_core();
    return;
  endif;

  -- Take a set, or drop the one that was raised before the reset
  switch take
  case TAKE_IDLE:
    if req_before & !req_seen then
      error "request falls while idle";
    endif;
    if req_seen & queued < QUEUE then
      if pushed then
        error "APPLY duplicated";
      endif;
      if send != SEND_REQUEST then
        error "set taken while it may change";
      endif;
      if outcome = MUST_DROP then
        error "APPLY in flight at grst_n queued after the reset";
      endif;
      queue_msaa[queued] := held_msaa;
      queue_lost[queued] := false;
      queued := queued + 1;
      pushed := true;
      ack := true;
      if ACK_WAITS_FOR_RELEASE then
        take := TAKE_ACK;
      endif;
    endif;
  case TAKE_ACK:
    if !req_before & req_seen then
      error "request rises before the acknowledge falls";
    endif;
    if !req_seen then
      ack := false;
      take := TAKE_IDLE;
    endif;
  case TAKE_STALE:
    if !req_before & req_seen then
      error "request rises before the acknowledge falls";
    endif;
    ack := req_seen;
    if !req_seen then
      take := TAKE_IDLE;
    endif;
  endswitch;

  -- Start, end and flush tiles
  switch event
  case TILE_START:
    if queued > 0 & !merging & (!queue_msaa[0] | state = ON) then
      merging := true;
    endif;
  case TILE_END:
    if merging & !flushing then
      flushing := true;
      flushing_msaa := queue_msaa[0];
      flushing_lost := queue_lost[0];
      for slot: slot_t do
        if slot + 1 < queued then
          queue_msaa[slot] := queue_msaa[slot + 1];
          queue_lost[slot] := queue_lost[slot + 1];
        endif;
      endfor;
      undefine queue_msaa[queued - 1];
      queue_lost[queued - 1] := false;
      queued := queued - 1;
      merging := false;
    endif;
  case FLUSH_DONE:
    if flushing then
      flushing := false;
      flushing_msaa := false;
      flushing_lost := false;
    endif;
  else
  endswitch;

  -- Reject power-good edges that the power state does not expect
  if !good_before & good_seen & (state = ON | state = DOWN | state = SAFE) then
    error "power good rises outside a power-up";
  endif;

  -- Change msaa_power_request only after the pin has followed its last change
  pin_followed := pin_seen = request_out;

  -- The rail is at rest once the low request and power good are both seen
  rested := !request_out & !pin_seen & !good_seen;

  -- Close the clamps at once when power good falls while the domain is up
  if !good_seen & (state = ON | state = DOWN | (state = UP & domain_clock)) then
    mark_lost();
    close_domain();
    power_fault := true;
    state := SAFE;
    return;
  endif;

  switch state
  case OFF:
    -- A request kept high through grst_n is used only while REQUEST is set
    -- and power good is high, and is dropped otherwise
    if request_out then
      if request_seen & good_seen & !lost_tiles() then
        power_fault := false;
        state := UP;
      elsif pin_followed then
        drop_request();
      endif;
    elsif (rested | !GOOD_HANDSHAKE) & request_seen & pin_followed & !lost_tiles() then
      request_out := true;
      power_fault := false;
      state := UP;
    endif;
  case UP:
    if !domain_clock then
      if good_seen then
        domain_clock := true;
        count := RESET_CYCLES;
      endif;
    elsif domain_reset then
      if count > 0 then
        count := count - 1;
      else
        domain_reset := false;
        undefine count;
      endif;
    else
      clamps_open := true;
      state := ON;
    endif;
  case ON:
    if !request_seen then
      state := DOWN;
    endif;
  case DOWN:
    if request_seen then
      state := ON;
    elsif !msaa_in_use() then
      close_domain();
      state := SAFE;
    endif;
  case SAFE:
    if pin_followed then
      if request_out & (SAFE_HOLDS_REQUEST_LOW | !request_seen) then
        drop_request();
      elsif !request_out & !SAFE_HOLDS_REQUEST_LOW & request_seen then
        request_out := true;
      endif;
    endif;
    if !request_out & (rested | !GOOD_HANDSHAKE) then
      state := OFF;
    endif;
  endswitch;
end;

-- PMIC: follows msaa_power_request after any delay
procedure pmic_follow();
begin
  switch pmic
  case RAIL_OFF:
    if power_request[1] then
      pmic := RAMP_UP;
    endif;
  case RAMP_UP:
    if power_request[1] then
      pmic := RAIL_ON;
      good := true;
    else
      pmic := RAIL_OFF;
    endif;
  case RAIL_ON:
    if !power_request[1] then
      pmic := RAMP_DOWN;
    endif;
  case RAMP_DOWN:
    pmic := RAIL_OFF;
    good := false;
  else
  endswitch;
end;

function pmic_can_follow(): boolean;
begin
  switch pmic
  case RAIL_OFF:
    return power_request[1];
  case RAIL_ON:
    return !power_request[1];
  case RAIL_FAULT:
    return false;
  else
    return true;
  endswitch;
end;

startstate "power on"
begin
  hreset := false;
  request_bit := false;
  send := SEND_IDLE;
  undefine held_msaa;
  req := false;
  for stage: 0..1 do
    ack_sync[stage] := false;
    power_request[stage] := false;
    req_sync[stage] := false;
  endfor;
  ack := false;
  greset := false;
  release_count := 0;
  for stage: 0..1 do
    request_sync[stage] := false;
    good_sync[stage] := false;
    pin_sync[stage] := false;
    clear_ack_sync[stage] := false;
    clear_echo[stage] := false;
    clear_req_sync[stage] := false;
  endfor;
  address_phase := true;
  clear_request := false;
  clear_pending := false;
  clear_settle := 0;
  clear_ack := false;
  clear_gate := false;
  gclk_edges := 2;
  round_open := false;
  round_cut := false;
  core_fresh := false;
  request_out := false;
  clear_core();
  pmic := RAIL_OFF;
  good := false;
  dropped := false;
  undefine outcome;
  pushed := false;
  drop_undetected := false;
end;

function offered(action: software_t): boolean;
begin
  switch action
  case NOTHING:
    return true;
  case CLEAR_COUNT:
    return CLEAR_HANDSHAKE;
  else
    return APPLY_AND_POWER;
  endswitch;
end;

ruleset action: software_t do
  rule "hclk edge"
    offered(action) & (!hreset | action = NOTHING) & (!GCLK_FASTER | gclk_edges = 2)
  ==>
  begin
    hclk_edge(action);
  end;
end;

ruleset event: tile_event_t; merge: boolean do
  rule "gclk edge"
    (APPLY_AND_POWER | event = NO_TILE) & (CLEAR_HANDSHAKE | !merge)
  ==>
  begin
    gclk_edge(event, merge);
  end;
end;

rule "PMIC follows the request"
  APPLY_AND_POWER & pmic_can_follow()
==>
begin
  pmic_follow();
end;

-- After a drop the rail stays off until the request falls
rule "PMIC drops the rail"
  APPLY_AND_POWER & PMIC_DROPS & pmic = RAIL_ON & power_request[1] & !dropped & state = ON & !in_reset()
==>
begin
  pmic := RAIL_FAULT;
  good := false;
  dropped := true;
  drop_undetected := clamps_open;
end;

-- Either reset alone, at any time
rule "grst_n asserted"
  RESETS & !greset & !hreset
==>
begin
  greset := true;
  release_count := 2;
  clear_core();
  if send = SEND_REQUEST | send = SEND_RELEASE then
    outcome := MUST_DROP;
    pushed := false;
  endif;
end;

rule "grst_n released"
  greset
==>
begin
  greset := false;
end;

rule "hresetn asserted"
  RESETS & !hreset & !greset
==>
begin
  hreset := true;
  request_bit := false;
  if !HANDSHAKE_KEEPS_HRESETN then
    send := SEND_IDLE;
    req := false;
    undefine held_msaa;
    undefine outcome;
    pushed := false;
    for stage: 0..1 do
      ack_sync[stage] := false;
    endfor;
  endif;
end;

rule "hresetn released"
  hreset
==>
begin
  hreset := false;
end;

function settled(): boolean;
var
  blocked: boolean;
  quiet: boolean;
begin
  if in_reset() | hreset then
    return false;
  endif;

  -- A queued set with MSAA on waits for ON, and an APPLY behind it for a slot
  blocked := queued > 0 & !merging;
  if blocked then
    blocked := queue_msaa[0] & state != ON;
  endif;
  quiet := (send = SEND_IDLE & take = TAKE_IDLE & !ack)
    | (blocked & queued = QUEUE & send = SEND_REQUEST & take = TAKE_IDLE & !ack);

  quiet := quiet & clear_idle();

  if request_bit then
    return quiet & state = ON & pmic = RAIL_ON & clamps_open;
  endif;
  return quiet & ((state = OFF & pmic = RAIL_OFF & !good) | (state = DOWN & blocked));
end;

-- Settle with REQUEST held, resets released, a prompt PMIC and tiles that
-- start, end and flush as soon as they may. Checking from states where no
-- reset is asserted is enough, because every run leaves its reset.
rule "settle"
  SETTLE_CHECK & !greset & !hreset & !settled()
==>
var steps: 0..SETTLE_LIMIT;
begin
  steps := 0;
  while !settled() & steps < SETTLE_LIMIT do
    gclk_edge(TILE_START, false);
    gclk_edge(TILE_END, false);
    gclk_edge(FLUSH_DONE, false);
    hclk_edge(NOTHING);
    if pmic_can_follow() then
      pmic_follow();
    endif;
    steps := steps + 1;
  endwhile;
  assert settled() "power sequencer, apply or clear handshake does not settle";
end;

invariant "clamps closed while the rail may be off"
  pmic = RAIL_ON | !clamps_open | drop_undetected;

invariant "domain held in reset while the rail may be off"
  pmic = RAIL_ON | domain_reset | drop_undetected;

invariant "MSAA tile runs only with the domain up"
  !msaa_running() | state = ON | state = DOWN | lost_tiles();

invariant "lost tile meets a domain that is coming up"
  !lost_tiles() | state = OFF | state = SAFE;

-- A cover of a part that the run leaves out counts as hit
cover "REQUEST set again in SAFE with good high"
  !APPLY_AND_POWER | (state = SAFE & good & request_bit & !in_reset());

cover "REQUEST set again in DOWN"
  !APPLY_AND_POWER | (state = DOWN & request_sync[0]);

cover "request kept through grst_n with good high"
  !APPLY_AND_POWER | (greset & request_out & good);

cover "REQUEST set after grst_n while good still falls"
  !APPLY_AND_POWER | (state = OFF & !request_out & good & request_bit & !in_reset());

cover "power good dropped while ON and detected"
  !APPLY_AND_POWER | (power_fault & dropped & state = SAFE);

cover "stale APPLY dropped after grst_n"
  !APPLY_AND_POWER | (take = TAKE_STALE & send = SEND_REQUEST & outcome = MUST_DROP);

cover "APPLY in flight across hresetn is queued"
  !APPLY_AND_POWER | (hreset & send != SEND_IDLE & pushed);

cover "APPLY waits for a free slot"
  !APPLY_AND_POWER | (req_sync[1] & take = TAKE_IDLE & queued = QUEUE);

cover "power-up waits for a lost tile"
  !APPLY_AND_POWER | (state = OFF & request_sync[1] & lost_tiles());

cover "power-down waits for an MSAA tile"
  !APPLY_AND_POWER | (state = DOWN & !request_sync[1] & msaa_in_use());

cover "clear cut by hresetn is still served"
  !CLEAR_HANDSHAKE | (round_cut & clear_req_sync[1] & !clear_ack & !in_reset());

cover "write held while a clear is in flight"
  !CLEAR_HANDSHAKE | (clear_pending & clear_request);

cover "clear in flight across grst_n"
  !CLEAR_HANDSHAKE | (in_reset() & clear_request & round_open);
