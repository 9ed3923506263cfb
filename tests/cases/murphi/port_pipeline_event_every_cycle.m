-- Broken port pipeline: the QM sends an event every cycle on four queues, faster than corrections and group loads let the port drain them.
-- Left out: classes beyond one (so the port level, pause and the lock), profiles and quanta (a deficit counts whole cells
-- up to a quantum of one), cell lengths, port_ok and the lane pick's other ports (a ready port may or may not be picked), and
-- the latency between a command and the QM's next event (any later cycle).

const
  WB_DIST: 2;                  -- write-back stages in this model, 6 in dqs_part
  GROUPS: 2;                   -- groups of the one class
  HALVES: 2;                   -- queues of a group, one queue macro word
  QUANTUM: 1;                  -- cells
  BUFFER: 3;                   -- event buffer entries
  MARK: 1;                     -- held back from the pick while this many entries or fewer are free
  BYPASS_LANDED: true;
  MERGE: true;

type
  Group: 0..GROUPS - 1;
  Half: 0..HALVES - 1;
  Stage: 1..WB_DIST;
  Deficit: 0..QUANTUM;
  Head: enum {ONE_CELL, FIRST_CELL, LAST_CELL};   -- eop with any field, field 1, field 0

  QueueNode: record
    deficit: Deficit;
    owed: boolean;
    head: Head;
  end;

  GroupNode: record
    active: array[Half] of boolean;
    spent: array[Half] of boolean;
    pointer: Half;
    deficit: Deficit;
    owed: boolean;
  end;

  Entry: record
    queue_valid: boolean;
    queue_address: Group;
    queue_data: array[Half] of QueueNode;
    charge_mask: array[Half] of boolean;          -- deficit and owed
    head_mask: array[Half] of boolean;
    group_valid: boolean;
    group_address: Group;
    group_data: GroupNode;
    active_mask: array[Half] of boolean;
    order_mask: boolean;                          -- spent bits and pointer
    group_charge_mask: boolean;
  end;

  EventKind: enum {HEAD_ONE, HEAD_TWO, CORRECTION};
  Input: enum {NO_EVENT, SEND_HEAD_ONE, SEND_HEAD_TWO, SEND_CORRECTION};

  Event: record
    kind: EventKind;
    group: Group;
    half: Half;
  end;

  QmState: enum {IDLE, SHOWN, CORRECTION_DUE};

  QmQueue: record
    state: QmState;
    cells: 1..2;
    left: 1..2;
  end;

  Charge: record
    deficit: Deficit;
    owed: boolean;
  end;

var
  -- MACROS AND WRITE-BACK
  queue_macro: array[Group] of array[Half] of QueueNode;
  group_macro: array[Group] of GroupNode;
  stage: array[Stage] of Entry;
  landed: Entry;                                   -- written at the last edge

  -- CLASS FLOPS AND GROUP CACHE
  class_active: array[Group] of boolean;
  class_spent: array[Group] of boolean;
  class_pointer: Group;
  cached: Group;
  cache: GroupNode;

  -- GRANT IN S2
  grant_valid: boolean;
  grant_half: Half;
  grant_read: QueueNode;
  prefetch_valid: boolean;
  prefetch_group: Group;
  prefetch_read: GroupNode;

  -- CORRECTION IN S2
  correction_valid: boolean;
  correction_group: Group;
  correction_half: Half;
  correction_read: QueueNode;
  correction_group_read: GroupNode;

  -- GROUP LOAD
  load_valid: boolean;
  load_group: Group;
  load_read: GroupNode;

  -- EVENT BUFFER
  buffer: array[1..BUFFER] of Event;
  buffer_count: 0..BUFFER;
  event_gap: boolean;                              -- an event arrived in the last cycle

  -- REFERENCE
  qm: array[Group] of array[Half] of QmQueue;
  settled_queue: array[Group] of array[Half] of QueueNode;   -- macros with every write landed
  settled_group: array[Group] of GroupNode;
  group_charge: array[Group] of Charge;

-- WRITE-BACK ENTRIES

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.queue_valid := false;
  entry.group_valid := false;
end;

procedure OpenQueuePart(var entry: Entry; address: Group);
begin
  if !entry.queue_valid then
    entry.queue_valid := true;
    entry.queue_address := address;
    for half: Half do
      entry.charge_mask[half] := false;
      entry.head_mask[half] := false;
    end;
  end;
end;

procedure OpenGroupPart(var entry: Entry; address: Group);
begin
  entry.group_valid := true;
  entry.group_address := address;
  for half: Half do
    entry.active_mask[half] := false;
  end;
  entry.order_mask := false;
  entry.group_charge_mask := false;
end;

procedure WriteWholeGroup(var entry: Entry; address: Group; node: GroupNode);
begin
  OpenGroupPart(entry, address);
  entry.group_data := node;
  for half: Half do
    entry.active_mask[half] := true;
  end;
  entry.order_mask := true;
  entry.group_charge_mask := true;
end;

procedure ApplyQueue(var node: QueueNode; entry: Entry; address: Group; half: Half);
begin
  if entry.queue_valid & entry.queue_address = address then
    if entry.charge_mask[half] then
      node.deficit := entry.queue_data[half].deficit;
      node.owed := entry.queue_data[half].owed;
    end;
    if entry.head_mask[half] then
      node.head := entry.queue_data[half].head;
    end;
  end;
end;

procedure ApplyGroup(var node: GroupNode; entry: Entry; address: Group);
begin
  if entry.group_valid & entry.group_address = address then
    for half: Half do
      if entry.active_mask[half] then
        node.active[half] := entry.group_data.active[half];
      end;
      if entry.order_mask then
        node.spent[half] := entry.group_data.spent[half];
      end;
    end;
    if entry.order_mask then
      node.pointer := entry.group_data.pointer;
    end;
    if entry.group_charge_mask then
      node.deficit := entry.group_data.deficit;
      node.owed := entry.group_data.owed;
    end;
  end;
end;

-- A write made now is copied into every older entry that writes the same field.
procedure Merge(var older: Entry; newer: Entry);
begin
  if older.queue_valid & newer.queue_valid & older.queue_address = newer.queue_address then
    for half: Half do
      if older.charge_mask[half] & newer.charge_mask[half] then
        older.queue_data[half].deficit := newer.queue_data[half].deficit;
        older.queue_data[half].owed := newer.queue_data[half].owed;
      end;
      if older.head_mask[half] & newer.head_mask[half] then
        older.queue_data[half].head := newer.queue_data[half].head;
      end;
    end;
  end;
  if older.group_valid & newer.group_valid & older.group_address = newer.group_address then
    ApplyGroup(older.group_data, newer, older.group_address);
  end;
end;

-- BYPASS

-- The read was taken at the edge that ended the read cycle, before that edge's write.
function ReadQueue(address: Group; half: Half; raw: QueueNode): QueueNode;
var
  node: QueueNode;
begin
  node := raw;
  if BYPASS_LANDED then
    ApplyQueue(node, landed, address, half);
  end;
  for older := WB_DIST to 1 by -1 do
    ApplyQueue(node, stage[older], address, half);
  end;
  return node;
end;

function ReadGroup(address: Group; raw: GroupNode): GroupNode;
var
  node: GroupNode;
begin
  node := raw;
  if BYPASS_LANDED then
    ApplyGroup(node, landed, address);
  end;
  for older := WB_DIST to 1 by -1 do
    ApplyGroup(node, stage[older], address);
  end;
  return node;
end;

function FlushedQueue(address: Group; half: Half): QueueNode;
var
  node: QueueNode;
begin
  node := queue_macro[address][half];
  for older := WB_DIST to 1 by -1 do
    ApplyQueue(node, stage[older], address, half);
  end;
  return node;
end;

function FlushedGroup(address: Group): GroupNode;
var
  node: GroupNode;
begin
  node := group_macro[address];
  for older := WB_DIST to 1 by -1 do
    ApplyGroup(node, stage[older], address);
  end;
  return node;
end;

function QueueWordSettled(address: Group): boolean;
var
  node: QueueNode;
begin
  for half: Half do
    node := FlushedQueue(address, half);
    if node != settled_queue[address][half] then
      return false;
    end;
  end;
  return true;
end;

function GroupWordSettled(address: Group): boolean;
var
  node: GroupNode;
begin
  node := FlushedGroup(address);
  return node = settled_group[address];
end;

-- Reference copy of the macros: every write lands at once.
procedure Settle(entry: Entry);
begin
  if entry.queue_valid then
    for half: Half do
      ApplyQueue(settled_queue[entry.queue_address][half], entry, entry.queue_address, half);
    end;
  end;
  if entry.group_valid then
    ApplyGroup(settled_group[entry.group_address], entry, entry.group_address);
  end;
end;

-- CLOCK EDGE

procedure Edge(made: Entry);
begin
  if stage[WB_DIST].queue_valid then
    for half: Half do
      ApplyQueue(queue_macro[stage[WB_DIST].queue_address][half], stage[WB_DIST], stage[WB_DIST].queue_address, half);
    end;
  end;
  if stage[WB_DIST].group_valid then
    ApplyGroup(group_macro[stage[WB_DIST].group_address], stage[WB_DIST], stage[WB_DIST].group_address);
  end;
  landed := stage[WB_DIST];

  if MERGE then
    for older: Stage do
      if older < WB_DIST then
        Merge(stage[older], made);
      end;
    end;
  end;
  for older := WB_DIST to 2 by -1 do
    stage[older] := stage[older - 1];
  end;
  stage[1] := made;
  Settle(made);
end;

-- CHOICES

function AnyActive(): boolean;
begin
  return exists group: Group do class_active[group] endexists;
end;

-- Round robin from the pointer over eligible groups, or over active ones when a new round starts.
function GroupChoice(): Group;
var
  group: Group;
begin
  for offset := 0 to GROUPS - 1 do
    group := (class_pointer + offset) % GROUPS;
    if class_active[group] & !class_spent[group] then
      return group;
    end;
  end;
  for offset := 0 to GROUPS - 1 do
    group := (class_pointer + offset) % GROUPS;
    if class_active[group] then
      return group;
    end;
  end;
  error "no active group";
end;

function QueueChoice(): Half;
var
  half: Half;
begin
  for offset := 0 to HALVES - 1 do
    half := (cache.pointer + offset) % HALVES;
    if cache.active[half] & !cache.spent[half] then
      return half;
    end;
  end;
  for offset := 0 to HALVES - 1 do
    half := (cache.pointer + offset) % HALVES;
    if cache.active[half] then
      return half;
    end;
  end;
  error "no active queue in the cached group";
end;

function ActiveBit(group: Group; half: Half): boolean;
begin
  if cached = group then
    return cache.active[half];
  else
    return settled_group[group].active[half];
  end;
end;

function HeadWaiting(group: Group; half: Half): boolean;
begin
  return exists slot: 1..BUFFER do
    slot <= buffer_count & buffer[slot].kind != CORRECTION & buffer[slot].group = group & buffer[slot].half = half
  endexists;
end;

function ExpectedHead(group: Group; half: Half): Head;
begin
  if qm[group][half].cells = 1 then
    return ONE_CELL;
  elsif qm[group][half].left = 2 then
    return FIRST_CELL;
  else
    return LAST_CELL;
  end;
end;

function Ready(): boolean;
begin
  return !grant_valid & !load_valid & BUFFER - buffer_count > MARK & AnyActive() & GroupChoice() = cached;
end;

procedure ChargeNode(var deficit: Deficit; var owed: boolean);
begin
  if owed then
    deficit := QUANTUM;
    owed := false;
  end;
  if deficit > 0 then
    deficit := deficit - 1;
  end;
  if deficit = 0 then
    owed := true;
  end;
end;

procedure Credit(var deficit: Deficit);
begin
  if deficit < QUANTUM then
    deficit := deficit + 1;
  end;
end;

-- S1

procedure GrantS1();
var
  group: Group;
  half: Half;
  other: Group;
begin
  group := GroupChoice();
  assert group = cached "pick without its group in the cache";
  if !class_active[group] | class_spent[group] then
    for each: Group do
      class_spent[each] := false;
    end;
  end;

  half := QueueChoice();
  if !(cache.active[half] & !cache.spent[half]) then
    for each: Half do
      cache.spent[each] := false;
    end;
  end;

  grant_valid := true;
  grant_half := half;
  grant_read := queue_macro[group][half];

  other := (group + 1) % GROUPS;
  if class_active[other] then
    prefetch_valid := true;
    prefetch_group := other;
    prefetch_read := group_macro[other];
  end;
end;

-- S2

procedure GrantS2(var made: Entry);
var
  group: Group;
  half: Half;
  node: QueueNode;
  last: boolean;
  queue_spent: boolean;
  fetched: GroupNode;
  next: Group;
begin
  group := cached;
  half := grant_half;
  node := ReadQueue(group, half, grant_read);
  assert node = settled_queue[group][half] "S2 read differs from the settled queue node";
  assert qm[group][half].state = SHOWN "grant for a queue without a visible head";
  assert node.head = ExpectedHead(group, half) "head fields out of date";

  -- queue node
  ChargeNode(node.deficit, node.owed);
  queue_spent := node.deficit = 0;
  last := node.head != FIRST_CELL;
  OpenQueuePart(made, group);
  made.queue_data[half].deficit := node.deficit;
  made.queue_data[half].owed := node.owed;
  made.charge_mask[half] := true;
  if !last then
    made.queue_data[half].head := LAST_CELL;
    made.head_mask[half] := true;
  end;

  -- QM view
  if last then
    if qm[group][half].cells = 2 then
      qm[group][half].state := CORRECTION_DUE;
    else
      qm[group][half].state := IDLE;
    end;
    undefine qm[group][half].cells;
    undefine qm[group][half].left;
  else
    qm[group][half].left := 1;
  end;

  -- cached group node
  ChargeNode(cache.deficit, cache.owed);
  ChargeNode(group_charge[group].deficit, group_charge[group].owed);
  if last then
    cache.active[half] := false;
  end;
  if queue_spent then
    cache.spent[half] := true;
  end;
  if !(cache.active[half] & !cache.spent[half]) then
    cache.pointer := (half + 1) % HALVES;
  end;

  -- class node
  class_active[group] := exists each: Half do cache.active[each] endexists;
  if cache.deficit = 0 then
    class_spent[group] := true;
  end;
  if !(class_active[group] & !class_spent[group]) then
    class_pointer := (group + 1) % GROUPS;
    if AnyActive() then
      next := GroupChoice();
      if next != group & prefetch_valid & prefetch_group = next then
        fetched := ReadGroup(next, prefetch_read);
        assert fetched = settled_group[next] "prefetched group differs from the settled node";
        WriteWholeGroup(made, group, cache);
        cached := next;
        cache := fetched;
      end;
    end;
  end;

  grant_valid := false;
  undefine grant_half;
  undefine grant_read;
  prefetch_valid := false;
  undefine prefetch_group;
  undefine prefetch_read;
end;

procedure CorrectionS2(var made: Entry);
var
  group: Group;
  half: Half;
  node: QueueNode;
  group_node: GroupNode;
begin
  group := correction_group;
  half := correction_half;
  node := ReadQueue(group, half, correction_read);
  assert node = settled_queue[group][half] "correction read differs from the settled queue node";
  Credit(node.deficit);
  OpenQueuePart(made, group);
  made.queue_data[half].deficit := node.deficit;
  made.queue_data[half].owed := node.owed;
  made.charge_mask[half] := true;

  -- The group may have entered or left the cache since the read, so the choice is made here.
  Credit(group_charge[group].deficit);
  if cached = group then
    Credit(cache.deficit);
  else
    group_node := ReadGroup(group, correction_group_read);
    assert group_node = settled_group[group] "correction read differs from the settled group node";
    Credit(group_node.deficit);
    OpenGroupPart(made, group);
    made.group_data.deficit := group_node.deficit;
    made.group_data.owed := group_node.owed;
    made.group_charge_mask := true;
  end;

  correction_valid := false;
  undefine correction_group;
  undefine correction_half;
  undefine correction_read;
  undefine correction_group_read;
end;

procedure LoadInstall(var made: Entry);
var
  fetched: GroupNode;
begin
  assert load_group != cached "load of the cached group";
  fetched := ReadGroup(load_group, load_read);
  assert fetched = settled_group[load_group] "loaded group differs from the settled node";
  WriteWholeGroup(made, cached, cache);
  cached := load_group;
  cache := fetched;
  load_valid := false;
  undefine load_group;
  undefine load_read;
end;

-- EVENTS

procedure PopEvent();
begin
  for slot := 1 to BUFFER - 1 do
    if slot < buffer_count then
      buffer[slot] := buffer[slot + 1];
    end;
  end;
  undefine buffer[buffer_count];
  buffer_count := buffer_count - 1;
end;

procedure HeadEvent(var made: Entry; event: Event);
begin
  OpenQueuePart(made, event.group);
  if event.kind = HEAD_ONE then
    made.queue_data[event.half].head := ONE_CELL;
  else
    made.queue_data[event.half].head := FIRST_CELL;
  end;
  made.head_mask[event.half] := true;

  if cached = event.group then
    cache.active[event.half] := true;
  else
    OpenGroupPart(made, event.group);
    made.group_data.active[event.half] := true;
    made.active_mask[event.half] := true;
  end;
  class_active[event.group] := true;
end;

-- CYCLE

function InputAllowed(input: Input; group: Group; half: Half): boolean;
begin
  switch input
    case NO_EVENT:
      return group = 0 & half = 0;
    case SEND_HEAD_ONE, SEND_HEAD_TWO:
      return qm[group][half].state = IDLE;
    case SEND_CORRECTION:
      return qm[group][half].state = CORRECTION_DUE;
  end;
end;

procedure Cycle(input: Input; group: Group; half: Half; pick: boolean);
var
  made: Entry;
  grant_s2: boolean;
  correction_s2: boolean;
  load_s2: boolean;
  correction_read_now: boolean;
  missing: boolean;
  wanted: Group;
  event: Event;
begin
  ClearEntry(made);
  grant_s2 := grant_valid;
  correction_s2 := correction_valid;
  load_s2 := load_valid;
  missing := AnyActive() & GroupChoice() != cached;
  if missing then
    wanted := GroupChoice();
  end;
  correction_read_now := false;

  -- second cycles
  if grant_s2 then
    GrantS2(made);
  elsif correction_s2 then
    CorrectionS2(made);
  elsif load_s2 then
    LoadInstall(made);
  end;

  -- pick and S1
  if pick then
    GrantS1();
  end;

  -- oldest event
  if buffer_count > 0 then
    event := buffer[1];
    if event.kind = CORRECTION then
      if !pick then
        correction_valid := true;
        correction_group := event.group;
        correction_half := event.half;
        correction_read := queue_macro[event.group][event.half];
        correction_group_read := group_macro[event.group];
        correction_read_now := true;
        PopEvent();
      end;
    elsif !grant_s2 & !correction_s2 & !load_s2 then
      HeadEvent(made, event);
      PopEvent();
    end;
  end;

  -- group load in a spare cycle
  if missing & !pick & !correction_read_now & !grant_s2 & !load_s2 then
    load_valid := true;
    load_group := wanted;
    load_read := group_macro[wanted];
  end;

  -- arriving event
  event_gap := input != NO_EVENT;
  if input != NO_EVENT then
    assert buffer_count < BUFFER "event buffer overflow";
    buffer_count := buffer_count + 1;
    buffer[buffer_count].group := group;
    buffer[buffer_count].half := half;
    switch input
      case SEND_HEAD_ONE:
        buffer[buffer_count].kind := HEAD_ONE;
        qm[group][half].state := SHOWN;
        qm[group][half].cells := 1;
        qm[group][half].left := 1;
      case SEND_HEAD_TWO:
        buffer[buffer_count].kind := HEAD_TWO;
        qm[group][half].state := SHOWN;
        qm[group][half].cells := 2;
        qm[group][half].left := 2;
      case SEND_CORRECTION:
        buffer[buffer_count].kind := CORRECTION;
        qm[group][half].state := IDLE;
    end;
  end;

  Edge(made);
end;

-- START

startstate "walker done"
  undefine qm;
  for group: Group do
    for half: Half do
      queue_macro[group][half].deficit := 0;
      queue_macro[group][half].owed := false;
      queue_macro[group][half].head := LAST_CELL;
      group_macro[group].active[half] := false;
      group_macro[group].spent[half] := false;
      qm[group][half].state := IDLE;
    end;
    group_macro[group].pointer := 0;
    group_macro[group].deficit := 0;
    group_macro[group].owed := false;
    group_charge[group].deficit := 0;
    group_charge[group].owed := false;
    class_active[group] := false;
    class_spent[group] := false;
  end;
  settled_queue := queue_macro;
  settled_group := group_macro;
  for older: Stage do
    ClearEntry(stage[older]);
  end;
  ClearEntry(landed);
  class_pointer := 0;
  cached := 0;
  cache := group_macro[0];

  grant_valid := false;
  undefine grant_half;
  undefine grant_read;
  prefetch_valid := false;
  undefine prefetch_group;
  undefine prefetch_read;
  correction_valid := false;
  undefine correction_group;
  undefine correction_half;
  undefine correction_read;
  undefine correction_group_read;
  load_valid := false;
  undefine load_group;
  undefine load_read;
  undefine buffer;
  buffer_count := 0;
  event_gap := false;
end;

ruleset input: Input; group: Group; half: Half; pick: boolean do
  rule "cycle"
    InputAllowed(input, group, half) & (!pick | Ready())
  ==>
    Cycle(input, group, half, pick);
  end;
end;

-- PROPERTIES

ruleset group: Group do
  invariant "queue word settles to the reference"
    QueueWordSettled(group);

  invariant "group word settles to the reference"
    GroupWordSettled(group);

  invariant "class bit follows the group"
    class_active[group] = exists half: Half do ActiveBit(group, half) endexists;

  invariant "group deficit keeps every charge and credit"
    (cached = group -> cache.deficit = group_charge[group].deficit & cache.owed = group_charge[group].owed)
    & (cached != group -> settled_group[group].deficit = group_charge[group].deficit
                          & settled_group[group].owed = group_charge[group].owed);
end;

ruleset group: Group; half: Half do
  invariant "active bit follows the visible head"
    ActiveBit(group, half) = (qm[group][half].state = SHOWN & !HeadWaiting(group, half));
end;

-- Checked as a state property, since proving it as liveness on this state space takes hours.
invariant "port with work is ready or loading its group"
  (AnyActive() & !grant_valid & !load_valid & !correction_valid & buffer_count = 0)
  -> (Ready() | GroupChoice() != cached);
