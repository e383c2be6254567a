-- Credit, command, drain and reset protocol between the vue spine and two banks

const
  BANKS: 2;
  QUEUE_DEPTH: 2;
  CACHE_ENTRIES: 2;
  MAX_UPDATES: 3;
  INIT_CYCLES: 2;
  RESET_HOLD: 4;
  COMMAND_BOUND: 24;

  -- Design switches. The shipped design has all three true. Each other setting
  -- is a known fault that the run must find, together with RESET_HOLD.
  -- COUNTER_AFTER_BANK covers the credit counters and the top registers that
  -- receive credit, done and drain data from the bank.
  FLUSH_WAITS_FOR_STAGES: true;
  COUNTER_AFTER_BANK: true;
  CONTROL_AFTER_BANK: true;

type
  bank_t: 0..BANKS-1;
  ctrl_t: enum { CTRL_IDLE, CTRL_INIT, CTRL_RUN, CTRL_FLUSH_WAIT, CTRL_FLUSH, CTRL_DRAIN };
  cmd_t: enum { CMD_NONE, CMD_INIT, CMD_RUN, CMD_FLUSH, CMD_DRAIN };
  mode_t: enum { MODE_READY, MODE_INIT, MODE_FLUSH };
  pin_t: enum { PIN_NONE, PIN_INIT, PIN_FLUSH };
  port_t: 0..BANKS;

  slot_t: record
    valid: boolean;
    bank: bank_t;
  end;

  -- Top side of one bank: credit counter and link registers in both directions
  link_t: record
    credits: 0..QUEUE_DEPTH;
    request: boolean;
    command: pin_t;
    drain: boolean;
    credit: boolean;
    done: boolean;
    drain_data: boolean;
    waiting: boolean;
  end;

  -- Bank: pin registers, queue and cache occupancy, output registers
  bank_state_t: record
    request: boolean;
    command: pin_t;
    drain: boolean;
    queue: 0..QUEUE_DEPTH;
    cache: 0..CACHE_ENTRIES;
    mode: mode_t;
    init_count: 0..INIT_CYCLES;
    stalled: boolean;
    credit: boolean;
    done: boolean;
    drain_data: boolean;
  end;

var
  ctrl: ctrl_t;
  port: slot_t;
  hash: slot_t;
  head: slot_t;
  link: array [bank_t] of link_t;
  bank: array [bank_t] of bank_state_t;
  drain_sent: boolean;

  hold: 0..RESET_HOLD;
  reset_link: boolean;
  reset_bank: boolean;

  accepted: 0..MAX_UPDATES;
  applied: 0..MAX_UPDATES;
  command_cycles: 0..COMMAND_BOUND;

-- Reset levels

function reset_core(): boolean;
begin
  return hold > 0;
end;

function counter_in_reset(): boolean;
begin
  return COUNTER_AFTER_BANK ? (reset_core() | reset_link | reset_bank) : reset_core();
end;

function control_in_reset(): boolean;
begin
  return CONTROL_AFTER_BANK ? (reset_core() | reset_link | reset_bank) : reset_core();
end;

function in_reset(): boolean;
begin
  return reset_core() | reset_link | reset_bank;
end;

-- Empty registers

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

procedure reset_top();
begin
  clear_slot(port);
  clear_slot(hash);
  clear_slot(head);
  for b: bank_t do
    link[b].request := false;
    link[b].command := PIN_NONE;
    link[b].drain := false;
  endfor;
  accepted := 0;
end;

procedure reset_return();
begin
  for b: bank_t do
    link[b].credits := QUEUE_DEPTH;
    link[b].credit := false;
    link[b].done := false;
    link[b].drain_data := false;
  endfor;
end;

procedure reset_control();
begin
  ctrl := CTRL_IDLE;
  for b: bank_t do
    link[b].waiting := false;
  endfor;
  drain_sent := false;
  undefine command_cycles;
end;

procedure reset_one_bank(b: bank_t);
begin
  bank[b].request := false;
  bank[b].command := PIN_NONE;
  bank[b].drain := false;
  bank[b].queue := 0;
  bank[b].cache := 0;
  bank[b].mode := MODE_READY;
  undefine bank[b].init_count;
  bank[b].stalled := false;
  bank[b].credit := false;
  bank[b].done := false;
  bank[b].drain_data := false;
end;

function bank_empty(b: bank_t): boolean;
begin
  return bank[b].queue = 0 & bank[b].cache = 0 & !bank[b].request;
end;

-- One clock edge. The arguments are what the environment does in the cycle
-- before it: the APB command written, the bank an update at the port goes to
-- (BANKS for none), whether each bank's cache lets its queue head move on,
-- and whether rst_n pulses.

procedure clock(cmd: cmd_t; offer: port_t; progress: array [bank_t] of boolean; pulse: boolean);
var
  old_ctrl: ctrl_t;
  old_port: slot_t;
  old_hash: slot_t;
  old_head: slot_t;
  old_link: array [bank_t] of link_t;
  old_bank: array [bank_t] of bank_state_t;
  head_moves: boolean;
  hash_moves: boolean;
  port_moves: boolean;
  credits_back: boolean;
  all_done: boolean;
  queue: 0..QUEUE_DEPTH;
begin
  old_ctrl := ctrl;
  old_port := port;
  old_hash := hash;
  old_head := head;
  old_link := link;
  old_bank := bank;

  -- Bank side
  for b: bank_t do
    bank[b].credit := false;
    bank[b].done := false;
    bank[b].drain_data := false;

    -- Pin registers
    bank[b].request := old_link[b].request;
    bank[b].command := old_link[b].command;
    bank[b].drain := old_link[b].drain;

    -- Queue write and dequeue into the cache
    queue := old_bank[b].queue;
    if old_bank[b].mode != MODE_INIT & progress[b] & queue > 0 then
      queue := queue - 1;
      bank[b].credit := true;
      if old_bank[b].cache = CACHE_ENTRIES then
        applied := applied + 1;
      else
        bank[b].cache := old_bank[b].cache + 1;
      endif;
    endif;
    if old_bank[b].request then
      assert old_bank[b].mode = MODE_READY "update at a bank during init or flush";
      assert queue < QUEUE_DEPTH "update at a full queue";
      queue := queue + 1;
    endif;
    bank[b].queue := queue;
    bank[b].stalled := !progress[b];

    -- Commands
    if old_bank[b].command = PIN_FLUSH then
      assert old_bank[b].mode = MODE_READY "cmd_flush while busy";
      bank[b].mode := MODE_FLUSH;
    elsif old_bank[b].command = PIN_INIT then
      assert old_bank[b].mode = MODE_READY & bank_empty(b) "cmd_init while busy";
      bank[b].mode := MODE_INIT;
      bank[b].init_count := 0;
    endif;

    -- Flush writes back one cache entry per cycle once the queue is empty
    if old_bank[b].mode = MODE_FLUSH & old_bank[b].queue = 0 then
      if old_bank[b].cache > 0 then
        bank[b].cache := old_bank[b].cache - 1;
        applied := applied + 1;
      else
        bank[b].mode := MODE_READY;
        bank[b].done := true;
      endif;
    endif;

    if old_bank[b].mode = MODE_INIT then
      if old_bank[b].init_count = INIT_CYCLES - 1 then
        bank[b].mode := MODE_READY;
        undefine bank[b].init_count;
        bank[b].done := true;
      else
        bank[b].init_count := old_bank[b].init_count + 1;
      endif;
    endif;

    -- Drain read
    if old_bank[b].drain then
      assert old_bank[b].mode = MODE_READY & bank_empty(b) "drain read before the flush is done";
      bank[b].drain_data := true;
    endif;

    if reset_bank then
      reset_one_bank(b);
      applied := 0;
    endif;
  endfor;

  -- Top side, link registers from the bank
  for b: bank_t do
    link[b].credit := old_bank[b].credit;
    link[b].done := old_bank[b].done;
    link[b].drain_data := old_bank[b].drain_data;
    link[b].request := false;
    link[b].command := PIN_NONE;
    link[b].drain := false;
  endfor;

  -- Crossbar head moves on with a credit
  head_moves := false;
  if old_head.valid then
    if old_link[old_head.bank].credits > 0 then
      head_moves := true;
      link[old_head.bank].request := true;
    endif;
  endif;

  -- Credit counters
  for b: bank_t do
    link[b].credits := old_link[b].credits
                       - ((head_moves & old_head.bank = b) ? 1 : 0);
    if old_link[b].credit then
      assert link[b].credits < QUEUE_DEPTH "credit above the queue depth";
      link[b].credits := link[b].credits + 1;
    endif;
  endfor;

  -- Ingress stages
  hash_moves := old_hash.valid & (!old_head.valid | head_moves);
  port_moves := old_port.valid & (!old_hash.valid | hash_moves);
  if hash_moves then
    head := old_hash;
  elsif head_moves then
    clear_slot(head);
  endif;
  if port_moves then
    hash := old_port;
  elsif hash_moves then
    clear_slot(hash);
  endif;
  if offer < BANKS & old_ctrl = CTRL_RUN & (!old_port.valid | port_moves) then
    port.valid := true;
    port.bank := offer;
    accepted := accepted + 1;
  elsif port_moves then
    clear_slot(port);
  endif;

  -- Done pulses and drain data only while expected
  for b: bank_t do
    if old_link[b].done then
      assert old_link[b].waiting "done pulse with no command out";
      link[b].waiting := false;
    endif;
    if old_link[b].drain_data then
      assert old_ctrl = CTRL_DRAIN & old_link[b].waiting "drain data with no read out";
      link[b].waiting := false;
    endif;
  endfor;

  -- Control
  credits_back := forall b: bank_t do old_link[b].credits = QUEUE_DEPTH endforall;
  all_done := forall b: bank_t do !link[b].waiting endforall;
  switch old_ctrl
  case CTRL_IDLE:
    if cmd = CMD_INIT then
      ctrl := CTRL_INIT;
      command_cycles := 0;
      accepted := 0;
      applied := 0;
      for b: bank_t do
        link[b].command := PIN_INIT;
        link[b].waiting := true;
      endfor;
    elsif cmd = CMD_RUN then
      ctrl := CTRL_RUN;
    elsif cmd = CMD_DRAIN then
      ctrl := CTRL_DRAIN;
      command_cycles := 0;
      drain_sent := false;
    endif;
  case CTRL_RUN:
    if cmd = CMD_FLUSH then
      ctrl := CTRL_FLUSH_WAIT;
      command_cycles := 0;
    endif;
  case CTRL_FLUSH_WAIT:
    if credits_back & (!FLUSH_WAITS_FOR_STAGES | (!old_port.valid & !old_hash.valid & !old_head.valid)) then
      ctrl := CTRL_FLUSH;
      for b: bank_t do
        link[b].command := PIN_FLUSH;
        link[b].waiting := true;
      endfor;
    endif;
  case CTRL_INIT, CTRL_FLUSH:
    if all_done then
      ctrl := CTRL_IDLE;
      undefine command_cycles;
    endif;
  case CTRL_DRAIN:
    if !drain_sent then
      drain_sent := true;
      for b: bank_t do
        link[b].drain := true;
        link[b].waiting := true;
      endfor;
    elsif all_done then
      ctrl := CTRL_IDLE;
      drain_sent := false;
      undefine command_cycles;
    endif;
  endswitch;
  if ctrl != CTRL_IDLE & ctrl != CTRL_RUN then
    assert command_cycles < COMMAND_BOUND "command does not end";
    command_cycles := command_cycles + 1;
  endif;

  -- Reset, held RESET_HOLD cycles, to the bank through two registers
  if reset_core() then
    reset_top();
  endif;
  if control_in_reset() then
    reset_control();
  endif;
  if counter_in_reset() then
    reset_return();
  endif;
  reset_bank := reset_link;
  reset_link := reset_core();
  if pulse then
    hold := RESET_HOLD;
  elsif hold > 0 then
    hold := hold - 1;
  endif;
end;

startstate "reset"
begin
  hold := RESET_HOLD;
  reset_link := true;
  reset_bank := true;
  for b: bank_t do
    reset_one_bank(b);
  endfor;
  reset_top();
  reset_return();
  reset_control();
  applied := 0;
end;

-- Commands are written only outside reset and in the state that accepts
-- them, and updates stop at MAX_UPDATES per pass. A bank queue head waits
-- for the cache at most one cycle in a row. A reset pulse may come in any
-- cycle.
ruleset cmd: cmd_t; offer: port_t; go0: boolean; go1: boolean; pulse: boolean do
  rule "cycle"
    (cmd = CMD_NONE
     | (!control_in_reset()
        & ((cmd = CMD_INIT & ctrl = CTRL_IDLE)
           | (cmd = CMD_RUN & ctrl = CTRL_IDLE)
           | (cmd = CMD_FLUSH & ctrl = CTRL_RUN)
           | (cmd = CMD_DRAIN & ctrl = CTRL_IDLE))))
    & (offer = BANKS | (ctrl = CTRL_RUN & accepted < MAX_UPDATES))
    & (go0 | !bank[0].stalled) & (go1 | !bank[1].stalled)
  ==>
  var progress: array [bank_t] of boolean;
  begin
    progress[0] := go0;
    progress[1] := go1;
    clock(cmd, offer, progress, pulse);
  end;
endruleset;

-- Properties

function in_flight(): 0..MAX_UPDATES * 4;
var n: 0..MAX_UPDATES * 4;
begin
  n := (port.valid ? 1 : 0) + (hash.valid ? 1 : 0) + (head.valid ? 1 : 0);
  for b: bank_t do
    n := n + (link[b].request ? 1 : 0) + (bank[b].request ? 1 : 0)
         + bank[b].queue + bank[b].cache;
  endfor;
  return n;
end;

invariant "every update is in exactly one place"
  !in_reset() -> accepted = in_flight() + applied;

invariant "every update is applied before the flush ends"
  (!in_reset() & ctrl = CTRL_IDLE) -> accepted = applied;

invariant "every credit is in exactly one place"
  !in_reset() ->
    forall b: bank_t do
      link[b].credits + (link[b].request ? 1 : 0) + (bank[b].request ? 1 : 0)
      + bank[b].queue + (bank[b].credit ? 1 : 0) + (link[b].credit ? 1 : 0)
      = QUEUE_DEPTH
    endforall;

liveness "flush, init and drain end"
  ctrl = CTRL_IDLE | ctrl = CTRL_RUN;
