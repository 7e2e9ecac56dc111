-- =============================================================================
-- ord_messages.m : message model of ordering, visibility and configuration
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  HEADERS      : 4;
  WINDOW       : 3;
  NEAR_FULL    : 3;
  SELF         : 2;
  ORDER_WRITES : 3;
  ORDER_READS  : 1;

  -- The map-commit completion waits for every older posted entry, whatever
  -- its RO and IDO. Set false, it follows the ordering table like any other
  -- completion, and an older write can then leave with or after it and be
  -- counted under the old map.
  MAP_COMMIT_WAITS_FOR_POSTED : true;

type
  Seq     : 0..HEADERS-1;
  Count   : 0..HEADERS;
  Group   : 0..1;
  AckSize : 0..2;

  Kind  : enum { MEM_WRITE, MESSAGE, READ, COMPLETION, MAP_WRITE, ORDER_WRITE,
                 ORDER_READ };
  Requester : 0..1;
  Id        : 0..2;
  Stage : enum { UNSENT, IN_BUFFER, IN_WINDOW, UNACKED, DONE };

  -- id is the completer of a completion and the requester of anything else.
  Header : record
    kind : Kind;
    ro   : boolean;
    ido  : boolean;
    id   : Id;
  end;

  -- ORDER_CTRL, bits 1:0 and 31
  Control : record
    strict_ro  : boolean;
    strict_ido : boolean;
    lock       : boolean;
  end;

  -- data and first byte enables of an ORDER_CTRL write
  Payload : record
    low_enable  : boolean;
    strict_ro   : boolean;
    strict_ido  : boolean;
    lock_enable : boolean;
    lock        : boolean;
  end;

  LowChoice  : 0..4;
  HighChoice : 0..2;

  -- ordered is the header with the RO and IDO that the window and the tracker
  -- use, and data is the register value that an ORDER_CTRL read returns.
  Entry : record
    header      : Header;
    ordered     : Header;
    group       : Group;
    map_commit  : boolean;
    order_write : boolean;
    order_read  : boolean;
    data        : Control;
  end;

  Ack : record
    size  : AckSize;
    group : Group;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  stage       : array [Seq] of Stage;
  expected    : array [Seq] of Header;
  word        : array [Seq] of Entry;
  dep         : array [Seq] of array [Seq] of boolean;
  head        : Count;
  remapped    : boolean;
  map_sent    : boolean;
  drain_stall : boolean;
  count       : array [Group] of Count;
  ack         : Ack;
  underflow   : boolean;
  order_ctrl  : Control;
  order_sent  : 0..ORDER_WRITES;
  reads_sent  : 0..ORDER_READS;

  -- ORDER_CTRL by sequence order, the ordering that each window entry is due,
  -- the value that each read must return, whether LOCK has been set since the
  -- last reset and the writes made while it was set, kept for the checks only
  sequence_ctrl  : Control;
  reference      : array [Seq] of Header;
  read_reference : array [Seq] of Control;
  locked         : boolean;
  locked_writes  : 0..ORDER_WRITES;

-- -----------------------------------------------------------------------------
-- Classes and the ordering table
-- -----------------------------------------------------------------------------
function Posted(h : Header) : boolean;
begin
  return h.kind = MEM_WRITE | h.kind = MESSAGE;
end;

function NonPosted(h : Header) : boolean;
begin
  return h.kind = READ | h.kind = MAP_WRITE | h.kind = ORDER_WRITE
       | h.kind = ORDER_READ;
end;

function IsCompletion(h : Header) : boolean;
begin
  return h.kind = COMPLETION;
end;

function Counted(h : Header) : boolean;
begin
  return h.kind = MEM_WRITE;
end;

function MustWait(n : Header; o : Header) : boolean;
begin
  if Posted(o) then
    if NonPosted(n) then
      return !(n.ido & n.id != o.id);
    end;
    return !(n.ro | (n.ido & n.id != o.id));
  end;
  -- Completions of one completer stand for the split completions of one
  -- transaction.
  if IsCompletion(n) & IsCompletion(o) then
    return n.id = o.id;
  end;
  return false;
end;

function CompletionOf(h : Header) : Header;
var
  c : Header;
begin
  c.kind := COMPLETION;
  c.ro   := h.ro;
  c.ido  := h.ido;
  c.id   := SELF;
  return c;
end;

-- Requester r is in group r until the remap, which moves requester 0 into
-- group 1 beside requester 1. The block's own ID stays in group 0.
function GroupOf(id : Id; remap : boolean) : Group;
begin
  if id = SELF then
    return 0;
  end;
  if remap then
    return 1;
  end;
  return id;
end;

-- -----------------------------------------------------------------------------
-- ORDER_CTRL
-- -----------------------------------------------------------------------------
-- Low choices 0 to 3 write bits 1:0 with that value, and choice 4 leaves byte 0
-- disabled with both data bits set. The high choices are byte 3 disabled with
-- bit 31 set, byte 3 enabled with bit 31 clear, and the locking write.
function PayloadOf(low : LowChoice; high : HighChoice) : Payload;
var
  p : Payload;
begin
  p.low_enable  := low != 4;
  p.strict_ro   := low = 1 | low = 3 | low = 4;
  p.strict_ido  := low = 2 | low = 3 | low = 4;
  p.lock_enable := high != 0;
  p.lock        := high != 1;
  return p;
end;

function Effective(h : Header; c : Control) : Header;
var
  e : Header;
begin
  e := h;
  if c.strict_ro then
    e.ro := false;
  end;
  if c.strict_ido then
    e.ido := false;
  end;
  return e;
end;

-- Register value after a write, as the interface states it.
function AfterWrite(c : Control; p : Payload) : Control;
var
  n : Control;
begin
  if c.lock then
    return c;
  end;
  n := c;
  if p.low_enable then
    n.strict_ro  := p.strict_ro;
    n.strict_ido := p.strict_ido;
  end;
  n.lock := p.lock_enable & p.lock;
  return n;
end;

-- Bits 1:0 merged under byte enable 0, which lane 1 takes in the cycle of a
-- write on lane 0.
function LowMerged(c : Control; p : Payload) : Control;
var
  m : Control;
begin
  m := c;
  if p.low_enable then
    m.strict_ro  := p.strict_ro;
    m.strict_ido := p.strict_ido;
  end;
  return m;
end;

-- -----------------------------------------------------------------------------
-- Window and visibility tracker
-- -----------------------------------------------------------------------------
function Occupancy() : Count;
var
  n : Count;
begin
  n := 0;
  for s : Seq do
    if stage[s] = IN_WINDOW then
      n := n + 1;
    end;
  end;
  return n;
end;

function RowClear(s : Seq) : boolean;
begin
  return forall o : Seq do !dep[s][o] end;
end;

function IsFlag(e : Entry) : boolean;
begin
  return e.map_commit
       | NonPosted(e.ordered)
       | ((Posted(e.ordered) | IsCompletion(e.ordered)) & !e.ordered.ro);
end;

function InScope(e : Entry; g : Group) : boolean;
begin
  return e.map_commit | !e.ordered.ido | e.group = g;
end;

function ScopeBusy(e : Entry) : boolean;
begin
  return exists g : Group do InScope(e, g) & count[g] != 0 end;
end;

function Waiting(s : Seq) : boolean;
begin
  return stage[s] = IN_WINDOW & IsFlag(word[s]) & RowClear(s) & ScopeBusy(word[s]);
end;

function Held(s : Seq) : boolean;
begin
  if IsFlag(word[s]) & ScopeBusy(word[s]) then
    return true;
  end;
  if Counted(word[s].header) then
    if count[word[s].group] >= NEAR_FULL then
      return true;
    end;
    return exists f : Seq do f != s & Waiting(f) & InScope(word[f], word[s].group) end;
  end;
  return false;
end;

function Ready(s : Seq) : boolean;
begin
  return stage[s] = IN_WINDOW & RowClear(s) & !Held(s);
end;

-- -----------------------------------------------------------------------------
-- Release and the bridge's checks
-- -----------------------------------------------------------------------------
procedure Release(s : Seq);
begin
  -- order
  for o : Seq do
    if o < s & stage[o] != UNACKED & stage[o] != DONE then
      if MustWait(reference[s], expected[o]) then
        error "order: a release passes an older header it may not pass";
      end;
    end;
  end;

  -- visibility
  for o : Seq do
    if o < s & stage[o] = UNACKED then
      if MustWait(reference[s], expected[o]) then
        error "visibility: a release passes a write that is not yet visible";
      end;
    end;
  end;

  -- data
  if stage[s] != IN_WINDOW then
    error "data: a header is released twice";
  end;
  if word[s].header != expected[s] then
    error "data: a header is released in another form than sent";
  end;

  -- read data
  if word[s].order_read then
    if word[s].data != read_reference[s] then
      error "read: ORDER_CTRL returns another value than the writes before it give";
    end;
    cover "a read of ORDER_CTRL returns LOCK set"
      word[s].data.lock;
    undefine read_reference[s];
  end;

  for n : Seq do
    dep[n][s] := false;
  end;
  undefine reference[s];
  undefine word[s].ordered;

  if word[s].map_commit then
    remapped    := !remapped;
    drain_stall := false;
  end;

  if Counted(word[s].header) then
    count[word[s].group] := count[word[s].group] + 1;
    stage[s] := UNACKED;
  else
    stage[s] := DONE;
    undefine word[s];
    undefine expected[s];
  end;
end;

procedure BridgeSends(size : AckSize; g : Group);
begin
  ack.size  := size;
  ack.group := g;
end;

procedure Retire(s : Seq);
begin
  stage[s] := DONE;
  undefine word[s];
  undefine expected[s];
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------
-- The root ports and the bridge reset with the block, so the model returns
-- to its start state.
procedure ResetAll();
begin
  for s : Seq do
    stage[s] := UNSENT;
    undefine expected[s];
    undefine word[s];
    undefine reference[s];
    undefine read_reference[s];
    for o : Seq do
      dep[s][o] := false;
    end;
  end;
  head        := 0;
  remapped    := false;
  map_sent    := false;
  drain_stall := false;
  for g : Group do
    count[g] := 0;
  end;
  ack.size := 0;
  undefine ack.group;
  underflow := false;

  order_ctrl.strict_ro  := false;
  order_ctrl.strict_ido := false;
  order_ctrl.lock       := false;
  order_sent := 0;
  reads_sent := 0;

  sequence_ctrl.strict_ro  := false;
  sequence_ctrl.strict_ido := false;
  sequence_ctrl.lock       := false;
  locked        := false;
  locked_writes := 0;
end;

startstate "reset"
begin
  ResetAll();
end;

-- -----------------------------------------------------------------------------
-- Root ports and links
-- -----------------------------------------------------------------------------
-- Link l carries the sequence numbers with s % 2 = l, in order, and the two
-- links race each other. The link rules write this test out in their guards,
-- because a function call there costs the checker more than the test.
function LinkNext(s : Seq) : boolean;
begin
  return stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT);
end;

procedure Deliver(s : Seq; kind : Kind; ro : boolean; ido : boolean; id : Requester);
var
  h : Header;
begin
  h.kind := kind;
  h.ro   := ro;
  h.ido  := ido;
  h.id   := id;

  if kind = MAP_WRITE then
    expected[s] := CompletionOf(h);
    map_sent := true;
  elsif kind = ORDER_WRITE then
    expected[s] := CompletionOf(h);
    order_sent := order_sent + 1;
  elsif kind = ORDER_READ then
    expected[s] := CompletionOf(h);
    reads_sent := reads_sent + 1;
  else
    expected[s] := h;
  end;

  word[s].header := h;
  stage[s] := IN_BUFFER;
end;

-- Each kind has a rule over the attributes that it varies, because the checker
-- copies the state for every rule instance, varied or not.
ruleset s : Seq; completion : boolean; ro : boolean; ido : boolean; id : Requester do
  rule "link delivers a memory write or a completion"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT)
  ==>
  begin
    if completion then
      Deliver(s, COMPLETION, ro, ido, id);
    else
      Deliver(s, MEM_WRITE, ro, ido, id);
    end;
  end;
end;

-- Messages carry no IDO, and reads no RO because it has no effect on a
-- non-posted request.
ruleset s : Seq; ro : boolean; id : Requester do
  rule "link delivers a message"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT)
  ==>
  begin
    Deliver(s, MESSAGE, ro, false, id);
  end;
end;

ruleset s : Seq; ido : boolean; id : Requester do
  rule "link delivers a read"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT)
  ==>
  begin
    Deliver(s, READ, false, ido, id);
  end;
end;

-- Configuration accesses come from requester 0 only, because their completions
-- carry the block's own ID. ORDER_CTRL reads carry neither RO nor IDO, since
-- the completions of the writes already try every attribute.
ruleset s : Seq; ro : boolean; ido : boolean do
  rule "link delivers a GROUP_MAP write"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT) & !map_sent
  ==>
  begin
    Deliver(s, MAP_WRITE, ro, ido, 0);
  end;
end;

ruleset s : Seq; ro : boolean; ido : boolean do
  rule "link delivers an ORDER_CTRL write"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT) & order_sent < ORDER_WRITES
  ==>
  begin
    Deliver(s, ORDER_WRITE, ro, ido, 0);
  end;
end;

ruleset s : Seq do
  rule "link delivers an ORDER_CTRL read"
    stage[s] = UNSENT & (s < 2 | stage[s - 2] != UNSENT) & reads_sent < ORDER_READS
  ==>
  begin
    Deliver(s, ORDER_READ, false, false, 0);
  end;
end;

-- -----------------------------------------------------------------------------
-- Drain into the window
-- -----------------------------------------------------------------------------
-- The buffer executes a configuration access as it transfers it, and p is the
-- data of an ORDER_CTRL write. The header is ordered under the control value c
-- of its lane, and a read on the lane returns seen.
procedure Transfer(s : Seq; c : Control; seen : Control; p : Payload);
begin
  alias e : word[s] do
    reference[s] := Effective(expected[s], sequence_ctrl);
    e.order_write := e.header.kind = ORDER_WRITE;
    e.order_read  := e.header.kind = ORDER_READ;
    if e.order_read then
      read_reference[s] := sequence_ctrl;
      e.data := seen;
    end;
    if e.order_write then
      sequence_ctrl := AfterWrite(sequence_ctrl, p);
    end;

    e.map_commit := e.header.kind = MAP_WRITE;
    if e.map_commit then
      drain_stall := true;
    end;
    if e.map_commit | e.order_write | e.order_read then
      e.header := CompletionOf(e.header);
    end;
    e.ordered := Effective(e.header, c);
    e.group   := GroupOf(e.header.id, remapped);

    for o : Seq do
      if stage[o] = IN_WINDOW then
        dep[s][o] := MustWait(e.ordered, word[o].header)
                   | (MAP_COMMIT_WAITS_FOR_POSTED & e.map_commit & Posted(word[o].header));
      end;
    end;

    stage[s] := IN_WINDOW;
  end;
end;

procedure ExecuteOrderWrite(p : Payload);
var
  before : Control;
begin
  before := order_ctrl;

  cover "LOCK is set by a write"
    !before.lock & p.lock_enable & p.lock;
  cover "a write while LOCK is set would change the strict bits if unlocked"
    before.lock & LowMerged(before, p) != before;
  cover "a second write while LOCK is set"
    before.lock & locked_writes = 1;

  if !order_ctrl.lock then
    order_ctrl := LowMerged(order_ctrl, p);
  end;
  if p.lock_enable & p.lock then
    order_ctrl.lock := true;
  end;

  if before.lock & order_ctrl != before then
    error "lock: a write changes ORDER_CTRL while LOCK is set";
  end;
  if order_ctrl.lock then
    locked := true;
  end;
  if before.lock then
    locked_writes := locked_writes + 1;
  end;
end;

-- What a write changes for its own completion shows whether the completion is
-- ordered under the value before it.
procedure CoverOwnCompletion(s : Seq; before : Control);
begin
  cover "a write changes the ordering of its own completion"
    Effective(expected[s], before) != Effective(expected[s], order_ctrl);
end;

function DrainOpen() : boolean;
begin
  return head < HEADERS & !drain_stall & Occupancy() < WINDOW
       & stage[head] = IN_BUFFER;
end;

-- The data and byte enables of an ORDER_CTRL write are chosen when the buffer
-- executes it, because nothing reads them earlier. Other headers take choice 0.
ruleset low : LowChoice; high : HighChoice do
  rule "drain transfers the head to the window"
    ((low = 0 & high = 0)
     | (head < HEADERS & stage[head] = IN_BUFFER & word[head].header.kind = ORDER_WRITE))
    & DrainOpen()
  ==>
  var
    p      : Payload;
    before : Control;
  begin
    alias s : head do
      p      := PayloadOf(low, high);
      before := order_ctrl;
      Transfer(s, order_ctrl, order_ctrl, p);
      if word[s].order_write then
        ExecuteOrderWrite(p);
        CoverOwnCompletion(s, before);
      end;
    end;
    head := head + 1;
  end;
end;

-- Nothing leaves the buffer beside a GROUP_MAP write on lane 0. Two ORDER_CTRL
-- writes take the rule after this one, which gives each lane its own payload.
ruleset low : LowChoice; high : HighChoice do
  rule "drain transfers two headers"
    head + 1 < HEADERS
    & stage[head] = IN_BUFFER & stage[head + 1] = IN_BUFFER
    & (word[head].header.kind = ORDER_WRITE | word[head + 1].header.kind = ORDER_WRITE
       | (low = 0 & high = 0))
    & word[head].header.kind != MAP_WRITE
    & !(word[head].header.kind = ORDER_WRITE & word[head + 1].header.kind = ORDER_WRITE)
    & !drain_stall & Occupancy() + 2 <= WINDOW
  ==>
  var
    p      : Payload;
    before : Control;
    lane1  : Control;
    seen1  : Control;
  begin
    alias s : head; t : head + 1 do
      p      := PayloadOf(low, high);
      before := order_ctrl;
      lane1  := order_ctrl;
      if word[s].header.kind = ORDER_WRITE & !order_ctrl.lock then
        lane1 := LowMerged(order_ctrl, p);
      end;

      -- A read on lane 1 takes bit 31 from LOCK or from the locking write on
      -- lane 0, beside bits 1:0 of the lane.
      seen1 := lane1;
      if word[s].header.kind = ORDER_WRITE & p.lock_enable & p.lock then
        seen1.lock := true;
      end;

      -- reads beside a write
      cover "a read on lane 1 beside the write that sets LOCK"
        word[t].header.kind = ORDER_READ & word[s].header.kind = ORDER_WRITE
        & !before.lock & p.lock_enable & p.lock;
      cover "a read on lane 1 beside a locked write"
        word[t].header.kind = ORDER_READ & word[s].header.kind = ORDER_WRITE
        & before.lock & LowMerged(before, p) != before;
      cover "a read on lane 0 beside a write that changes ORDER_CTRL"
        word[s].header.kind = ORDER_READ & word[t].header.kind = ORDER_WRITE
        & AfterWrite(before, p) != before;

      Transfer(s, order_ctrl, order_ctrl, p);
      Transfer(t, lane1, seen1, p);

      if word[s].order_write then
        cover "lane 1 takes the strict bits written on lane 0"
          lane1 != before;
        cover "lane 1 beside the write that sets LOCK"
          !before.lock & p.lock_enable & p.lock;
        cover "lane 1 beside a locked write"
          before.lock & LowMerged(before, p) != before;
        cover "a GROUP_MAP write on lane 1 takes new strict bits"
          word[t].map_commit & lane1 != before;
        ExecuteOrderWrite(p);
        CoverOwnCompletion(s, before);
      end;
      if word[t].order_write then
        ExecuteOrderWrite(p);
        CoverOwnCompletion(t, lane1);
      end;
    end;
    head := head + 2;
  end;
end;

-- The configuration unit executes lane 0's write and then lane 1's over the
-- value that lane 0 left, so a LOCK set on lane 0 already blocks lane 1. Lane
-- 1's completion is ordered under the value between the two writes.
ruleset low : LowChoice; high : HighChoice; low1 : LowChoice; high1 : HighChoice do
  rule "drain transfers two ORDER_CTRL writes"
    head + 1 < HEADERS
    & stage[head] = IN_BUFFER & stage[head + 1] = IN_BUFFER
    & word[head].header.kind = ORDER_WRITE & word[head + 1].header.kind = ORDER_WRITE
    & !drain_stall & Occupancy() + 2 <= WINDOW
  ==>
  var
    first  : Payload;
    second : Payload;
    before : Control;
    lane1  : Control;
  begin
    alias s : head; t : head + 1 do
      first  := PayloadOf(low, high);
      second := PayloadOf(low1, high1);
      before := order_ctrl;
      lane1  := AfterWrite(before, first);

      -- two writes in one cycle
      cover "two writes in one cycle, each changing ORDER_CTRL"
        lane1 != before & AfterWrite(lane1, second) != lane1;
      cover "a lane 1 write after the write on lane 0 sets LOCK"
        !before.lock & lane1.lock & LowMerged(lane1, second) != lane1;
      cover "lane 1 changes the strict bits written on lane 0"
        !lane1.lock & LowMerged(before, first) != before
        & LowMerged(lane1, second) != lane1;
      cover "lane 1 with byte 0 disabled keeps lane 0's strict bits"
        !before.lock & LowMerged(before, first) != before & !second.low_enable;

      Transfer(s, before, before, first);
      Transfer(t, lane1, lane1, second);

      ExecuteOrderWrite(first);
      CoverOwnCompletion(s, before);
      ExecuteOrderWrite(second);
      CoverOwnCompletion(t, lane1);
    end;
    head := head + 2;
  end;
end;

-- -----------------------------------------------------------------------------
-- Release
-- -----------------------------------------------------------------------------
ruleset s : Seq do
  rule "release one header"
    Ready(s)
  ==>
  begin
    Release(s);
  end;
end;

-- Both readys are evaluated before either release, as in one pick.
ruleset older : Seq; younger : Seq do
  rule "release a pair"
    older < younger & Ready(older) & Ready(younger)
  ==>
  begin
    Release(older);
    Release(younger);
  end;
end;

-- -----------------------------------------------------------------------------
-- Bridge acknowledges, in any order
-- -----------------------------------------------------------------------------
-- The bridge acknowledges memory writes alone, by the group in the release word.
function Acknowledgeable(s : Seq) : boolean;
begin
  return stage[s] = UNACKED & expected[s].kind = MEM_WRITE & ack.size = 0;
end;

ruleset s : Seq do
  rule "bridge acknowledges one write"
    Acknowledgeable(s)
  ==>
  begin
    BridgeSends(1, word[s].group);
    Retire(s);
  end;
end;

ruleset s : Seq; t : Seq do
  rule "bridge acknowledges two writes of one group"
    s < t & stage[s] = UNACKED & stage[t] = UNACKED
    & expected[s].kind = MEM_WRITE & expected[t].kind = MEM_WRITE
    & word[s].group = word[t].group & ack.size = 0
  ==>
  begin
    BridgeSends(2, word[s].group);
    Retire(s);
    Retire(t);
  end;
end;

-- An acknowledge larger than the count is dropped whole and flagged.
rule "acknowledge arrives"
  ack.size != 0
==>
begin
  if ack.size > count[ack.group] then
    underflow := true;
  else
    count[ack.group] := count[ack.group] - ack.size;
  end;
  ack.size := 0;
  undefine ack.group;
end;

-- -----------------------------------------------------------------------------
-- Drained
-- -----------------------------------------------------------------------------
function Drained() : boolean;
begin
  return ack.size = 0 & forall s : Seq do stage[s] = DONE end;
end;

rule "everything released and acknowledged"
  Drained()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------
-- Every rule but the reset and the one above moves a header on or consumes an
-- acknowledge, so those rules alone form no cycle. The reset is enabled
-- exactly where another rule is, which keeps a stuck state the only way not
-- to drain.
function Progress() : boolean;
begin
  return (exists s : Seq do LinkNext(s) | Ready(s) | Acknowledgeable(s) end)
       | DrainOpen()
       | ack.size != 0
       | Drained();
end;

rule "core reset"
  Progress()
==>
begin
  cover "a reset while LOCK is set"
    order_ctrl.lock;
  cover "a reset with a write not yet acknowledged"
    exists s : Seq do stage[s] = UNACKED end;
  cover "a reset with headers in the buffer and the window"
    (exists s : Seq do stage[s] = IN_BUFFER end)
    & (exists s : Seq do stage[s] = IN_WINDOW end);
  ResetAll();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
function Outstanding(g : Group) : Count;
var
  n : 0..HEADERS+2;
begin
  n := 0;
  for s : Seq do
    if stage[s] = UNACKED & word[s].group = g then
      n := n + 1;
    end;
  end;
  if ack.size != 0 & ack.group = g then
    n := n + ack.size;
  end;
  return n;
end;

invariant "no acknowledge that the bridge could not have sent"
  !underflow;

invariant "each count equals its released, unacknowledged writes"
  forall g : Group do count[g] = Outstanding(g) end;

invariant "dependency bits only between live window entries, new on old"
  forall s : Seq do forall o : Seq do
    dep[s][o] -> (stage[s] = IN_WINDOW & stage[o] = IN_WINDOW & o < s)
  end end;

invariant "LOCK is cleared only by reset"
  locked -> order_ctrl.lock;

invariant "ORDER_CTRL holds the value of the writes before the drain head"
  order_ctrl = sequence_ctrl;

invariant "every header is ordered under the last ORDER_CTRL write before it"
  forall s : Seq do
    (stage[s] = IN_WINDOW & !word[s].order_write) -> word[s].ordered = reference[s]
  end;

invariant "an ORDER_CTRL write's completion is ordered under the value before it"
  forall s : Seq do
    (stage[s] = IN_WINDOW & word[s].order_write) -> word[s].ordered = reference[s]
  end;

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------
cover "the group map is committed"
  remapped;

cover "a flag waits with its row clear"
  exists s : Seq do Waiting(s) end;

cover "a group reaches near-full"
  exists g : Group do count[g] >= NEAR_FULL end;

cover "the window is full"
  Occupancy() = WINDOW;

cover "STRICT_RO clears the RO of a header in the window"
  exists s : Seq do
    stage[s] = IN_WINDOW & word[s].header.ro & !word[s].ordered.ro
  end;

cover "STRICT_IDO clears the IDO of a header in the window"
  exists s : Seq do
    stage[s] = IN_WINDOW & word[s].header.ido & !word[s].ordered.ido
  end;

cover "a flag waits under a strict bit"
  exists s : Seq do
    Waiting(s) & (word[s].header.ro != word[s].ordered.ro
                  | word[s].header.ido != word[s].ordered.ido)
  end;
