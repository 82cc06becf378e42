-- Exchange tracking of one pipeline against the frames on the wire.
-- All keys fall into one exchange set and one command set of two ways.

const
  DATA_FRAMES: 1;
  OPEN_LIMIT: 3;
  REUSE_OX_ID: true;
  REUSE_COMMAND_ID: true;
  CHECK_GENERATION: true;
  -- remove the matched exchange when a command overflows; the sequential
  -- rules leave it valid, and the new exchange's IUs then close it
  OVERFLOW_REMOVES_MATCH: true;
  -- a replaced or removed exchange takes its command entry with it
  REMOVE_REPLACED_COMMAND: true;
  -- a command may take the way of its exchange's old command entry (release 1.1)
  OWN_ENTRY_FREE: true;

type
  Initiator: scalarset(2);
  OxId: scalarset(2);
  CommandId: scalarset(2);
  Way: 0..1;
  WayOrNone: 0..2;
  Count: 0..DATA_FRAMES;
  Status: enum { UNTRACKED, PAIRED, BROKEN, LOST };
  Phase: enum { PHASE_COMMAND, PHASE_XFER_RDY, PHASE_DATA };

  -- one exchange as the initiator and target see it
  WireExchange: record
    open: boolean;
    command_id: CommandId;
    xfer_rdy: boolean;
    frames: Count;
    status: Status;
  end;

  ExchangeEntry: record
    valid: boolean;
    initiator: Initiator;
    ox_id: OxId;
    phase: Phase;
    transferred: Count;
    command_way: Way;
    -- not stored by the block: the command that wrote the entry, and
    -- whether that exchange is still the one open on the wire
    opener: CommandId;
    current: boolean;
  end;

  CommandEntry: record
    valid: boolean;
    initiator: Initiator;
    command_id: CommandId;
    exchange_way: Way;
  end;

var
  wire: array [Initiator] of array [OxId] of WireExchange;
  exchange: array [Way] of ExchangeEntry;
  command: array [Way] of CommandEntry;

procedure clear_exchange(way: Way);
begin
  exchange[way].valid := false;
  undefine exchange[way].initiator;
  undefine exchange[way].ox_id;
  undefine exchange[way].phase;
  undefine exchange[way].transferred;
  undefine exchange[way].command_way;
  undefine exchange[way].opener;
  undefine exchange[way].current;
end;

procedure clear_command(way: Way);
begin
  command[way].valid := false;
  undefine command[way].initiator;
  undefine command[way].command_id;
  undefine command[way].exchange_way;
end;

procedure close_wire(i: Initiator; x: OxId);
begin
  wire[i][x].open := false;
  undefine wire[i][x].command_id;
  undefine wire[i][x].xfer_rdy;
  undefine wire[i][x].frames;
  undefine wire[i][x].status;
  -- an entry left behind belongs to no open exchange
  for w: Way do
    if exchange[w].valid & exchange[w].initiator = i & exchange[w].ox_id = x then
      exchange[w].current := false;
    end;
  end;
end;

function open_count(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for i: Initiator do
    for x: OxId do
      if wire[i][x].open then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function exchange_match(i: Initiator; x: OxId): WayOrNone;
begin
  for w: Way do
    if exchange[w].valid & exchange[w].initiator = i & exchange[w].ox_id = x then
      return w;
    end;
  end;
  return 2;
end;

function command_match(i: Initiator; c: CommandId): WayOrNone;
begin
  for w: Way do
    if command[w].valid & command[w].initiator = i & command[w].command_id = c then
      return w;
    end;
  end;
  return 2;
end;

function exchange_free(): WayOrNone;
begin
  for w: Way do
    if !exchange[w].valid then
      return w;
    end;
  end;
  return 2;
end;

function command_free(): WayOrNone;
begin
  for w: Way do
    if !command[w].valid then
      return w;
    end;
  end;
  return 2;
end;

-- pairing check of the block: the command slot points back, and the
-- generation stands for the command that opened the exchange
function paired(w: Way): boolean;
var
  slot: Way;
begin
  slot := exchange[w].command_way;
  if !command[slot].valid | command[slot].exchange_way != w then
    return false;
  end;
  if CHECK_GENERATION then
    return command[slot].initiator = exchange[w].initiator
         & command[slot].command_id = exchange[w].opener;
  end;
  return true;
end;

-- close a paired exchange and its command entry
procedure close_entry(w: Way);
begin
  clear_command(exchange[w].command_way);
  clear_exchange(w);
end;

-- look up an IU and check the outcome against the wire
function lookup(i: Initiator; x: OxId): WayOrNone;
var
  w: WayOrNone;
begin
  w := exchange_match(i, x);
  if w = 2 then
    if wire[i][x].status = PAIRED then
      error "IU of a paired exchange missed";
    end;
    return 2;
  end;
  if !paired(w) then
    if wire[i][x].status = PAIRED & exchange[w].current then
      error "IU of a paired exchange failed the pairing check";
    end;
    return 2;
  end;
  if !exchange[w].current | wire[i][x].status != PAIRED then
    error "IU of an exchange that is not tracked updated a paired entry";
  end;
  return w;
end;

startstate
begin
  for i: Initiator do
    for x: OxId do
      wire[i][x].open := false;
    end;
  end;
  for w: Way do
    clear_exchange(w);
    clear_command(w);
  end;
end;

ruleset i: Initiator; x: OxId; c: CommandId do
  rule "command"
    (!wire[i][x].open | REUSE_OX_ID)
    & (wire[i][x].open | open_count() < OPEN_LIMIT)
    & (REUSE_COMMAND_ID
       | !exists y: OxId do wire[i][y].open & wire[i][y].command_id = c endexists)
  ==>
  var
    exchange_hit: WayOrNone;
    command_hit: WayOrNone;
    exchange_way: WayOrNone;
    command_way: WayOrNone;
    tracked: boolean;
  begin
    exchange_hit := exchange_match(i, x);
    command_hit := command_match(i, c);
    exchange_way := exchange_hit;
    if exchange_way = 2 then
      exchange_way := exchange_free();
    end;
    command_way := command_free();
    if command_way = 2 then
      command_way := command_hit;
    end;
    if OWN_ENTRY_FREE & command_way = 2 & exchange_hit != 2 then
      if paired(exchange_hit) then
        command_way := exchange[exchange_hit].command_way;
      end;
    end;
    tracked := exchange_way != 2 & command_way != 2;

    -- the initiator gives up an exchange whose OX_ID it reuses
    if wire[i][x].open then
      close_wire(i, x);
    end;
    -- the lookups above still saw the old command entry; it goes before the
    -- command writes its own
    if exchange_hit != 2 & (tracked | OVERFLOW_REMOVES_MATCH) then
      if REMOVE_REPLACED_COMMAND & paired(exchange_hit) then
        clear_command(exchange[exchange_hit].command_way);
      end;
      if !tracked then
        clear_exchange(exchange_hit);
      end;
    end;

    -- the exchange that used the command identifier loses its pairing
    if tracked then
      for y: OxId do
        if wire[i][y].open & wire[i][y].command_id = c & wire[i][y].status = PAIRED then
          wire[i][y].status := BROKEN;
        end;
      end;
    end;

    wire[i][x].open := true;
    wire[i][x].command_id := c;
    wire[i][x].xfer_rdy := false;
    wire[i][x].frames := 0;

    if !tracked then
      wire[i][x].status := UNTRACKED;
    else
      wire[i][x].status := PAIRED;
      if command_hit != 2 & command_hit != command_way then
        clear_command(command_hit);
      end;
      exchange[exchange_way].valid := true;
      exchange[exchange_way].initiator := i;
      exchange[exchange_way].ox_id := x;
      exchange[exchange_way].phase := PHASE_COMMAND;
      exchange[exchange_way].transferred := 0;
      exchange[exchange_way].command_way := command_way;
      exchange[exchange_way].opener := c;
      exchange[exchange_way].current := true;
      command[command_way].valid := true;
      command[command_way].initiator := i;
      command[command_way].command_id := c;
      command[command_way].exchange_way := exchange_way;
    end;
  end;
end;

ruleset i: Initiator; x: OxId do
  rule "xfer_rdy"
    wire[i][x].open & !wire[i][x].xfer_rdy & wire[i][x].frames = 0
  ==>
  var
    w: WayOrNone;
  begin
    wire[i][x].xfer_rdy := true;
    w := lookup(i, x);
    if w != 2 then
      if exchange[w].phase = PHASE_DATA then
        error "XFER_RDY after data";
      end;
      exchange[w].phase := PHASE_XFER_RDY;
    end;
  end;

  rule "data"
    wire[i][x].open & wire[i][x].frames < DATA_FRAMES
  ==>
  var
    w: WayOrNone;
  begin
    wire[i][x].frames := wire[i][x].frames + 1;
    w := lookup(i, x);
    if w != 2 then
      exchange[w].phase := PHASE_DATA;
      exchange[w].transferred := exchange[w].transferred + 1;
    end;
  end;

  rule "response"
    wire[i][x].open
  ==>
  var
    w: WayOrNone;
  begin
    w := lookup(i, x);
    if w != 2 then
      if exchange[w].transferred != wire[i][x].frames then
        error "completion with a wrong byte count";
      end;
      close_entry(w);
    end;
    close_wire(i, x);
  end;

  rule "abts"
    wire[i][x].open
  ==>
  var
    w: WayOrNone;
  begin
    w := lookup(i, x);
    if w != 2 then
      if exchange[w].transferred != wire[i][x].frames then
        error "aborted record with a wrong byte count";
      end;
      close_entry(w);
    end;
    close_wire(i, x);
  end;
end;

-- the aging scanner finds an entry past its threshold
ruleset w: Way do
  rule "lost"
    exchange[w].valid
  ==>
  var
    i: Initiator;
    x: OxId;
  begin
    i := exchange[w].initiator;
    x := exchange[w].ox_id;
    if exchange[w].current then
      if wire[i][x].status = PAIRED & exchange[w].transferred != wire[i][x].frames then
        error "lost record with a wrong byte count";
      end;
      if wire[i][x].status = PAIRED | wire[i][x].status = BROKEN then
        wire[i][x].status := LOST;
      end;
    end;
    if paired(w) then
      close_entry(w);
    else
      clear_exchange(w);
    end;
  end;
end;

invariant "one valid exchange entry per key"
  forall a: Way do forall b: Way do
    (a != b & exchange[a].valid & exchange[b].valid)
    -> !(exchange[a].initiator = exchange[b].initiator & exchange[a].ox_id = exchange[b].ox_id)
  endforall endforall;

invariant "one valid command entry per key"
  forall a: Way do forall b: Way do
    (a != b & command[a].valid & command[b].valid)
    -> !(command[a].initiator = command[b].initiator & command[a].command_id = command[b].command_id)
  endforall endforall;

invariant "a paired exchange is held with its byte count"
  forall i: Initiator do forall x: OxId do
    (wire[i][x].open & wire[i][x].status = PAIRED)
    -> exists w: Way do
         exchange[w].valid & exchange[w].initiator = i & exchange[w].ox_id = x
         & exchange[w].current & paired(w) & exchange[w].transferred = wire[i][x].frames
       endexists
  endforall endforall;

invariant "pointers that meet were written by one command"
  forall w: Way do
    (exchange[w].valid & command[exchange[w].command_way].valid
     & command[exchange[w].command_way].exchange_way = w)
    -> (command[exchange[w].command_way].initiator = exchange[w].initiator
        & command[exchange[w].command_way].command_id = exchange[w].opener)
  endforall;

invariant "no stale command entry"
  forall c: Way do
    command[c].valid
    -> (exchange[command[c].exchange_way].valid
        & exchange[command[c].exchange_way].command_way = c)
  endforall;
