const
  WB_DIST: 2;                  -- write-back stages, 4 in dqs_part
  GROUPS: 2;                   -- groups of the one class
  HALVES: 2;                   -- queues of a group, one queue macro word
  QUANTUM: 2;                  -- cells, at queue and group level

type
  Group: 0..GROUPS - 1;
  Half: 0..HALVES - 1;
  Stage: 0..WB_DIST - 1;
  Deficit: 0..QUANTUM;         -- cells, held within 0 and one quantum
  Head: enum {ONE_CELL, FIRST_CELL, LAST_CELL};   -- eop, field 1 without eop, field 0 without eop

  GroupBits: array[Group] of boolean;
  HalfBits: array[Half] of boolean;

  QueueNode: record
    deficit: Deficit;
    owed: boolean;
    head: Head;
  end;

  GroupNode: record
    active: HalfBits;
    spent: HalfBits;
    pointer: Half;
    deficit: Deficit;
    owed: boolean;
  end;

  ClassNode: record
    active: GroupBits;         -- group active bits
    spent: GroupBits;
    pointer: Group;
  end;

  Entry: record
    queue_valid: boolean;
    charge_field: boolean;     -- deficit and owed
    head_field: boolean;
    group_valid: boolean;
    whole: boolean;            -- else the active bit of the entry's queue alone
    group: Group;
    half: Half;
    queue_data: QueueNode;
    group_data: GroupNode;
  end;

  EventKind: enum {HEAD_ONE, HEAD_TWO, CORRECTION};

  Event: record
    kind: EventKind;
    group: Group;
    half: Half;
  end;

  Input: enum {NO_EVENT, SEND_HEAD_ONE, SEND_HEAD_TWO, SEND_CORRECTION};
  Port: enum {NOT_OK, OK, PICKED};             -- port_ok, and whether the lane pick takes a ready port
  Operation: enum {NO_OPERATION, CORRECTION_S2, GROUP_LOAD};
  QmQueue: enum {IDLE, ONE_SHOWN, FIRST_SHOWN, LAST_SHOWN, CORRECTION_DUE};

var
  -- NODE MACROS AND WRITE-BACK
  queue_macro: array[Group] of array[Half] of QueueNode;
  group_macro: array[Group] of GroupNode;
  stage: array[Stage] of Entry;

  -- MACRO OUTPUTS OF THE LAST READ
  queue_word: QueueNode;       -- the half in use
  queue_word_group: Group;
  queue_word_half: Half;
  group_word: GroupNode;
  group_word_group: Group;

  -- CLASS NODE AND CACHE
  class_active: boolean;
  class_node: ClassNode;
  cache_group: Group;
  cache: GroupNode;

  -- GRANT IN S2
  s2_valid: boolean;
  s2_group: Group;
  s2_half: Half;
  s2_group_round: boolean;
  s2_queue_round: boolean;
  s2_prefetch: Group;
  s2_prefetch_valid: boolean;

  -- CORRECTION OR GROUP LOAD IN ITS S2
  operation: Operation;
  operation_group: Group;
  operation_half: Half;

  -- EVENT BUFFER
  buffer_valid: boolean;
  buffer: Event;
  head_late: boolean;          -- the head event waited behind an S2 in the last cycle

  -- QM
  qm: array[Group] of array[Half] of QmQueue;
  event_gap: boolean;          -- an event was sent in the last cycle

  -- REFERENCE
  ref_queue: array[Group] of array[Half] of QueueNode;
  ref_group: array[Group] of GroupNode;
  ref_class: ClassNode;

-- ROUND ROBIN

function FirstGroup(request: GroupBits; start: Group): Group;
var
  group: Group;
begin
  for offset := 0 to GROUPS - 1 do
    group := (start + offset) % GROUPS;
    if request[group] then
      return group;
    end;
  end;
  return 0;
end;

function FirstHalf(request: HalfBits; start: Half): Half;
var
  half: Half;
begin
  for offset := 0 to HALVES - 1 do
    half := (start + offset) % HALVES;
    if request[half] then
      return half;
    end;
  end;
  return 0;
end;

function AnyGroup(bits: GroupBits): boolean;
begin
  return exists group: Group do bits[group] endexists;
end;

function AnyHalf(bits: HalfBits): boolean;
begin
  return exists half: Half do bits[half] endexists;
end;

function EligibleGroups(node: ClassNode): GroupBits;
var
  bits: GroupBits;
begin
  for group: Group do
    bits[group] := node.active[group] & !node.spent[group];
  end;
  return bits;
end;

function EligibleHalves(node: GroupNode): HalfBits;
var
  bits: HalfBits;
begin
  for half: Half do
    bits[half] := node.active[half] & !node.spent[half];
  end;
  return bits;
end;

function ChooseGroup(node: ClassNode): Group;
begin
  if AnyGroup(EligibleGroups(node)) then
    return FirstGroup(EligibleGroups(node), node.pointer);
  end;
  return FirstGroup(node.active, node.pointer);
end;

function ChooseHalf(node: GroupNode): Half;
begin
  if AnyHalf(EligibleHalves(node)) then
    return FirstHalf(EligibleHalves(node), node.pointer);
  end;
  return FirstHalf(node.active, node.pointer);
end;

-- WRITE-BACK ENTRIES

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.queue_valid := false;
  entry.group_valid := false;
end;

procedure OpenQueuePart(var entry: Entry; group: Group; half: Half);
begin
  entry.queue_valid := true;
  entry.group := group;
  entry.half := half;
  entry.charge_field := false;
  entry.head_field := false;
end;

procedure ApplyQueue(var node: QueueNode; entry: Entry; group: Group; half: Half);
begin
  if entry.queue_valid & entry.group = group & entry.half = half then
    if entry.charge_field then
      node.deficit := entry.queue_data.deficit;
      node.owed := entry.queue_data.owed;
    end;
    if entry.head_field then
      node.head := entry.queue_data.head;
    end;
  end;
end;

procedure ApplyGroup(var node: GroupNode; entry: Entry; group: Group);
begin
  if entry.group_valid & entry.group = group then
    if entry.whole then
      node := entry.group_data;
    else
      node.active[entry.half] := true;
    end;
  end;
end;

-- BYPASS
-- The macro output was sampled at the last edge, before that edge's write, so the read takes
-- every stage, the one just written included.

function BypassQueue(): QueueNode;
var
  node: QueueNode;
begin
  node := queue_word;
  for older := WB_DIST - 1 to 0 by -1 do
    ApplyQueue(node, stage[older], queue_word_group, queue_word_half);
  end;
  return node;
end;

function BypassGroup(): GroupNode;
var
  node: GroupNode;
begin
  node := group_word;
  for older := WB_DIST - 1 to 0 by -1 do
    ApplyGroup(node, stage[older], group_word_group);
  end;
  return node;
end;

-- The last stage is already in the macro.
function SettledQueue(group: Group; half: Half): QueueNode;
var
  node: QueueNode;
begin
  node := queue_macro[group][half];
  for older := WB_DIST - 2 to 0 by -1 do
    ApplyQueue(node, stage[older], group, half);
  end;
  return node;
end;

function SettledGroup(group: Group): GroupNode;
var
  node: GroupNode;
begin
  node := group_macro[group];
  for older := WB_DIST - 2 to 0 by -1 do
    ApplyGroup(node, stage[older], group);
  end;
  return node;
end;

function GroupCopy(group: Group): GroupNode;
begin
  if cache_group = group then
    return cache;
  end;
  return SettledGroup(group);
end;

function GroupActive(group: Group): boolean;
var
  node: GroupNode;
begin
  node := GroupCopy(group);
  return AnyHalf(node.active);
end;

-- S1 VIEW

function HeadDue(): boolean;
begin
  return buffer_valid & buffer.kind != CORRECTION;
end;

function CorrectionDue(): boolean;
begin
  return buffer_valid & buffer.kind = CORRECTION;
end;

function ViewActive(): boolean;
begin
  return class_active | HeadDue();
end;

function ViewClass(): ClassNode;
var
  node: ClassNode;
begin
  node := class_node;
  if HeadDue() then
    node.active[buffer.group] := true;
  end;
  return node;
end;

function ViewCache(): GroupNode;
var
  node: GroupNode;
begin
  node := cache;
  if HeadDue() & buffer.group = cache_group then
    node.active[buffer.half] := true;
  end;
  return node;
end;

function Ready(port: Port): boolean;
begin
  return port != NOT_OK & !s2_valid & operation != GROUP_LOAD & ViewActive()
         & ChooseGroup(ViewClass()) = cache_group & !CorrectionDue();
end;

-- DEFICITS
-- A deficit is held within 0 and one quantum, so a node is spent at 0 and never in debt.

function Charged(deficit: Deficit; refill: boolean): Deficit;
var
  value: 0..2 * QUANTUM;
begin
  value := deficit;
  if refill then
    value := value + QUANTUM;
    if value > QUANTUM then
      value := QUANTUM;
    end;
  end;
  if value > 0 then
    value := value - 1;
  end;
  return value;
end;

function Credited(deficit: Deficit): Deficit;
begin
  if deficit < QUANTUM then
    return deficit + 1;
  end;
  return deficit;
end;

-- REFERENCE SCHEDULER
-- Every grant takes effect in its pick cycle and every event at the end of its arrival cycle.

procedure Charge(var deficit: Deficit; var owed: boolean; var spent: boolean);
begin
  deficit := Charged(deficit, owed);
  spent := deficit = 0;
  owed := spent;
end;

procedure ReferenceGrant(var group: Group; var half: Half);
var
  queue_spent: boolean;
  group_spent: boolean;
  last: boolean;
begin
  if !AnyGroup(EligibleGroups(ref_class)) then
    for each: Group do
      ref_class.spent[each] := false;
    end;
  end;
  group := FirstGroup(EligibleGroups(ref_class), ref_class.pointer);

  if !AnyHalf(EligibleHalves(ref_group[group])) then
    for each: Half do
      ref_group[group].spent[each] := false;
    end;
  end;
  half := FirstHalf(EligibleHalves(ref_group[group]), ref_group[group].pointer);

  Charge(ref_queue[group][half].deficit, ref_queue[group][half].owed, queue_spent);
  Charge(ref_group[group].deficit, ref_group[group].owed, group_spent);
  last := ref_queue[group][half].head != FIRST_CELL;
  if !last then
    ref_queue[group][half].head := LAST_CELL;
  end;

  if last then
    ref_group[group].active[half] := false;
  end;
  if queue_spent then
    ref_group[group].spent[half] := true;
  end;
  if ref_group[group].active[half] & !ref_group[group].spent[half] then
    ref_group[group].pointer := half;
  else
    ref_group[group].pointer := (half + 1) % HALVES;
  end;

  ref_class.active[group] := AnyHalf(ref_group[group].active);
  if group_spent then
    ref_class.spent[group] := true;
  end;
  if ref_class.active[group] & !ref_class.spent[group] then
    ref_class.pointer := group;
  else
    ref_class.pointer := (group + 1) % GROUPS;
  end;
end;

procedure ReferenceEvent(input: Input; group: Group; half: Half);
begin
  switch input
    case SEND_HEAD_ONE, SEND_HEAD_TWO:
      if input = SEND_HEAD_ONE then
        ref_queue[group][half].head := ONE_CELL;
      else
        ref_queue[group][half].head := FIRST_CELL;
      end;
      ref_group[group].active[half] := true;
      ref_class.active[group] := true;
    case SEND_CORRECTION:
      ref_queue[group][half].deficit := Credited(ref_queue[group][half].deficit);
      ref_group[group].deficit := Credited(ref_group[group].deficit);
  end;
end;

-- GRANT S2

procedure GrantS2(var made: Entry);
var
  node: QueueNode;
  last: boolean;
  queue_refill: boolean;
  group_refill: boolean;
  queue_value: Deficit;
  group_value: Deficit;
  queue_spent: boolean;
  group_spent: boolean;
  granted: GroupNode;
  next_class: ClassNode;
  stays: boolean;
  fetched: GroupNode;
begin
  assert cache_group = s2_group & queue_word_group = s2_group & queue_word_half = s2_half "S2 without its group in the cache";
  node := BypassQueue();
  assert node = SettledQueue(s2_group, s2_half) "S2 read differs from the settled queue node";

  -- command
  last := node.head != FIRST_CELL;
  switch qm[s2_group][s2_half]
    case ONE_SHOWN:
      assert last "command without eop on a one-cell packet";
      qm[s2_group][s2_half] := IDLE;
    case FIRST_SHOWN:
      assert !last "command with eop on the first cell";
      qm[s2_group][s2_half] := LAST_SHOWN;
    case LAST_SHOWN:
      assert last "command without eop on the last cell";
      qm[s2_group][s2_half] := CORRECTION_DUE;
  else
    error "grant for a queue without a visible head";
  end;

  -- charges
  queue_refill := node.owed & !(cache.spent[s2_half] & !s2_queue_round);
  group_refill := cache.owed & !(class_node.spent[s2_group] & !s2_group_round);
  queue_value := Charged(node.deficit, queue_refill);
  group_value := Charged(cache.deficit, group_refill);
  queue_spent := queue_value = 0;
  group_spent := group_value = 0;

  -- queue node
  OpenQueuePart(made, s2_group, s2_half);
  made.charge_field := true;
  made.queue_data.deficit := queue_value;
  made.queue_data.owed := queue_spent | (node.owed & !queue_refill);
  if !last then
    made.head_field := true;
    made.queue_data.head := LAST_CELL;
  end;

  -- group node
  granted := cache;
  if last then
    granted.active[s2_half] := false;
  end;
  if s2_queue_round then
    for each: Half do
      granted.spent[each] := false;
    end;
  end;
  if queue_spent then
    granted.spent[s2_half] := true;
  end;
  if granted.active[s2_half] & !granted.spent[s2_half] then
    granted.pointer := s2_half;
  else
    granted.pointer := (s2_half + 1) % HALVES;
  end;
  granted.deficit := group_value;
  granted.owed := group_spent | (cache.owed & !group_refill);

  -- class node
  next_class := class_node;
  if s2_group_round then
    for each: Group do
      next_class.spent[each] := false;
    end;
  end;
  next_class.active[s2_group] := AnyHalf(granted.active);
  if group_spent then
    next_class.spent[s2_group] := true;
  end;
  stays := next_class.active[s2_group] & !next_class.spent[s2_group];
  if stays then
    next_class.pointer := s2_group;
  else
    next_class.pointer := (s2_group + 1) % GROUPS;
  end;
  class_node := next_class;
  class_active := AnyGroup(next_class.active);

  -- cache swap
  if !stays & s2_prefetch_valid then
    assert group_word_group = s2_prefetch "prefetch read of another group";
    fetched := BypassGroup();
    assert fetched = SettledGroup(s2_prefetch) "prefetched group differs from the settled node";
    made.group_valid := true;
    made.whole := true;
    made.group_data := granted;
    cache_group := s2_prefetch;
    cache := fetched;
  else
    cache := granted;
  end;
end;

-- CORRECTION AND GROUP LOAD

procedure CorrectionS2(var made: Entry);
var
  node: QueueNode;
  settled: QueueNode;
  fetched: GroupNode;
begin
  assert queue_word_group = operation_group & queue_word_half = operation_half & group_word_group = operation_group
    "correction read of another word";
  node := BypassQueue();
  settled := SettledQueue(operation_group, operation_half);
  assert node.deficit = settled.deficit & node.owed = settled.owed "correction read differs from the settled queue node";
  OpenQueuePart(made, operation_group, operation_half);
  made.charge_field := true;
  made.queue_data.deficit := Credited(node.deficit);
  made.queue_data.owed := node.owed;

  -- The group may have entered or left the cache since the read, so the copy is chosen here.
  if cache_group = operation_group then
    cache.deficit := Credited(cache.deficit);
  else
    fetched := BypassGroup();
    assert fetched = SettledGroup(operation_group) "correction read differs from the settled group node";
    fetched.deficit := Credited(fetched.deficit);
    made.group_valid := true;
    made.whole := true;
    made.group_data := fetched;
  end;
end;

procedure LoadInstall(var made: Entry);
var
  fetched: GroupNode;
begin
  assert operation_group != cache_group & group_word_group = operation_group "load of the cached group";
  fetched := BypassGroup();
  assert fetched = SettledGroup(operation_group) "loaded group differs from the settled node";
  made.group_valid := true;
  made.whole := true;
  made.group := cache_group;
  made.group_data := cache;
  cache_group := operation_group;
  cache := fetched;
end;

procedure HeadEvent(var made: Entry);
begin
  OpenQueuePart(made, buffer.group, buffer.half);
  made.head_field := true;
  if buffer.kind = HEAD_ONE then
    made.queue_data.head := ONE_CELL;
  else
    made.queue_data.head := FIRST_CELL;
  end;

  if cache_group = buffer.group then
    cache.active[buffer.half] := true;
  else
    made.group_valid := true;
    made.whole := false;
  end;
  class_node.active[buffer.group] := true;
  class_active := true;
end;

procedure TakeSlot(var taken: boolean);
begin
  assert !taken "write slot taken twice";
  taken := true;
end;

-- CLOCK EDGE

procedure Edge(made: Entry);
var
  written: Entry;
begin
  written := stage[WB_DIST - 2];
  if written.queue_valid then
    ApplyQueue(queue_macro[written.group][written.half], written, written.group, written.half);
  end;
  if written.group_valid then
    ApplyGroup(group_macro[written.group], written, written.group);
  end;
  for older := WB_DIST - 1 to 1 by -1 do
    stage[older] := stage[older - 1];
  end;
  stage[0] := made;
end;

-- IDLE FIELDS
-- The cached group's macro word and the head fields of a queue without a packet are never read,
-- so they are left undefined. A read of one would stop the verifier.

function Shown(group: Group; half: Half): boolean;
begin
  return qm[group][half] = ONE_SHOWN | qm[group][half] = FIRST_SHOWN | qm[group][half] = LAST_SHOWN;
end;

procedure DropIdleFields();
begin
  undefine group_macro[cache_group];
  for older: Stage do
    if stage[older].group_valid & stage[older].group = cache_group & stage[older].whole then
      undefine stage[older].group_data;
    end;
  end;

  for group: Group do
    for half: Half do
      if !Shown(group, half) then
        undefine queue_macro[group][half].head;
        undefine ref_queue[group][half].head;
        for older: Stage do
          if stage[older].queue_valid & stage[older].group = group & stage[older].half = half & stage[older].head_field then
            undefine stage[older].queue_data.head;
          end;
        end;
      end;
    end;
  end;
end;

-- CYCLE

-- The QM sends a port at most one event in two cycles. The last queue gets no packets, to bound
-- the state space.
function InputAllowed(input: Input; group: Group; half: Half): boolean;
begin
  switch input
    case NO_EVENT:
      return group = 0 & half = 0;
    case SEND_HEAD_ONE, SEND_HEAD_TWO:
      return !event_gap & qm[group][half] = IDLE & !(group = GROUPS - 1 & half = HALVES - 1);
    case SEND_CORRECTION:
      return !event_gap & qm[group][half] = CORRECTION_DUE;
  end;
end;

procedure Cycle(input: Input; group: Group; half: Half; port: Port);
var
  made: Entry;
  taken: boolean;
  view_class: ClassNode;
  view_cache: GroupNode;
  ready: boolean;
  choice_group: Group;
  choice_half: Half;
  group_round: boolean;
  other_groups: GroupBits;
  candidates: GroupBits;
  head_due: boolean;
  correction_due: boolean;
  head_arriving: boolean;
  head_waits: boolean;
  correction_now: boolean;
  correction_read: boolean;
  load_read: boolean;
  event_apply: boolean;
  reference_group: Group;
  reference_half: Half;
  read_queue: QueueNode;
  read_group: GroupNode;
  queue_read: boolean;
  group_read: boolean;
begin
  ClearEntry(made);
  taken := false;

  -- S1 choice
  view_class := ViewClass();
  view_cache := ViewCache();
  ready := Ready(port);
  choice_group := ChooseGroup(view_class);
  group_round := !AnyGroup(EligibleGroups(view_class));
  choice_half := ChooseHalf(view_cache);
  for each: Group do
    other_groups[each] := view_class.active[each] & each != choice_group;
    candidates[each] := other_groups[each] & (group_round | !view_class.spent[each]);
  end;
  if !AnyGroup(candidates) then
    candidates := other_groups;
  end;

  -- event slots and read port
  head_due := HeadDue();
  correction_due := CorrectionDue();
  head_arriving := input = SEND_HEAD_ONE | input = SEND_HEAD_TWO;
  head_waits := head_due & (s2_valid | operation != NO_OPERATION);
  correction_now := !ready & input = SEND_CORRECTION;
  correction_read := !ready & correction_due;
  -- Broken: the port never loads a missing group and waits for a swap in S2.
  load_read := false;
  event_apply := head_due & !s2_valid & operation = NO_OPERATION;

  assert !(head_late & !event_apply) "head event later than its fixed time";
  assert !(correction_due & !correction_read) "correction later than its fixed time";
  assert !(correction_now & correction_read) "read port taken twice";

  -- second cycles
  if s2_valid then
    TakeSlot(taken);
    GrantS2(made);
  end;
  if operation = CORRECTION_S2 then
    TakeSlot(taken);
    CorrectionS2(made);
  end;
  if operation = GROUP_LOAD then
    TakeSlot(taken);
    LoadInstall(made);
  end;
  if event_apply then
    TakeSlot(taken);
    HeadEvent(made);
  end;

  -- S1
  undefine read_queue;
  undefine read_group;
  queue_read := false;
  group_read := false;
  s2_valid := port = PICKED;
  undefine s2_group;
  undefine s2_half;
  undefine s2_group_round;
  undefine s2_queue_round;
  undefine s2_prefetch;
  undefine s2_prefetch_valid;
  if port = PICKED then
    assert AnyHalf(view_cache.active) "no active queue in the cached group";
    assert view_class.active = ref_class.active & view_cache.active = ref_group[cache_group].active
      "choice does not see exactly the events before its cycle";
    ReferenceGrant(reference_group, reference_half);
    assert choice_group = reference_group & choice_half = reference_half "choice differs from the reference scheduler";
    s2_group := choice_group;
    s2_half := choice_half;
    s2_group_round := group_round;
    s2_queue_round := !AnyHalf(EligibleHalves(view_cache));
    s2_prefetch_valid := AnyGroup(other_groups);
    if s2_prefetch_valid then
      s2_prefetch := FirstGroup(candidates, (choice_group + 1) % GROUPS);
      group_read := true;
      group_word_group := s2_prefetch;
      read_group := group_macro[s2_prefetch];
    end;
    queue_read := true;
    queue_word_group := choice_group;
    queue_word_half := choice_half;
    read_queue := queue_macro[choice_group][choice_half];
  end;

  -- reads of a correction or group load
  operation := NO_OPERATION;
  undefine operation_group;
  undefine operation_half;
  if correction_now | correction_read then
    operation := CORRECTION_S2;
    if correction_now then
      operation_group := group;
      operation_half := half;
    else
      operation_group := buffer.group;
      operation_half := buffer.half;
    end;
    queue_read := true;
    queue_word_group := operation_group;
    queue_word_half := operation_half;
    read_queue := queue_macro[operation_group][operation_half];
    group_read := true;
    group_word_group := operation_group;
    read_group := group_macro[operation_group];
  elsif load_read then
    operation := GROUP_LOAD;
    operation_group := choice_group;
    group_read := true;
    group_word_group := choice_group;
    read_group := group_macro[choice_group];
  end;
  queue_word := read_queue;
  group_word := read_group;
  if !queue_read then
    undefine queue_word_group;
    undefine queue_word_half;
  end;
  if !group_read then
    undefine group_word_group;
  end;

  -- event buffer
  if event_apply | correction_read then
    buffer_valid := false;
    undefine buffer;
  end;
  head_late := head_waits;
  if input != NO_EVENT then
    ReferenceEvent(input, group, half);
    switch input
      case SEND_HEAD_ONE:
        qm[group][half] := ONE_SHOWN;
      case SEND_HEAD_TWO:
        qm[group][half] := FIRST_SHOWN;
      case SEND_CORRECTION:
        qm[group][half] := IDLE;
    end;
    if !correction_now then
      assert !buffer_valid "event buffer overflow";
      buffer_valid := true;
      buffer.group := group;
      buffer.half := half;
      switch input
        case SEND_HEAD_ONE:
          buffer.kind := HEAD_ONE;
        case SEND_HEAD_TWO:
          buffer.kind := HEAD_TWO;
        case SEND_CORRECTION:
          buffer.kind := CORRECTION;
      end;
    end;
  end;
  event_gap := input != NO_EVENT;

  Edge(made);
  DropIdleFields();
end;

-- START

startstate "walker done"
  for group: Group do
    for half: Half do
      queue_macro[group][half].deficit := 0;
      queue_macro[group][half].owed := false;
      queue_macro[group][half].head := LAST_CELL;
      group_macro[group].active[half] := false;
      group_macro[group].spent[half] := false;
      qm[group][half] := IDLE;
    end;
    group_macro[group].pointer := 0;
    group_macro[group].deficit := 0;
    group_macro[group].owed := false;
    class_node.active[group] := false;
    class_node.spent[group] := false;
  end;
  class_node.pointer := 0;
  class_active := false;
  cache_group := 0;
  cache := group_macro[0];
  for older: Stage do
    ClearEntry(stage[older]);
  end;

  undefine queue_word;
  undefine queue_word_group;
  undefine queue_word_half;
  undefine group_word;
  undefine group_word_group;
  s2_valid := false;
  undefine s2_group;
  undefine s2_half;
  undefine s2_group_round;
  undefine s2_queue_round;
  undefine s2_prefetch;
  undefine s2_prefetch_valid;
  operation := NO_OPERATION;
  undefine operation_group;
  undefine operation_half;
  buffer_valid := false;
  undefine buffer;
  head_late := false;
  event_gap := false;

  ref_queue := queue_macro;
  ref_group := group_macro;
  ref_class := class_node;
end;

ruleset input: Input; group: Group; half: Half; port: Port do
  rule "cycle"
    InputAllowed(input, group, half) & (port != PICKED | Ready(port))
  ==>
    Cycle(input, group, half, port);
  end;
end;

-- PROPERTIES

invariant "class bit follows the groups"
  class_active = AnyGroup(class_node.active);

ruleset group: Group do
  invariant "group bit follows the group node"
    class_node.active[group] = GroupActive(group);
end;

function NodesEqualReference(): boolean;
var
  group_node: GroupNode;
  queue_node: QueueNode;
begin
  for group: Group do
    group_node := GroupCopy(group);
    if group_node != ref_group[group] then
      return false;
    end;
    for half: Half do
      queue_node := SettledQueue(group, half);
      if queue_node.deficit != ref_queue[group][half].deficit | queue_node.owed != ref_queue[group][half].owed
         | (Shown(group, half) & queue_node.head != ref_queue[group][half].head) then
        return false;
      end;
    end;
  end;
  return class_node = ref_class;
end;

-- With no operation under way and no event waiting, every node must equal the reference.
invariant "settled nodes equal the reference"
  (!s2_valid & operation = NO_OPERATION & !buffer_valid) -> NodesEqualReference();

liveness "port with work gets a grant"
  !class_active | s2_valid;
