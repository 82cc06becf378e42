-- Lookup pipeline of one exchange set and one command set, cycle by cycle,
-- from the input register (E2) to retire (E8), checked against the
-- sequential rules applied in acceptance order.

const
  DESCRIPTORS: 5;
  CACHE_WORDS: 2;
  QUEUE_WORDS: 1;
  BYTE_MODULUS: 2;

type
  ExchangeKey: scalarset(3);
  CommandKey: scalarset(3);
  Way: 0..1;
  WayOrNone: 0..2;
  Word: 0..CACHE_WORDS-1;
  WordOrNone: 0..CACHE_WORDS;
  Bytes: 0..BYTE_MODULUS-1;
  Generation: 0..1;
  Budget: 0..DESCRIPTORS;
  Kind: enum { CMD, DATA, RSP, AGE };
  Outcome: enum { OVERFLOW, NEW, CONFLICT, UPDATED, COMPLETED, LOST, MISS, STALE, IDLE_SLOT };

  Context: record
    junk: boolean;
    bytes: Bytes;
    command_way: Way;
    generation: Generation;
  end;

  CommandEntry: record
    junk: boolean;
    key: CommandKey;
    exchange_way: Way;
    generation: Generation;
  end;

  KeyWord: record
    junk: boolean;
    key: ExchangeKey;
  end;

  CacheWord: record
    used: boolean;
    way: Way;
    dirty: boolean;
    context: Context;
  end;

  QueueWord: record
    used: boolean;
    way: Way;
    entry: CommandEntry;
  end;

  Stage: record
    busy: boolean;
    kind: Kind;
    exchange_key: ExchangeKey;
    command_key: CommandKey;
    age_way: Way;
    generation: Generation;
    -- E2 to E3: reservations
    exchange_claim: WayOrNone;
    command_claim: WayOrNone;
    -- E3: key read data
    key_read: array [Way] of KeyWord;
    -- E4: way select and context read
    exchange_way: WayOrNone;
    context_read: Context;
    -- E5: command read data
    command_read: array [Way] of CommandEntry;
    -- E6: second cache lookup
    lookup_hit: boolean;
    lookup: Context;
    -- E7: result in the update register
    outcome: Outcome;
    bytes: Bytes;
    writes_context: boolean;
    new_context: Context;
    set_exchange: boolean;
    clear_exchange: boolean;
    command_way: WayOrNone;
    set_command: boolean;
    clear_command: WayOrNone;
  end;

  Reference: record
    valid: array [Way] of boolean;
    key: array [Way] of ExchangeKey;
    context: array [Way] of Context;
    command_valid: array [Way] of boolean;
    command: array [Way] of CommandEntry;
  end;

var
  -- flops
  exchange_valid: array [Way] of boolean;
  command_valid: array [Way] of boolean;
  cache: array [Word] of CacheWord;
  queue: array [0..QUEUE_WORDS-1] of QueueWord;
  stage: array [2..7] of Stage;
  next_generation: Generation;
  budget: Budget;

  -- macros
  key_ram: array [Way] of KeyWord;
  context_ram: array [Way] of Context;
  command_ram: array [Way] of CommandEntry;

  -- sequential rules in acceptance order, applied at E7
  reference: Reference;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.busy := false;
end;

procedure clear_cache_word(n: Word);
begin
  undefine cache[n];
  cache[n].used := false;
end;

function cached(w: Way): WordOrNone;
begin
  for n: Word do
    if cache[n].used & cache[n].way = w then
      return n;
    end;
  end;
  return CACHE_WORDS;
end;

function words_available(): 0..CACHE_WORDS;
var
  n: 0..CACHE_WORDS;
begin
  n := 0;
  for m: Word do
    if !cache[m].used | !cache[m].dirty then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_free(): 0..QUEUE_WORDS;
var
  n: 0..QUEUE_WORDS;
begin
  n := 0;
  for q: 0..QUEUE_WORDS-1 do
    if !queue[q].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- newest command entry: write queue over the macro
function command_newest(c: Way): CommandEntry;
begin
  for q: 0..QUEUE_WORDS-1 do
    if queue[q].used & queue[q].way = c then
      return queue[q].entry;
    end;
  end;
  return command_ram[c];
end;

function command_held(c: Way): boolean;
var
  entry: CommandEntry;
begin
  entry := command_newest(c);
  return entry = reference.command[c];
end;

-- exchange way held by an older descriptor in stages first..7
function exchange_claimed(w: Way; first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy & stage[s].kind = CMD & stage[s].exchange_claim = w then
      return true;
    end;
  end;
  return false;
end;

function command_claimed(w: Way; first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy & stage[s].kind = CMD & stage[s].command_claim = w then
      return true;
    end;
  end;
  return false;
end;

-- the hold rule: an older descriptor in flight may free a way
function may_free_exchange(first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy then
      if stage[s].kind = RSP | stage[s].kind = AGE then
        return true;
      end;
      if stage[s].kind = CMD & s < 7 & stage[s].exchange_claim != 2 then
        return true;
      end;
    end;
  end;
  return false;
end;

function may_free_command(first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy & stage[s].kind != DATA then
      return true;
    end;
  end;
  return false;
end;

-- E2 to E3: admission checks and reservations for the descriptor in stage 2
function hold_input(): boolean;
var
  exchange_free: boolean;
  command_free: boolean;
  need_words: 0..6;
  need_queue: 0..6;
begin
  if !stage[2].busy then
    return false;
  end;

  need_words := 0;
  need_queue := 0;
  for s := 2 to 6 do
    if stage[s].busy & (stage[s].kind = CMD | stage[s].kind = DATA) then
      need_words := need_words + 1;
    end;
    if s > 2 & stage[s].busy & stage[s].kind = CMD & stage[s].command_claim = 2 then
      need_queue := need_queue + 1;
    end;
  end;
  if words_available() < need_words then
    return true;
  end;

  if stage[2].kind != CMD then
    return false;
  end;

  exchange_free := exists w: Way do !exchange_valid[w] & !exchange_claimed(w, 3) endexists;
  command_free := exists w: Way do !command_valid[w] & !command_claimed(w, 3) endexists;
  if !exchange_free & may_free_exchange(3) then
    return true;
  end;
  if !command_free & may_free_command(3) then
    return true;
  end;
  if !command_free & queue_free() < need_queue + 1 then
    return true;
  end;
  return false;
end;

procedure reserve(var s: Stage);
begin
  s.exchange_claim := 2;
  s.command_claim := 2;
  if s.kind = CMD then
    for w: Way do
      if s.exchange_claim = 2 & !exchange_valid[w] & !exchange_claimed(w, 3) then
        s.exchange_claim := w;
      end;
      if s.command_claim = 2 & !command_valid[w] & !command_claimed(w, 3) then
        s.command_claim := w;
      end;
    end;
  end;
end;

-- effective validity at E7: valid map, then the update register
function exchange_valid_e7(w: Way): boolean;
begin
  if stage[7].busy then
    if stage[7].set_exchange & stage[7].exchange_way = w then
      return true;
    end;
    if stage[7].clear_exchange & stage[7].exchange_way = w then
      return false;
    end;
  end;
  return exchange_valid[w];
end;

function command_valid_e7(c: Way): boolean;
begin
  if stage[7].busy then
    if stage[7].set_command & stage[7].command_way = c then
      return true;
    end;
    if stage[7].clear_command = c then
      return false;
    end;
  end;
  return command_valid[c];
end;

-- newest command entry seen at E7: takeover in the update register, else E5 read
function command_e7(var s: Stage; c: Way): CommandEntry;
begin
  if stage[7].busy & stage[7].kind = CMD & stage[7].set_command & stage[7].command_way = c then
    return command_newest(c);
  end;
  return s.command_read[c];
end;

-- sequential rules for one descriptor; returns the outcome and checks the
-- ways the pipeline chose
procedure reference_step(var s: Stage);
var
  xm: WayOrNone;
  cm: WayOrNone;
  xfree: boolean;
  cfree: boolean;
  w: Way;
  c: Way;
  expected: Outcome;
  paired: boolean;
begin
  if s.kind = CMD then
    xm := 2;
    cm := 2;
    for v: Way do
      if reference.valid[v] & reference.key[v] = s.exchange_key then
        xm := v;
      end;
      if reference.command_valid[v] & reference.command[v].key = s.command_key then
        cm := v;
      end;
    end;
    xfree := exists v: Way do !reference.valid[v] endexists;
    cfree := exists v: Way do !reference.command_valid[v] endexists;
    if (xm = 2 & !xfree) | (cm = 2 & !cfree) then
      expected := OVERFLOW;
    elsif xm != 2 | cm != 2 then
      expected := CONFLICT;
    else
      expected := NEW;
    end;
    if s.outcome != expected then
      error "command outcome differs from the sequential rules";
    end;
    if expected != OVERFLOW then
      w := s.exchange_way;
      c := s.command_way;
      if xm != 2 & w != xm then
        error "command did not take over the matching exchange way";
      end;
      if xm = 2 & reference.valid[w] then
        error "command allocated a valid exchange way";
      end;
      if cfree & reference.command_valid[c] then
        error "command allocated a valid command way";
      end;
      if !cfree & c != cm then
        error "command did not take over the matching command way";
      end;
      if cm != 2 & cm != c then
        reference.command_valid[cm] := false;
        undefine reference.command[cm];
      end;
      reference.valid[w] := true;
      reference.key[w] := s.exchange_key;
      reference.context[w] := s.new_context;
      if s.new_context.bytes != 0 | s.new_context.command_way != c
         | s.new_context.generation != s.generation then
        error "new context differs from the sequential rules";
      end;
      reference.command_valid[c] := true;
      reference.command[c].junk := false;
      reference.command[c].key := s.command_key;
      reference.command[c].exchange_way := w;
      reference.command[c].generation := s.generation;
    end;
    return;
  end;

  if s.kind = AGE then
    xm := 2;
    if reference.valid[s.age_way] then
      xm := s.age_way;
    end;
  else
    xm := 2;
    for v: Way do
      if reference.valid[v] & reference.key[v] = s.exchange_key then
        xm := v;
      end;
    end;
  end;
  if xm = 2 then
    if s.kind = AGE then
      expected := IDLE_SLOT;
    else
      expected := MISS;
    end;
    if s.outcome != expected then
      error "IU outcome differs from the sequential rules (miss)";
    end;
    return;
  end;

  c := reference.context[xm].command_way;
  paired := reference.command_valid[c]
            & reference.command[c].exchange_way = xm
            & reference.command[c].generation = reference.context[xm].generation;
  if s.kind = AGE then
    expected := LOST;
  elsif !paired then
    expected := STALE;
  elsif s.kind = DATA then
    expected := UPDATED;
  else
    expected := COMPLETED;
  end;
  if s.outcome != expected then
    error "IU outcome differs from the sequential rules";
  end;
  if s.exchange_way != xm then
    error "IU found its exchange in the wrong way";
  end;
  if expected = UPDATED then
    reference.context[xm].bytes := (reference.context[xm].bytes + 1) % BYTE_MODULUS;
    if s.new_context != reference.context[xm] then
      error "updated context differs from the sequential rules";
    end;
  end;
  if expected = COMPLETED | expected = LOST then
    if s.bytes != reference.context[xm].bytes then
      error "record with a wrong byte count";
    end;
    if paired then
      reference.command_valid[c] := false;
      undefine reference.command[c];
    end;
    reference.valid[xm] := false;
    undefine reference.key[xm];
    undefine reference.context[xm];
  end;
end;

-- E6 to E7: decide the outcome with the results of older descriptors
procedure update(var s: Stage);
var
  w: WayOrNone;
  base: Context;
  entry: CommandEntry;
  exchange_match: boolean;
  command_match: WayOrNone;
  paired: boolean;
begin
  s.writes_context := false;
  s.set_exchange := false;
  s.clear_exchange := false;
  s.set_command := false;
  s.clear_command := 2;

  if s.kind = CMD then
    w := s.exchange_way;
    if w = 2 then
      s.outcome := OVERFLOW;
      s.exchange_claim := 2;
      s.command_claim := 2;
      s.command_way := 2;
      return;
    end;
    exchange_match := false;
    if !isundefined(s.key_read[w].junk) then
      exchange_match := !s.key_read[w].junk & s.key_read[w].key = s.exchange_key
                        & exchange_valid_e7(w);
    end;
    command_match := 2;
    for c: Way do
      if c != s.command_claim & command_valid_e7(c) then
        entry := command_e7(s, c);
        if !entry.junk & entry.key = s.command_key then
          command_match := c;
        end;
      end;
    end;
    if s.command_claim = 2 & command_match = 2 then
      s.outcome := OVERFLOW;
      s.exchange_claim := 2;
      s.exchange_way := 2;
      s.command_way := 2;
      return;
    end;
    if exchange_match | command_match != 2 then
      s.outcome := CONFLICT;
    else
      s.outcome := NEW;
    end;
    if s.command_claim != 2 then
      s.command_way := s.command_claim;
      s.set_command := true;
      if command_match != 2 then
        s.clear_command := command_match;
      end;
    else
      -- takeover of the matching command way through the write queue
      s.command_way := command_match;
      s.set_command := true;
      for q: 0..QUEUE_WORDS-1 do
        if queue[q].used & queue[q].way = command_match then
          error "second takeover of one command way while the first is queued";
        end;
      end;
      for q: 0..QUEUE_WORDS-1 do
        if !queue[q].used & s.command_claim = 2 then
          queue[q].used := true;
          queue[q].way := command_match;
          queue[q].entry.junk := false;
          queue[q].entry.key := s.command_key;
          queue[q].entry.exchange_way := w;
          queue[q].entry.generation := s.generation;
          s.command_claim := command_match;
        end;
      end;
      if s.command_claim = 2 then
        error "command write queue full at a takeover";
      end;
      s.command_claim := 2;
    end;
    s.exchange_way := w;
    s.set_exchange := true;
    s.writes_context := true;
    s.new_context.junk := false;
    s.new_context.bytes := 0;
    s.new_context.command_way := s.command_way;
    s.new_context.generation := s.generation;
    return;
  end;

  -- IUs and the aging slot
  w := s.exchange_way;
  if w != 2 then
    if !exchange_valid_e7(w) then
      w := 2;
    end;
  end;
  if w = 2 then
    if s.kind = AGE then
      s.outcome := IDLE_SLOT;
    else
      s.outcome := MISS;
    end;
    s.exchange_way := 2;
    return;
  end;

  -- base context: distance 1, then the second lookup, then the E4 read
  if stage[7].busy & stage[7].writes_context & stage[7].exchange_way = w then
    base := stage[7].new_context;
  elsif s.lookup_hit then
    base := s.lookup;
  else
    base := s.context_read;
  end;
  if base.junk then
    error "update took its base from a context that was never written";
  end;

  entry := command_e7(s, base.command_way);
  paired := command_valid_e7(base.command_way)
            & !entry.junk
            & entry.exchange_way = w
            & entry.generation = base.generation;

  if s.kind = AGE then
    s.outcome := LOST;
  elsif !paired then
    s.outcome := STALE;
    return;
  elsif s.kind = DATA then
    s.outcome := UPDATED;
  else
    s.outcome := COMPLETED;
  end;

  if s.outcome = UPDATED then
    s.writes_context := true;
    s.new_context := base;
    s.new_context.bytes := (base.bytes + 1) % BYTE_MODULUS;
  else
    s.bytes := base.bytes;
    s.clear_exchange := true;
    if paired then
      s.clear_command := base.command_way;
    end;
  end;
end;

procedure cache_write(w: Way; value: Context);
var
  n: WordOrNone;
begin
  n := cached(w);
  if n = CACHE_WORDS then
    for m: Word do
      if n = CACHE_WORDS & !cache[m].used then
        n := m;
      end;
    end;
  end;
  if n = CACHE_WORDS then
    for m: Word do
      if n = CACHE_WORDS & !cache[m].dirty then
        n := m;
      end;
    end;
  end;
  if n = CACHE_WORDS then
    error "no clean context word for an update";
  end;
  cache[n].used := true;
  cache[n].way := w;
  cache[n].dirty := true;
  cache[n].context := value;
end;

procedure clock(input_valid: boolean; input: Stage);
var
  snapshot: array [Word] of CacheWord;
  held: boolean;
  n: WordOrNone;
  read_port: array [Way] of boolean;
  command_port: array [Way] of boolean;
  s: Stage;
  s3: Stage;
  s4: Stage;
  s5: Stage;
  s6: Stage;
  s7: Stage;
begin
  snapshot := cache;
  held := hold_input();

  -- E3: key ways; a command writes its key into its claim and reads the other
  clear_stage(s3);
  if stage[2].busy & !held then
    s := stage[2];
    reserve(s);
    if s.kind != AGE then
      for w: Way do
        if s.kind = CMD & s.exchange_claim = w then
          key_ram[w].junk := false;
          key_ram[w].key := s.exchange_key;
          undefine s.key_read[w];
        else
          s.key_read[w] := key_ram[w];
        end;
      end;
    end;
    s3 := s;
  end;

  -- E4: key compare, way select, context read
  for w: Way do
    read_port[w] := false;
  end;
  clear_stage(s4);
  if stage[3].busy then
    s := stage[3];
    if s.kind = AGE then
      s.exchange_way := s.age_way;
    else
      s.exchange_way := 2;
      for w: Way do
        if !isundefined(s.key_read[w].junk) then
          if !s.key_read[w].junk & s.key_read[w].key = s.exchange_key
             & (exchange_valid[w] | exchange_claimed(w, 4)) then
            s.exchange_way := w;
          end;
        end;
      end;
    end;
    if s.kind = CMD then
      if s.exchange_way = 2 then
        s.exchange_way := s.exchange_claim;
      else
        -- reuse: the claim moves to the matching way
        s.exchange_claim := s.exchange_way;
      end;
      if s.exchange_way = 2 then
        s.command_claim := 2;
      end;
    elsif s.exchange_way != 2 then
      n := CACHE_WORDS;
      for m: Word do
        if snapshot[m].used & snapshot[m].way = s.exchange_way then
          n := m;
        end;
      end;
      if n != CACHE_WORDS then
        s.context_read := snapshot[n].context;
      else
        s.context_read := context_ram[s.exchange_way];
        read_port[s.exchange_way] := true;
      end;
    end;
    s4 := s;
  end;

  -- E7: update register; the command write queue takes a takeover here
  clear_stage(s7);
  if stage[6].busy then
    s := stage[6];
    update(s);
    reference_step(s);
    s7 := s;
  end;

  -- E8: retire
  if stage[7].busy then
    s := stage[7];
    if s.set_exchange then
      exchange_valid[s.exchange_way] := true;
    end;
    if s.clear_exchange then
      exchange_valid[s.exchange_way] := false;
      n := cached(s.exchange_way);
      if n != CACHE_WORDS then
        clear_cache_word(n);
      end;
    end;
    if s.set_command then
      command_valid[s.command_way] := true;
    end;
    if s.clear_command != 2 then
      command_valid[s.clear_command] := false;
    end;
  end;

  -- E7: context cache
  if s7.busy then
    if s7.writes_context then
      cache_write(s7.exchange_way, s7.new_context);
    end;
  end;

  -- E6: second cache lookup
  clear_stage(s6);
  if stage[5].busy then
    s := stage[5];
    s.lookup_hit := false;
    if s.kind != CMD & s.exchange_way != 2 then
      for m: Word do
        if snapshot[m].used & snapshot[m].way = s.exchange_way then
          s.lookup_hit := true;
          s.lookup := snapshot[m].context;
        end;
      end;
    end;
    s6 := s;
  end;

  -- E5: command ways, with the write queue bypassed into the read
  for c: Way do
    command_port[c] := false;
  end;
  clear_stage(s5);
  if stage[4].busy then
    s := stage[4];
    if !(s.kind = CMD & s.exchange_way = 2) then
      for c: Way do
        command_port[c] := true;
        if s.kind = CMD & s.command_claim = c then
          command_ram[c].junk := false;
          command_ram[c].key := s.command_key;
          command_ram[c].exchange_way := s.exchange_way;
          command_ram[c].generation := s.generation;
          undefine s.command_read[c];
        else
          s.command_read[c] := command_newest(c);
        end;
      end;
    end;
    s5 := s;
  end;
  for q: 0..QUEUE_WORDS-1 do
    if queue[q].used then
      if !command_port[queue[q].way] then
        command_ram[queue[q].way] := queue[q].entry;
        undefine queue[q];
        queue[q].used := false;
      end;
    end;
  end;

  -- E4: write-back of dirty words on idle context ways
  for m: Word do
    if snapshot[m].used & snapshot[m].dirty & !read_port[snapshot[m].way] then
      if cache[m].used & cache[m].way = snapshot[m].way then
        context_ram[snapshot[m].way] := snapshot[m].context;
        if cache[m].context = snapshot[m].context then
          cache[m].dirty := false;
        end;
      end;
    end;
  end;

  stage[3] := s3;
  stage[4] := s4;
  stage[5] := s5;
  stage[6] := s6;
  stage[7] := s7;

  -- E2: input register
  if !held then
    clear_stage(stage[2]);
    if input_valid then
      stage[2] := input;
      budget := budget - 1;
    end;
  end;
end;

startstate
begin
  for w: Way do
    exchange_valid[w] := false;
    command_valid[w] := false;
    key_ram[w].junk := true;
    undefine key_ram[w].key;
    context_ram[w].junk := true;
    context_ram[w].bytes := 0;
    context_ram[w].command_way := 0;
    context_ram[w].generation := 0;
    command_ram[w].junk := true;
    undefine command_ram[w].key;
    command_ram[w].exchange_way := 0;
    command_ram[w].generation := 0;
    reference.valid[w] := false;
    undefine reference.key[w];
    undefine reference.context[w];
    reference.command_valid[w] := false;
    undefine reference.command[w];
  end;
  for n: Word do
    clear_cache_word(n);
  end;
  for q: 0..QUEUE_WORDS-1 do
    undefine queue[q];
    queue[q].used := false;
  end;
  for s := 2 to 7 do
    clear_stage(stage[s]);
  end;
  next_generation := 0;
  budget := DESCRIPTORS;
end;

rule "idle cycle"
  true
==>
var
  none: Stage;
begin
  clear_stage(none);
  clock(false, none);
end;

ruleset x: ExchangeKey; k: CommandKey do
  rule "command"
    budget > 0
  ==>
  var
    d: Stage;
  begin
    clear_stage(d);
    d.busy := true;
    d.kind := CMD;
    d.exchange_key := x;
    d.command_key := k;
    d.generation := next_generation;
    if stage[2].busy & hold_input() then
      undefine d;
      d.busy := false;
      clock(false, d);
    else
      next_generation := 1 - next_generation;
      clock(true, d);
    end;
  end;
end;

ruleset x: ExchangeKey; kind: Kind do
  rule "IU"
    budget > 0 & (kind = DATA | kind = RSP)
  ==>
  var
    d: Stage;
  begin
    clear_stage(d);
    d.busy := true;
    d.kind := kind;
    d.exchange_key := x;
    if stage[2].busy & hold_input() then
      clear_stage(d);
      clock(false, d);
    else
      clock(true, d);
    end;
  end;
end;

ruleset w: Way do
  rule "aging slot"
    budget > 0
  ==>
  var
    d: Stage;
  begin
    clear_stage(d);
    d.busy := true;
    d.kind := AGE;
    d.age_way := w;
    if stage[2].busy & hold_input() then
      clear_stage(d);
      clock(false, d);
    else
      clock(true, d);
    end;
  end;
end;

-- the newest context of every valid exchange is in the cache or the macro
invariant "newest context of a valid exchange is held"
  forall w: Way do
    reference.valid[w]
    -> (!key_ram[w].junk & key_ram[w].key = reference.key[w]
        & (cached(w) != CACHE_WORDS
           -> cache[cached(w)].context = reference.context[w])
        & (cached(w) = CACHE_WORDS
           -> context_ram[w] = reference.context[w]))
  endforall;

invariant "newest command entry is held"
  forall c: Way do
    reference.command_valid[c] -> command_held(c)
  endforall;

invariant "valid maps follow the sequential rules"
  forall w: Way do
    (stage[7].busy
     & ((stage[7].set_exchange | stage[7].clear_exchange) & stage[7].exchange_way = w))
    | exchange_valid[w] = reference.valid[w]
  endforall
  & forall c: Way do
    (stage[7].busy
     & ((stage[7].set_command & stage[7].command_way = c) | stage[7].clear_command = c))
    | command_valid[c] = reference.command_valid[c]
  endforall;

invariant "dirty words belong to valid exchanges"
  forall n: Word do
    (cache[n].used & cache[n].dirty)
    -> (exchange_valid[cache[n].way]
        | (stage[7].busy & stage[7].exchange_way = cache[n].way))
  endforall;

liveness "the pipeline drains"
  !exists s: 2..7 do stage[s].busy endexists;
