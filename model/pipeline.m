-- Lookup pipeline of one exchange set and one command set, cycle by cycle,
-- from the input register (E2) to retire (E8), checked against the
-- sequential rules applied in acceptance order. A run may start with one or
-- two command entries whose exchanges lie in other exchange sets and are
-- never looked up again.

const
  DESCRIPTORS: 5;
  CACHE_WORDS: 2;
  QUEUE_WORDS: 2;
  CLEANUP_ENTRIES: 2;
  BYTE_MODULUS: 2;
  GENERATIONS: 2;
  -- a late command counts the old command entry of the exchange it replaces
  -- as free (release 1.1)
  OWN_ENTRY_FREE: true;
  -- when the stage ahead has just written that entry, the command skips the
  -- stage-ahead correction of its command valid bits and of the push compare
  OWN_AHEAD: true;
  -- and also clears that entry's way from the registered valid bits, which
  -- still hold it when the stage ahead took the way over in place (release 1.5)
  AHEAD_FREE: true;

type
  ExchangeKey: scalarset(3);
  CommandKey: scalarset(3);
  Way: 0..1;
  WayOrNone: 0..2;
  Word: 0..CACHE_WORDS-1;
  WordOrNone: 0..CACHE_WORDS;
  Bytes: 0..BYTE_MODULUS-1;
  Generation: 0..GENERATIONS-1;
  Budget: 0..DESCRIPTORS;
  QueueIndex: 0..QUEUE_WORDS-1;
  CleanupIndex: 0..CLEANUP_ENTRIES-1;
  CleanupCount: 0..CLEANUP_ENTRIES;
  Kind: enum { CMD, DATA, RSP, AGE, CLEAN };
  Outcome: enum { OVERFLOW, NEW, CONFLICT, UPDATED, COMPLETED, LOST, MISS, STALE, IDLE_SLOT, FREED };

  Context: record
    junk: boolean;
    bytes: Bytes;
    command_way: Way;
    generation: Generation;
  end;

  CommandEntry: record
    junk: boolean;
    key: CommandKey;
    -- the exchange lies in another exchange set, so no pointer compare holds
    other_set: boolean;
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

  CleanupEntry: record
    used: boolean;
    live: boolean;
    carried: boolean;
    command_way: Way;
    exchange_way: Way;
    generation: Generation;
    -- not stored by the block: whether the sequential rules removed the
    -- command entry, and the key it held
    removed: boolean;
    key: CommandKey;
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
    late: boolean;
    -- E3: key read data, or the entry of a cleanup slot
    key_read: array [Way] of KeyWord;
    cleanup: CleanupEntry;
    -- E4: way select and context read
    exchange_way: WayOrNone;
    reuse: boolean;
    context_read: Context;
    -- E5: command read data
    command_read: array [Way] of CommandEntry;
    -- E6: second cache lookup, hiding compare
    lookup_hit: boolean;
    lookup: Context;
    hidden: array [Way] of boolean;
    -- E7: result in the update register
    outcome: Outcome;
    bytes: Bytes;
    writes_context: boolean;
    new_context: Context;
    set_exchange: boolean;
    clear_exchange: boolean;
    command_way: WayOrNone;
    command_hit: WayOrNone;
    set_command: boolean;
    clear_command: WayOrNone;
    push: boolean;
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
  queue: array [QueueIndex] of QueueWord;
  cleanup: array [CleanupIndex] of CleanupEntry;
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
  for q: QueueIndex do
    if !queue[q].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- newest command entry: the youngest queued word for the way, else the macro
function command_newest(c: Way): CommandEntry;
var
  entry: CommandEntry;
begin
  entry := command_ram[c];
  for q: QueueIndex do
    if queue[q].used & queue[q].way = c then
      entry := queue[q].entry;
    end;
  end;
  return entry;
end;

-- the queue is kept packed from word 0, oldest first
procedure queue_remove(q: QueueIndex);
begin
  for r: QueueIndex do
    if r >= q & r < QUEUE_WORDS - 1 then
      queue[r] := queue[r + 1];
    end;
  end;
  undefine queue[QUEUE_WORDS - 1];
  queue[QUEUE_WORDS - 1].used := false;
end;

function cleanup_used(): CleanupCount;
var
  n: CleanupCount;
begin
  n := 0;
  for q: CleanupIndex do
    if cleanup[q].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_cleanup(q: CleanupIndex);
begin
  undefine cleanup[q];
  cleanup[q].used := false;
end;

-- entry of the n-th cleanup slot in flight, counted from the oldest;
-- slots carry entries in queue order
function carried_entry(n: 0..1): CleanupCount;
var
  seen: 0..2;
begin
  seen := 0;
  for q: CleanupIndex do
    if cleanup[q].used & cleanup[q].carried then
      if seen = n then
        return q;
      end;
      seen := seen + 1;
    end;
  end;
  return CLEANUP_ENTRIES;
end;

function carried_count(): CleanupCount;
var
  n: CleanupCount;
begin
  n := 0;
  for q: CleanupIndex do
    if cleanup[q].used & cleanup[q].carried then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_in_flight(): 0..5;
var
  n: 0..5;
begin
  n := 0;
  for s := 3 to 7 do
    if stage[s].busy & stage[s].kind = CLEAN then
      n := n + 1;
    end;
  end;
  return n;
end;

-- newest word of a queued entry's command way is the one it removed
function points_back(q: CleanupIndex): boolean;
var
  word: CommandEntry;
begin
  word := command_newest(cleanup[q].command_way);
  return !word.junk & word.key = cleanup[q].key & !word.other_set
         & word.exchange_way = cleanup[q].exchange_way
         & word.generation = cleanup[q].generation;
end;

-- command change of the retiring stage
function retire_changes(c: Way): boolean;
begin
  return stage[7].busy
         & ((stage[7].set_command & stage[7].command_way = c) | stage[7].clear_command = c);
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

-- a command that decides late holds both command ways until E7
function command_claimed(w: Way; first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy & stage[s].kind = CMD
       & (stage[s].command_claim = w | (stage[s].late & s < 7)) then
      return true;
    end;
  end;
  return false;
end;

-- the hold rule: an older descriptor in flight may free a way; a command in
-- E3 has not compared its key yet, and a late command that is not tracked
-- removes the exchange of its key
function may_free_exchange(first: 2..7): boolean;
begin
  for s := first to 7 do
    if stage[s].busy then
      if stage[s].kind = RSP | stage[s].kind = AGE then
        return true;
      end;
      if stage[s].kind = CMD & (s = 3 | (s < 7 & stage[s].exchange_claim != 2) | stage[s].late) then
        return true;
      end;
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
  commands: 0..6;
begin
  if !stage[2].busy then
    return false;
  end;

  need_words := 0;
  need_queue := 0;
  commands := 0;
  for s := 2 to 6 do
    if stage[s].busy & (stage[s].kind = CMD | stage[s].kind = DATA) then
      need_words := need_words + 1;
    end;
    if s > 2 & stage[s].busy & stage[s].kind = CMD & stage[s].command_claim = 2 then
      need_queue := need_queue + 1;
    end;
    if s > 2 & stage[s].busy & stage[s].kind = CMD then
      commands := commands + 1;
    end;
  end;
  if words_available() < need_words then
    return true;
  end;

  if stage[2].kind != CMD then
    return false;
  end;

  -- room in the cleanup queue for every command in flight, dead entries included
  if cleanup_used() + commands >= CLEANUP_ENTRIES then
    return true;
  end;

  exchange_free := exists w: Way do !exchange_valid[w] & !exchange_claimed(w, 3) endexists;
  command_free := exists w: Way do !command_valid[w] & !command_claimed(w, 3) endexists;
  if !exchange_free & may_free_exchange(3) then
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
  s.late := false;
  if s.kind = CMD then
    for w: Way do
      if s.exchange_claim = 2 & !exchange_valid[w] & !exchange_claimed(w, 3) then
        s.exchange_claim := w;
      end;
      if s.command_claim = 2 & !command_valid[w] & !command_claimed(w, 3) then
        s.command_claim := w;
      end;
    end;
    s.late := s.command_claim = 2;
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

-- a command also clears the ways that its hiding compare matched, and the
-- way of its own old entry, before the correction for the update register
function command_visible_e7(var s: Stage; c: Way; own: WayOrNone; ahead: boolean): boolean;
begin
  if stage[7].busy & !ahead then
    if stage[7].set_command & stage[7].command_way = c then
      return true;
    end;
    if stage[7].clear_command = c then
      return false;
    end;
  end;
  return command_valid[c] & !s.hidden[c] & own != c;
end;

-- own old entry of the exchange that a late command replaces, from registers
-- only: the old context from the base select, paired when the update register
-- wrote it or when the E5 read points back at it
function own_entry(var s: Stage; w: Way): WayOrNone;
var
  old: Way;
  paired: boolean;
  early: Context;
  word: CommandEntry;
begin
  if !OWN_ENTRY_FREE | s.command_claim != 2 then
    return 2;
  end;

  if stage[7].busy & stage[7].writes_context & stage[7].exchange_way = w then
    old := stage[7].new_context.command_way;
    paired := true;
  else
    if s.lookup_hit then
      early := s.lookup;
    else
      early := s.context_read;
    end;
    old := early.command_way;
    word := s.command_read[old];
    paired := !word.junk & !word.other_set & word.exchange_way = w
              & word.generation = early.generation;
  end;

  -- the stage ahead's change is left out, so its correction cannot undo the mask
  word := s.command_read[old];
  if !paired | retire_changes(old) | (!word.junk & word.key = s.command_key) then
    return 2;
  end;
  return old;
end;

-- newest command entry seen at E7: takeover in the update register, else E5 read
function command_e7(var s: Stage; c: Way; ahead: boolean): CommandEntry;
begin
  if !ahead & stage[7].busy & stage[7].kind = CMD & stage[7].set_command & stage[7].command_way = c then
    return command_newest(c);
  end;
  return s.command_read[c];
end;

-- old entry that the stage ahead has just written, without the command's key.
-- The block flips the command address in the stage-ahead compare, so neither
-- that stage's set bit nor its queued word reaches the command.
function own_ahead(var s: Stage; w: Way): boolean;
var
  old: Way;
  word: CommandEntry;
begin
  if !OWN_ENTRY_FREE | !OWN_AHEAD | s.command_claim != 2 then
    return false;
  end;
  if !(stage[7].busy & stage[7].writes_context & stage[7].exchange_way = w) then
    return false;
  end;
  old := stage[7].new_context.command_way;
  word := command_e7(s, old, false);
  return retire_changes(old) & !(!word.junk & word.key = s.command_key);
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
  old: Way;
  expected: Outcome;
  paired: boolean;
  own: boolean;
  word: CommandEntry;
begin
  if s.kind = CLEAN then
    if s.outcome = FREED then
      c := s.cleanup.command_way;
      word := command_newest(c);
      if reference.command_valid[c] then
        error "cleanup slot freed a command entry that the sequential rules keep";
      end;
      if !s.cleanup.removed | word.junk | word.other_set | word.key != s.cleanup.key
         | word.exchange_way != s.cleanup.exchange_way
         | word.generation != s.cleanup.generation then
        error "cleanup slot freed an entry that does not point back at the removed exchange";
      end;
    end;
    return;
  end;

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

    -- old command entry of the matched exchange while their pairing holds
    paired := false;
    if xm != 2 then
      old := reference.context[xm].command_way;
      paired := reference.command_valid[old] & !reference.command[old].other_set
                & reference.command[old].exchange_way = xm
                & reference.command[old].generation = reference.context[xm].generation;
    end;

    -- release 1.1: that entry is a free way unless it holds the command's key
    own := false;
    if paired then
      own := OWN_ENTRY_FREE & cm != old;
      if !cfree & cm = 2 & s.outcome = OVERFLOW & own_ahead(s, xm) & command_valid[old] then
        error "command one place behind a takeover in place, on its new exchange key, overflowed";
      end;
      if !cfree & cm = 2 & s.outcome = OVERFLOW then
        error "command overflowed on the old command entry of the exchange it replaces";
      end;
    end;

    if (xm = 2 & !xfree) | (cm = 2 & !cfree & !own) then
      expected := OVERFLOW;
    elsif xm != 2 | cm != 2 then
      expected := CONFLICT;
    else
      expected := NEW;
    end;

    -- removed command entries
    for v: Way do
      if s.hidden[v] & command_valid[v] & !retire_changes(v) & reference.command_valid[v] then
        error "command hid a command entry that the sequential rules keep";
      end;
    end;
    if s.command_hit != 2 & cm = 2 then
      error "command saw a conflict on a removed command entry";
    end;
    if s.outcome = OVERFLOW & expected != OVERFLOW
       & exists v: Way do command_valid[v] & !reference.command_valid[v] endexists then
      error "command overflowed on a removed command entry";
    end;

    if s.outcome != expected then
      error "command outcome differs from the sequential rules";
    end;
    if expected = CONFLICT & (s.command_hit = 2) != (cm = 2) then
      error "conflict record with a command-table bit that differs from the sequential rules";
    end;

    -- the replaced or removed exchange takes its command entry while paired
    if xm != 2 then
      if !s.push | s.cleanup.command_way != old | s.cleanup.exchange_way != xm
         | s.cleanup.generation != reference.context[xm].generation then
        error "cleanup entry differs from the replaced exchange";
      end;
      s.cleanup.removed := paired;
      if paired then
        s.cleanup.key := reference.command[old].key;
      end;
    elsif s.push then
      error "cleanup entry pushed without a replaced exchange";
    end;

    if expected = OVERFLOW then
      if xm != 2 then
        if !s.clear_exchange | s.exchange_way != xm then
          error "untracked command kept the exchange of its key";
        end;
        reference.valid[xm] := false;
        undefine reference.key[xm];
        undefine reference.context[xm];
      end;
      if paired then
        reference.command_valid[old] := false;
        undefine reference.command[old];
      end;
      return;
    end;

    w := s.exchange_way;
    c := s.command_way;
    if xm != 2 & w != xm then
      error "command did not take over the matching exchange way";
    end;
    if xm = 2 & reference.valid[w] then
      error "command allocated a valid exchange way";
    end;
    -- a command that finds a hidden way free but also matches takes over its match
    if cfree & reference.command_valid[c] & c != cm & !(own & c = old) then
      error "command allocated a valid command way";
    end;
    if !cfree & cm != 2 & c != cm then
      error "command did not take over the matching command way";
    end;
    if !cfree & cm = 2 & c != old then
      error "command did not take the old command entry of the exchange it replaces";
    end;
    if paired then
      reference.command_valid[old] := false;
      undefine reference.command[old];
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
    reference.command[c].other_set := false;
    reference.command[c].exchange_way := w;
    reference.command[c].generation := s.generation;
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
  paired := reference.command_valid[c] & !reference.command[c].other_set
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

-- base context: distance 1, then the second lookup, then the E4 read
function context_base(var s: Stage; w: Way): Context;
begin
  if stage[7].busy & stage[7].writes_context & stage[7].exchange_way = w then
    return stage[7].new_context;
  end;
  if s.lookup_hit then
    return s.lookup;
  end;
  return s.context_read;
end;

-- E6 to E7: decide the outcome with the results of older descriptors
procedure update(var s: Stage);
var
  w: WayOrNone;
  base: Context;
  entry: CommandEntry;
  exchange_match: boolean;
  command_match: WayOrNone;
  free: WayOrNone;
  paired: boolean;
  pushed: boolean;
  q: CleanupCount;
  own: WayOrNone;
  ahead: boolean;
begin
  s.writes_context := false;
  s.set_exchange := false;
  s.clear_exchange := false;
  s.set_command := false;
  s.clear_command := 2;
  s.command_hit := 2;
  s.push := false;

  -- cleanup slot: free the entry while it still points back and nothing
  -- has changed it since the push
  if s.kind = CLEAN then
    s.outcome := IDLE_SLOT;
    if stage[7].busy & stage[7].kind = CLEAN then
      q := carried_entry(1);
    else
      q := carried_entry(0);
    end;
    if q = CLEANUP_ENTRIES then
      error "cleanup slot without its queue entry";
    end;
    if cleanup[q].command_way != s.cleanup.command_way
       | cleanup[q].exchange_way != s.cleanup.exchange_way
       | cleanup[q].generation != s.cleanup.generation then
      error "cleanup slot reached E7 with another queue entry";
    end;
    entry := command_e7(s, s.cleanup.command_way, false);
    if cleanup[q].live & command_valid_e7(s.cleanup.command_way)
       & !retire_changes(s.cleanup.command_way) & !entry.other_set
       & entry.exchange_way = s.cleanup.exchange_way
       & entry.generation = s.cleanup.generation then
      s.outcome := FREED;
      s.clear_command := s.cleanup.command_way;
    end;
    return;
  end;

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

    -- old entry of the exchange it replaces or removes
    own := 2;
    ahead := false;
    if exchange_match then
      own := own_entry(s, w);
      ahead := own_ahead(s, w);
      -- the way written by the stage ahead is masked like the own entry
      if ahead & AHEAD_FREE then
        own := stage[7].new_context.command_way;
      end;
      base := context_base(s, w);
      if base.junk then
        error "command took the old context from a word that was never written";
      end;
      s.push := true;
      s.cleanup.used := true;
      s.cleanup.live := true;
      s.cleanup.carried := false;
      s.cleanup.command_way := base.command_way;
      s.cleanup.exchange_way := w;
      s.cleanup.generation := base.generation;
    end;

    command_match := 2;
    for c: Way do
      if c != s.command_claim & command_visible_e7(s, c, own, ahead) then
        entry := command_e7(s, c, ahead);
        if !entry.junk & entry.key = s.command_key then
          command_match := c;
        end;
      end;
    end;
    s.command_hit := command_match;
    free := 2;
    if s.command_claim = 2 & command_match = 2 then
      for c: Way do
        if free = 2 & !command_visible_e7(s, c, own, ahead) then
          free := c;
        end;
      end;
    end;
    if s.command_claim = 2 & command_match = 2 & free = 2 then
      s.outcome := OVERFLOW;
      s.exchange_claim := 2;
      s.command_way := 2;
      s.exchange_way := 2;
      if exchange_match then
        s.exchange_way := w;
        s.clear_exchange := true;
      end;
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
      -- takeover of the matching way, or a way freed since E3, through the write queue
      if command_match != 2 then
        s.command_way := command_match;
      else
        s.command_way := free;
      end;
      s.set_command := true;
      pushed := false;
      for q: QueueIndex do
        if !queue[q].used & !pushed then
          queue[q].used := true;
          queue[q].way := s.command_way;
          queue[q].entry.junk := false;
          queue[q].entry.key := s.command_key;
          queue[q].entry.other_set := false;
          queue[q].entry.exchange_way := w;
          queue[q].entry.generation := s.generation;
          pushed := true;
        end;
      end;
      if !pushed then
        error "command write queue full at a takeover";
      end;
      s.command_claim := s.command_way;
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

  base := context_base(s, w);
  if base.junk then
    error "update took its base from a context that was never written";
  end;

  entry := command_e7(s, base.command_way, false);
  paired := command_valid_e7(base.command_way)
            & !entry.junk & !entry.other_set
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

procedure clock(input_valid: boolean; input: Stage; slot: boolean);
var
  snapshot: array [Word] of CacheWord;
  before: array [CleanupIndex] of CleanupEntry;
  packed: array [CleanupIndex] of CleanupEntry;
  leaving: array [CleanupIndex] of boolean;
  held: boolean;
  n: WordOrNone;
  q: CleanupCount;
  read_port: array [Way] of boolean;
  command_port: array [Way] of boolean;
  word: CommandEntry;
  s: Stage;
  s3: Stage;
  s4: Stage;
  s5: Stage;
  s6: Stage;
  s7: Stage;
begin
  snapshot := cache;
  before := cleanup;
  held := slot | hold_input();
  for r: CleanupIndex do
    leaving[r] := false;
  end;

  -- E3: cleanup slot with the oldest live entry that no slot carries
  clear_stage(s3);
  if slot then
    q := CLEANUP_ENTRIES;
    for r: CleanupIndex do
      if q = CLEANUP_ENTRIES & before[r].used & before[r].live & !before[r].carried then
        q := r;
      end;
    end;
    cleanup[q].carried := true;
    s3.busy := true;
    s3.kind := CLEAN;
    s3.cleanup := cleanup[q];
  end;

  -- E3: key ways; a command writes its key into its claim and reads the other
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
    if s.kind = CLEAN then
      s.exchange_way := 2;
    elsif s.kind = AGE then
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
    s.reuse := s.kind = CMD & s.exchange_way != 2;
    if s.kind = CMD then
      if s.exchange_way = 2 then
        s.exchange_way := s.exchange_claim;
      else
        -- reuse: the claim moves to the matching way
        s.exchange_claim := s.exchange_way;
      end;
      if s.exchange_way = 2 then
        s.command_claim := 2;
        s.late := false;
      end;
    end;
    -- a reusing command reads the old context like an IU
    if s.exchange_way != 2 & (s.kind != CMD | s.reuse) then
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

    -- pop of the slot's own entry
    if s.kind = CLEAN then
      q := carried_entry(0);
      if q = CLEANUP_ENTRIES then
        error "cleanup slot retired without its queue entry";
      end;
      if cleanup[q].command_way != s.cleanup.command_way
         | cleanup[q].exchange_way != s.cleanup.exchange_way
         | cleanup[q].generation != s.cleanup.generation then
        error "cleanup slot popped an entry that it did not carry";
      end;
      if before[q].live & before[q].removed & s.outcome != FREED then
        error "live cleanup entry popped without its free";
      end;
      leaving[q] := true;
    end;

    -- every write or clear of a command entry kills the queued entries that name it
    for r: CleanupIndex do
      if cleanup[r].used
         & ((s.set_command & cleanup[r].command_way = s.command_way)
            | cleanup[r].command_way = s.clear_command) then
        cleanup[r].live := false;
      end;
    end;
  end;

  -- dead head dropped only in a cycle in which no slot takes an entry
  if !slot & before[0].used & !before[0].live & !before[0].carried then
    leaving[0] := true;
  end;

  -- E7: context cache
  if s7.busy then
    if s7.writes_context then
      cache_write(s7.exchange_way, s7.new_context);
    end;
  end;

  -- E6: second cache lookup, hiding compare against the live entries
  clear_stage(s6);
  if stage[5].busy then
    s := stage[5];
    s.lookup_hit := false;
    if s.exchange_way != 2 & (s.kind != CMD | s.reuse) then
      for m: Word do
        if snapshot[m].used & snapshot[m].way = s.exchange_way then
          s.lookup_hit := true;
          s.lookup := snapshot[m].context;
        end;
      end;
    end;
    for c: Way do
      s.hidden[c] := false;
    end;
    if s.kind = CMD & s.exchange_way != 2 then
      for c: Way do
        if c != s.command_claim then
          word := s.command_read[c];
          for r: CleanupIndex do
            if before[r].used & before[r].live & before[r].command_way = c
               & !retire_changes(c) & !word.other_set
               & word.exchange_way = before[r].exchange_way
               & word.generation = before[r].generation then
              s.hidden[c] := true;
            end;
          end;
          -- entry that the command one stage ahead forms in this cycle
          if s7.busy & s7.push & s7.cleanup.command_way = c & !word.other_set
             & word.exchange_way = s7.cleanup.exchange_way
             & word.generation = s7.cleanup.generation then
            s.hidden[c] := true;
          end;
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
    if s.kind = CLEAN then
      command_port[s.cleanup.command_way] := true;
      s.command_read[s.cleanup.command_way] := command_newest(s.cleanup.command_way);
    elsif !(s.kind = CMD & s.exchange_way = 2) then
      for c: Way do
        command_port[c] := true;
        if s.kind = CMD & s.command_claim = c then
          command_ram[c].junk := false;
          command_ram[c].key := s.command_key;
          command_ram[c].other_set := false;
          command_ram[c].exchange_way := s.exchange_way;
          command_ram[c].generation := s.generation;
          undefine s.command_read[c];
          -- a direct write removes the queued words of that way
          for r: QueueIndex do
            if queue[QUEUE_WORDS - 1 - r].used & queue[QUEUE_WORDS - 1 - r].way = c then
              queue_remove(QUEUE_WORDS - 1 - r);
            end;
          end;
        else
          s.command_read[c] := command_newest(c);
        end;
      end;
    end;
    s5 := s;
  end;
  if queue[0].used & !command_port[queue[0].way] then
    command_ram[queue[0].way] := queue[0].entry;
    queue_remove(0);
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

  -- cleanup queue: pop and drop, then the push of the update stage
  q := 0;
  for r: CleanupIndex do
    undefine packed[r];
    packed[r].used := false;
  end;
  for r: CleanupIndex do
    if cleanup[r].used & !leaving[r] then
      packed[q] := cleanup[r];
      q := q + 1;
    end;
  end;
  if s7.busy & s7.push then
    if q = CLEANUP_ENTRIES then
      error "cleanup queue full at a push";
    end;
    packed[q] := s7.cleanup;
  end;
  cleanup := packed;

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

procedure reset();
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
    command_ram[w].other_set := false;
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
  for q: QueueIndex do
    undefine queue[q];
    queue[q].used := false;
  end;
  for q: CleanupIndex do
    clear_cleanup(q);
  end;
  for s := 2 to 7 do
    clear_stage(stage[s]);
  end;
  next_generation := 0;
  budget := DESCRIPTORS;
end;

startstate "reset"
begin
  reset();
end;

-- a command of another exchange set has retired and its context has been
-- written back; it took one descriptor and one generation
procedure other_set_entry(c: Way; k: CommandKey);
begin
  command_valid[c] := true;
  command_ram[c].junk := false;
  command_ram[c].key := k;
  command_ram[c].other_set := true;
  reference.command_valid[c] := true;
  reference.command[c] := command_ram[c];
  next_generation := (next_generation + 1) % GENERATIONS;
  budget := budget - 1;
end;

ruleset c: Way; k: CommandKey do
  startstate "entry of another exchange set"
  begin
    reset();
    other_set_entry(c, k);
  end;
end;

-- equal keys give the reset state again
ruleset k: CommandKey; j: CommandKey do
  startstate "entries of another exchange set in both ways"
  begin
    reset();
    if k != j then
      other_set_entry(0, k);
      other_set_entry(1, j);
    end;
  end;
end;

rule "idle cycle"
  true
==>
var
  none: Stage;
begin
  clear_stage(none);
  clock(false, none, false);
end;

-- a cleanup slot takes the cycle; the head, if any, stands aside
rule "cleanup slot"
  exists q: CleanupIndex do cleanup[q].used & cleanup[q].live & !cleanup[q].carried endexists
==>
var
  none: Stage;
begin
  clear_stage(none);
  clock(false, none, true);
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
      clock(false, d, false);
    else
      next_generation := (next_generation + 1) % GENERATIONS;
      clock(true, d, false);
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
      clock(false, d, false);
    else
      clock(true, d, false);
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
      clock(false, d, false);
    else
      clock(true, d, false);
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

-- a command entry that the sequential rules removed stays valid only while
-- its live queue entry waits
invariant "valid maps follow the sequential rules"
  forall w: Way do
    (stage[7].busy
     & ((stage[7].set_exchange | stage[7].clear_exchange) & stage[7].exchange_way = w))
    | exchange_valid[w] = reference.valid[w]
  endforall
  & forall c: Way do
    retire_changes(c)
    | command_valid[c] = reference.command_valid[c]
    | (command_valid[c]
       & exists q: CleanupIndex do
           cleanup[q].used & cleanup[q].live & cleanup[q].removed & cleanup[q].command_way = c
         endexists)
  endforall;

invariant "a live removed entry still points back at its exchange"
  forall q: CleanupIndex do
    (cleanup[q].used & cleanup[q].live & cleanup[q].removed
     & !retire_changes(cleanup[q].command_way))
    -> (command_valid[cleanup[q].command_way]
        & !reference.command_valid[cleanup[q].command_way]
        & points_back(q))
  endforall;

invariant "cleanup slots in flight carry their entries"
  carried_count() = slots_in_flight();

invariant "dirty words belong to valid exchanges"
  forall n: Word do
    (cache[n].used & cache[n].dirty)
    -> (exchange_valid[cache[n].way]
        | (stage[7].busy & stage[7].exchange_way = cache[n].way))
  endforall;

liveness "the pipeline drains"
  !exists s: 2..7 do stage[s].busy endexists
  & !exists q: CleanupIndex do cleanup[q].used endexists;
