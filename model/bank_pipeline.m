-- vue_bank queue, cache and read-modify-write pipeline, one rule per clock cycle

const
  QUEUE_DEPTH: 2;
  CACHE_ENTRIES: 2;
  VICTIM_DEPTH: 2;
  MAX_UPDATES: 4;
  MIN_UPDATES: 3;
  VALUE_MAX: 3;
  COMMAND_BOUND: 24;

  -- Design switches. The shipped design has the first three true and the
  -- last false. Each other setting is a known fault that the run must find.
  FORWARD_S3: true;
  FORWARD_W: true;
  WRITE_PRIORITY: true;
  MERGE_TWO_CYCLES: false;

  -- Top switches. With LATE_FLUSH the top sends cmd_flush only once the
  -- pipeline is empty, so every pair of victims in flight comes from misses
  -- in traffic. Without FLUSH_ENABLED the top never leaves RUN, which the
  -- deadlock check must report.
  FLUSH_ENABLED: true;
  LATE_FLUSH: false;

type
  -- Local index m: m[0] half, m[1] SRAM, m[2] word
  index_t: 0..7;
  value_t: 0..VALUE_MAX;
  sram_t: 0..1;
  word_t: 0..1;
  half_t: 0..1;
  op_t: enum { OP_ADD, OP_MIN };
  data_t: array [half_t] of value_t;

  update_t: record
    valid: boolean;
    index: index_t;
    value: value_t;
  end;

  line_t: record
    valid: boolean;
    tag: index_t;
    value: value_t;
  end;

  read_t: record
    valid: boolean;
    index: index_t;
    value: value_t;
    data: data_t;
  end;

  write_t: record
    valid: boolean;
    sram: sram_t;
    word: word_t;
    data: data_t;
  end;

  entry_t: 0..CACHE_ENTRIES-1;

  merge_t: record
    valid: boolean;
    entry: entry_t;
    value: value_t;
  end;

  cmd_t: enum { CMD_NONE, CMD_INIT, CMD_FLUSH };
  mode_t: enum { MODE_READY, MODE_INIT, MODE_FLUSH };
  top_t: enum { TOP_IDLE, TOP_INIT, TOP_RUN, TOP_FLUSH };

  bank_t: record
    in_reg: update_t;
    cmd_reg: cmd_t;
    queue: array [0..QUEUE_DEPTH-1] of update_t;
    queue_count: 0..QUEUE_DEPTH;
    lookup: update_t;
    cache: array [entry_t] of line_t;
    pointer: entry_t;
    merge: merge_t;
    victims: array [0..VICTIM_DEPTH-1] of update_t;
    victim_count: 0..VICTIM_DEPTH;
    s1: read_t;
    s2: read_t;
    s3: write_t;
    w: write_t;
    sram: array [sram_t] of array [word_t] of data_t;
    mode: mode_t;
    init_word: word_t;
    done: boolean;
  end;

var
  op: op_t;
  b: bank_t;
  top: top_t;
  initialized: boolean;
  sent: 0..MAX_UPDATES;
  command_cycles: 0..COMMAND_BOUND;
  expected: array [index_t] of value_t;

-- Address fields

function sram_of(m: index_t): sram_t;
begin
  return (m / 2) % 2;
end;

function word_of(m: index_t): word_t;
begin
  return m / 4;
end;

function half_of(m: index_t): half_t;
begin
  return m % 2;
end;

-- Reduction and init value

function reduce(x: value_t; y: value_t): value_t;
begin
  if op = OP_ADD then
    return (x + y) % (VALUE_MAX + 1);
  else
    return (x < y) ? x : y;
  endif;
end;

function init_value(): value_t;
begin
  return (op = OP_ADD) ? 0 : VALUE_MAX;
end;

-- Add sends only +1, so each half counts its updates modulo 4. Min sends
-- every value below the init value.
function value_allowed(v: value_t): boolean;
begin
  return (op = OP_ADD) ? v = 1 : v < VALUE_MAX;
end;

function update_limit(): 0..MAX_UPDATES;
begin
  return (op = OP_ADD) ? MAX_UPDATES : MIN_UPDATES;
end;

-- Empty registers

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_write(var r: write_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_line(var l: line_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_merge(var r: merge_t);
begin
  undefine r;
  r.valid := false;
end;

function cache_empty(): boolean;
begin
  return forall e: entry_t do !b.cache[e].valid endforall;
end;

function pipeline_empty(): boolean;
begin
  return b.victim_count = 0 & !b.s1.valid & !b.s2.valid & !b.s3.valid;
end;

-- One clock edge of the bank, with the pin values driven in the cycle before it

procedure clock(req: update_t; cmd: cmd_t);
var
  o: bank_t;
  consume: boolean;
  dequeue: boolean;
  hit: boolean;
  hit_entry: entry_t;
  push: boolean;
  pushed: update_t;
  pop: boolean;
  head: update_t;
  old: data_t;
  n: 0..QUEUE_DEPTH;
  k: 0..VICTIM_DEPTH;
begin
  o := b;
  b.done := false;

  -- Pin registers
  b.in_reg := req;
  b.cmd_reg := cmd;

  -- Commands
  if o.cmd_reg = CMD_FLUSH then
    assert o.mode = MODE_READY "cmd_flush while busy";
    assert !o.in_reg.valid "cmd_flush with an update at the pins";
    b.mode := MODE_FLUSH;
  elsif o.cmd_reg = CMD_INIT then
    assert o.mode = MODE_READY "cmd_init while busy";
    assert o.queue_count = 0 & !o.lookup.valid "cmd_init with updates queued";
    b.mode := MODE_INIT;
    b.init_word := 0;
  endif;

  -- Lookup register moves on only with a free victim slot at the start of the cycle
  consume := o.lookup.valid & o.victim_count < VICTIM_DEPTH;
  dequeue := o.queue_count > 0 & (!o.lookup.valid | consume);

  -- Queue
  n := o.queue_count;
  if dequeue then
    b.lookup := o.queue[0];
    for i := 0 to QUEUE_DEPTH - 2 do
      b.queue[i] := o.queue[i + 1];
    endfor;
    clear_update(b.queue[QUEUE_DEPTH - 1]);
    n := n - 1;
  elsif consume then
    clear_update(b.lookup);
  endif;
  if o.in_reg.valid then
    assert n < QUEUE_DEPTH "update at a full queue";
    b.queue[n] := o.in_reg;
    n := n + 1;
  endif;
  b.queue_count := n;

  -- Pending cache merge (two-cycle variant only)
  clear_merge(b.merge);
  if o.merge.valid then
    b.cache[o.merge.entry].value := reduce(o.cache[o.merge.entry].value, o.merge.value);
  endif;

  -- Cache lookup
  push := false;
  undefine pushed;
  if consume then
    hit := false;
    for e: entry_t do
      if o.cache[e].valid & o.cache[e].tag = o.lookup.index then
        assert !hit "two cache entries with one tag";
        hit := true;
        hit_entry := e;
      endif;
    endfor;
    if hit then
      if MERGE_TWO_CYCLES then
        b.merge.valid := true;
        b.merge.entry := hit_entry;
        b.merge.value := o.lookup.value;
      else
        b.cache[hit_entry].value := reduce(o.cache[hit_entry].value, o.lookup.value);
      endif;
    else
      if o.cache[o.pointer].valid then
        assert !(o.merge.valid & o.merge.entry = o.pointer) "victim taken from an entry being merged";
        push := true;
        pushed.valid := true;
        pushed.index := o.cache[o.pointer].tag;
        pushed.value := o.cache[o.pointer].value;
      endif;
      b.cache[o.pointer].valid := true;
      b.cache[o.pointer].tag := o.lookup.index;
      b.cache[o.pointer].value := o.lookup.value;
      b.pointer := (o.pointer + 1) % CACHE_ENTRIES;
    endif;
  endif;

  -- Flush walk from the allocation pointer
  if o.mode = MODE_FLUSH & o.queue_count = 0 & !o.lookup.valid
     & exists e: entry_t do o.cache[e].valid endexists then
    if !o.cache[o.pointer].valid then
      b.pointer := (o.pointer + 1) % CACHE_ENTRIES;
    elsif o.victim_count < VICTIM_DEPTH then
      assert !(o.merge.valid & o.merge.entry = o.pointer) "victim taken from an entry being merged";
      push := true;
      pushed.valid := true;
      pushed.index := o.cache[o.pointer].tag;
      pushed.value := o.cache[o.pointer].value;
      clear_line(b.cache[o.pointer]);
      b.pointer := (o.pointer + 1) % CACHE_ENTRIES;
    endif;
  endif;

  -- SRAM write from S3, then W
  if o.s3.valid then
    b.sram[o.s3.sram][o.s3.word] := o.s3.data;
  endif;
  b.w := o.s3;

  -- Merge in S2, youngest match first
  if o.s2.valid then
    old := o.s2.data;
    if FORWARD_S3 & o.s3.valid & o.s3.sram = sram_of(o.s2.index) & o.s3.word = word_of(o.s2.index) then
      old := o.s3.data;
    elsif FORWARD_W & o.w.valid & o.w.sram = sram_of(o.s2.index) & o.w.word = word_of(o.s2.index) then
      old := o.w.data;
    endif;
    old[half_of(o.s2.index)] := reduce(old[half_of(o.s2.index)], o.s2.value);
    b.s3.valid := true;
    b.s3.sram := sram_of(o.s2.index);
    b.s3.word := word_of(o.s2.index);
    b.s3.data := old;
  else
    clear_write(b.s3);
  endif;

  -- Read data register
  b.s2 := o.s1;

  -- SRAM read from the victim FIFO head, after a write to the same SRAM
  pop := false;
  clear_read(b.s1);
  if o.victim_count > 0 then
    head := o.victims[0];
    if !(WRITE_PRIORITY & o.s3.valid & o.s3.sram = sram_of(head.index)) then
      assert !(o.s3.valid & o.s3.sram = sram_of(head.index)) "read and write on one SRAM in one cycle";
      pop := true;
      b.s1.valid := true;
      b.s1.index := head.index;
      b.s1.value := head.value;
      b.s1.data := o.sram[sram_of(head.index)][word_of(head.index)];
    endif;
  endif;

  -- Victim FIFO
  k := o.victim_count;
  if pop then
    for i := 0 to VICTIM_DEPTH - 2 do
      b.victims[i] := o.victims[i + 1];
    endfor;
    clear_update(b.victims[VICTIM_DEPTH - 1]);
    k := k - 1;
  endif;
  if push then
    assert k < VICTIM_DEPTH "victim FIFO overflow";
    b.victims[k] := pushed;
    k := k + 1;
  endif;
  b.victim_count := k;

  -- Init writes one word of every SRAM per cycle
  if o.mode = MODE_INIT then
    assert !o.s3.valid "init write meets a read-modify-write";
    for s: sram_t do
      for h: half_t do
        b.sram[s][o.init_word][h] := init_value();
      endfor;
    endfor;
    if o.init_word = 1 then
      b.mode := MODE_READY;
      undefine b.init_word;
      b.done := true;
    else
      b.init_word := o.init_word + 1;
    endif;
  endif;

  -- Flush done
  if o.mode = MODE_FLUSH & o.queue_count = 0 & !o.lookup.valid & !o.merge.valid
     & forall e: entry_t do !o.cache[e].valid endforall
     & o.victim_count = 0 & !o.s1.valid & !o.s2.valid & !o.s3.valid then
    b.mode := MODE_READY;
    b.done := true;
  endif;
end;

-- Top side: pin drivers and the ghost of every update sent

procedure top_clock(req: update_t; cmd: cmd_t);
begin
  clock(req, cmd);
  if top = TOP_FLUSH then
    if b.done then
      top := TOP_IDLE;
      undefine command_cycles;
    else
      assert command_cycles < COMMAND_BOUND "flush does not end";
      command_cycles := command_cycles + 1;
    endif;
  elsif top = TOP_INIT then
    if b.done then
      top := TOP_IDLE;
      initialized := true;
      undefine command_cycles;
    else
      assert command_cycles < COMMAND_BOUND "init does not end";
      command_cycles := command_cycles + 1;
    endif;
  else
    assert !b.done "done pulse with no command";
  endif;
end;

function no_update(): update_t;
var u: update_t;
begin
  undefine u;
  u.valid := false;
  return u;
end;

function outstanding(): 0..QUEUE_DEPTH + 1;
begin
  return b.queue_count + (b.in_reg.valid ? 1 : 0);
end;

ruleset o: op_t do
  startstate "reset"
  begin
    op := o;
    undefine b;
    clear_update(b.in_reg);
    b.cmd_reg := CMD_NONE;
    for i := 0 to QUEUE_DEPTH - 1 do
      clear_update(b.queue[i]);
    endfor;
    b.queue_count := 0;
    clear_update(b.lookup);
    for e: entry_t do
      clear_line(b.cache[e]);
    endfor;
    b.pointer := 0;
    clear_merge(b.merge);
    for i := 0 to VICTIM_DEPTH - 1 do
      clear_update(b.victims[i]);
    endfor;
    b.victim_count := 0;
    clear_read(b.s1);
    clear_read(b.s2);
    clear_write(b.s3);
    clear_write(b.w);
    b.mode := MODE_READY;
    b.done := false;
    top := TOP_IDLE;
    initialized := false;
    sent := 0;
    undefine command_cycles;
    undefine expected;
  end;
endruleset;

rule "idle cycle"
  true
==>
begin
  top_clock(no_update(), CMD_NONE);
end;

rule "init"
  top = TOP_IDLE
==>
begin
  top := TOP_INIT;
  command_cycles := 0;
  initialized := false;
  sent := 0;
  for m: index_t do
    expected[m] := init_value();
  endfor;
  top_clock(no_update(), CMD_INIT);
end;

rule "run"
  top = TOP_IDLE & initialized & sent < update_limit()
==>
begin
  top := TOP_RUN;
  top_clock(no_update(), CMD_NONE);
end;

-- Credits return at the dequeue edge, the fastest the top can see them
ruleset m: index_t; v: value_t do
  rule "update"
    top = TOP_RUN & sent < update_limit() & outstanding() < QUEUE_DEPTH
    & value_allowed(v)
  ==>
  var u: update_t;
  begin
    u.valid := true;
    u.index := m;
    u.value := v;
    expected[m] := reduce(expected[m], v);
    sent := sent + 1;
    top_clock(u, CMD_NONE);
  end;
endruleset;

rule "flush"
  FLUSH_ENABLED & top = TOP_RUN & outstanding() = 0
  & (!LATE_FLUSH | (!b.lookup.valid & pipeline_empty()))
==>
begin
  top := TOP_FLUSH;
  command_cycles := 0;
  top_clock(no_update(), CMD_FLUSH);
end;

-- Properties

function settled(m: index_t): value_t;
var x: value_t;
begin
  if b.s3.valid & b.s3.sram = sram_of(m) & b.s3.word = word_of(m) then
    x := b.s3.data[half_of(m)];
  else
    x := b.sram[sram_of(m)][word_of(m)][half_of(m)];
  endif;
  if b.in_reg.valid & b.in_reg.index = m then
    x := reduce(x, b.in_reg.value);
  endif;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < b.queue_count then
      if b.queue[i].index = m then
        x := reduce(x, b.queue[i].value);
      endif;
    endif;
  endfor;
  if b.lookup.valid & b.lookup.index = m then
    x := reduce(x, b.lookup.value);
  endif;
  for e: entry_t do
    if b.cache[e].valid & b.cache[e].tag = m then
      x := reduce(x, b.cache[e].value);
      if b.merge.valid & b.merge.entry = e then
        x := reduce(x, b.merge.value);
      endif;
    endif;
  endfor;
  for i := 0 to VICTIM_DEPTH - 1 do
    if i < b.victim_count then
      if b.victims[i].index = m then
        x := reduce(x, b.victims[i].value);
      endif;
    endif;
  endfor;
  if b.s1.valid & b.s1.index = m then
    x := reduce(x, b.s1.value);
  endif;
  if b.s2.valid & b.s2.index = m then
    x := reduce(x, b.s2.value);
  endif;
  return x;
end;

invariant "every update is applied exactly once"
  (initialized & top != TOP_INIT)
  -> forall m: index_t do settled(m) = expected[m] endforall;

invariant "SRAM holds every update once the bank is idle"
  (initialized & top = TOP_IDLE)
  -> forall m: index_t do
       b.sram[sram_of(m)][word_of(m)][half_of(m)] = expected[m]
     endforall;

invariant "one cache entry per vertex"
  forall e: entry_t do forall f: entry_t do
    (e != f & b.cache[e].valid & b.cache[f].valid) -> b.cache[e].tag != b.cache[f].tag
  endforall endforall;

invariant "bank idle outside a command"
  (top = TOP_IDLE) -> (b.mode = MODE_READY & b.queue_count = 0 & !b.lookup.valid
                       & cache_empty() & pipeline_empty());

liveness "flush and init end"
  top = TOP_IDLE | top = TOP_RUN;
